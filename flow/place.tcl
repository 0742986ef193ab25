source [file dirname [info script]]/load.tcl

# a buffer next to every switching port, so that the pins see one known cell
# The scan inputs are constant in functional mode, which would leave them without one.
unset_case_analysis [get_ports scan_in*]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports scan_in*]

# slew, load and fanout repair
# scan_en is constant in functional mode, which would keep it from its buffer tree, so it is freed
# for the repair.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]

# legal places, with the padding for npc.2
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
improve_placement
check_placement -verbose

# new buffers need their supplies
global_connect
check_supplies

estimate_parasitics -placement
report_clock_slack ss ff
report_checks -path_delay max -corner ss -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay max -corner ss -group_path_count 20 -format end
report_checks -path_delay min -corner ff -group_path_count 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
set scan_enable_loads [llength [[[$block findBTerm $scan_enable_port] getNet] getITerms]]
puts "scan_en drives $scan_enable_loads pins from its port"

write_db $results/$design.odb
write_def $results/$design.def
write_verilog $results/$design.v

# early look at routing, whose routes are not kept
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# the clock nets wait for their trees
global_route -allow_congestion -skip_large_fanout_nets 1000 -verbose -congestion_report_file $results/congestion.rpt
