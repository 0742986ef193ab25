source [file dirname [info script]]/load.tcl
file delete $results/hold_buffers.tsv

# both modes, with port budgets from the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) func
add_mode shift $::env(SHIFT_SDC_FILE)

# global route, for the repair's wire estimates; the router keeps these adjustments for the session
foreach {layer adjustment} $guide_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose
estimate_parasitics -global_routing
report_clock_slack ss ff
set_mode shift
report_clock_slack shift_ss shift_ff
set_mode func

# repair on the global routes
# The sign-off's extraction read 0.564 ns of slew on a ring input that these estimates kept under
# 0.5 ns, so the repair keeps 15% of each slew and load limit in hand.
set repair_margin 15
global_route -start_incremental
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
repair_timing -setup -setup_margin $setup_margin

# power recovery, then the limits again for the smaller cells
source [file dirname [info script]]/recover.tcl
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
report_clock_slack ss ff
report_design_area

set before [instance_names]
repair_timing -hold -hold_margin $route_hold_margin
record_hold_buffers $results/hold_buffers.tsv {func shift} $before

# scan_en is constant in both modes, which keeps its long nets from the slew repair, so it is
# freed for one more pass on the global routes
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
set_case_analysis 0 [get_ports $scan_enable_port]
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
global_route -end_incremental

# the guides for detailed routing, from a fresh global route that must leave no overflow
route_globally -congestion_report_file $results/congestion.rpt

# antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose

# detailed route
detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer
set antennas [check_antennas -report_file $results/antenna.rpt]
puts "antenna violations: $antennas"

# fill and supplies
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

estimate_parasitics -global_routing
report_trees {ss tt ff shift_ss shift_tt shift_ff} $output_ports
report_clock_slack ss ff
report_clock_slack tt ss
set_mode shift
report_clock_slack shift_ss shift_ff
report_clock_slack shift_tt shift_ss
set_mode func
report_checks -path_delay max -scene ss -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay max -scene ss -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $results/$design.odb
write_def $results/$design.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $results/$design.v
