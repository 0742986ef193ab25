source [file dirname [info script]]/load.tcl
file delete $results/hold_buffers.tsv

# both modes on extracted wires, with port budgets from the built tree
read_extracted $results
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) func
add_mode shift $::env(SHIFT_SDC_FILE)
read_extracted $results
lassign [worst_slacks] setup hold
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "before the ECO: setup %.3f ns, hold %.3f ns, %d slew and load violations" $setup $hold $limits]

# repair rounds on extracted wires, each routed again
# They run even without a miss above, because that count leaves out the scan enable's constant nets.
# The sign-off's extraction reads more slew than this one on long nets, so 5% of each slew and load
# limit is kept in hand, and the slew stage mends what is left on the sign-off's extraction.
remove_fillers
set before [instance_names]
set design_margin 5
if {[inferred_gate_count] > 0} {
  set design_margin $gated_eco_design_margin
}
repair_routed $eco_setup_margin $eco_hold_margin \
  $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre $min_routing_layer $max_routing_layer \
  $design_margin

filler_placement $fill_cells
global_connect
read_extracted $results
record_hold_buffers $results/hold_buffers.tsv {func shift} $before

# checks of the final layout
check_routes $results/route_drc.rpt
set antennas [check_antennas -report_file $results/antenna.rpt]
puts "antenna violations: $antennas"
check_placement -verbose
check_supplies

report_trees {ss tt ff shift_ss shift_tt shift_ff} $output_ports
foreach {setup_scene hold_scene} {ss ff tt ss ff tt} {
  report_clock_slack $setup_scene $hold_scene
}
set_mode shift
foreach {setup_scene hold_scene} {shift_ss shift_ff shift_tt shift_ss shift_ff shift_tt} {
  report_clock_slack $setup_scene $hold_scene
}
set_mode func
report_checks -path_delay max -scene ss -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -scene ff -group_path_count 1 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $results/$design.odb
write_def $results/$design.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $results/$design.v
