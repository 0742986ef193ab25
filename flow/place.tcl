source [file dirname [info script]]/load.tcl

# a buffer next to every switching port, so that the pins see one known cell
# The scan inputs are constant in functional mode, which would leave them without one.
unset_case_analysis [get_ports scan_in*]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports scan_in*]

# read data buffers of the schedule memory
# Its read port faces the north edge, and its data pins allow 27.6 fF, about 150 um of wire, so each
# gets a buffer in the rows above the memory, ahead of the route round it to the spine.
set sched_inst [$block findInst $sched_memory]
set sched_top [expr {[[$sched_inst getBBox] yMax] / double($dbu)}]
set band_y {}
foreach row [$block getRows] {
  set row_y [[$row getBBox] yMin]
  if {$row_y >= ($sched_top + $macro_halo) * $dbu && ($band_y eq "" || $row_y < $band_y)} {
    set band_y $row_y
    set band_orient [$row getOrient]
  }
}
if {$band_y eq ""} {
  utl::error FLW 50 "no row above the schedule memory"
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set read_buffers {}
foreach iterm [$sched_inst getITerms] {
  set net [$iterm getNet]
  if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] < 2} {
    continue
  }
  set box [$iterm getBBox]
  if {[$box yMax] / double($dbu) < $sched_top - 1.0} {
    continue
  }
  set buffer [insert_buffer -buffer_cell $sched_read_buffer -net [$net getName] \
    -location [list [expr {[$box xCenter] / double($dbu)}] [expr {$sched_top + $macro_halo + 1.0}]] \
    -buffer_name sched_read -net_name sched_read]
  set inst [$block findInst [get_full_name $buffer]]
  $inst setOrient $band_orient
  $inst setLocation [expr {[$box xCenter] / $site_width * $site_width}] $band_y
  set_dont_touch $buffer
  lappend read_buffers $inst
}

# legal places on the row above the pins, then fixed, so that no later placement step takes them away
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
foreach inst $read_buffers {
  $inst setPlacementStatus FIRM
}
set read_buffers [llength $read_buffers]
puts "$read_buffers read data buffers above the schedule memory"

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
