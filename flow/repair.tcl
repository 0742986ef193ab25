source [file dirname [info script]]/load.tcl
file delete $results/hold_buffers.tsv

# port budgets count from the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) func
estimate_parasitics -placement
report_clock_slack ss ff

# functional mode: setup at the slow corner, hold at every corner
# Setup repair takes out buffers, which can leave long scan links, and the scan ports are constant
# in this mode, so the slew repair follows it and takes in the ports under case analysis.
repair_timing -setup -setup_margin $setup_margin
repair_design_with_constant_ports
set before [instance_names]
repair_timing -hold -hold_margin $hold_margin
record_hold_buffers $results/hold_buffers.tsv func $before

# shift mode, hold alone, with the functional checks kept
add_mode shift $::env(SHIFT_SDC_FILE)
estimate_parasitics -placement
set before [instance_names]
repair_timing -hold -hold_margin $shift_hold_margin
record_hold_buffers $results/hold_buffers.tsv shift $before

# legal places for the new cells
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_trees {ss tt ff shift_ss shift_tt shift_ff} $output_ports
report_clock_slack ss ff
set_mode shift
report_clock_slack shift_ss shift_ff
report_clock_slack shift_tt shift_ss
set_mode func
report_clock_slack tt ss
report_checks -path_delay max -scene ss -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay max -scene ss -group_path_count 20 -format end
report_checks -path_delay min -scene ff -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $results/$design.odb
write_def $results/$design.def
