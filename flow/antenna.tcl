source [file dirname [info script]]/load.tcl

# The router's antenna check reads metal stepping down a layer as a cut, so some long nets pass
# there and fail the full check. Each gate pin that the full check lists gets diodes beside it.
set violations {}
set listed [open $::env(ANTENNA_PINS)]
while {[gets $listed line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 2} {
    utl::error FLW 80 "$::env(ANTENNA_PINS): cannot read '$line'"
  }
  # the check writes names as DEF escapes them
  lappend violations [string map {\\[ [ \\] ]} $fields]
}
close $listed
puts "antenna repair: [llength $violations] gate pins"

remove_fillers
global_route -start_incremental
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diode_pin [lindex [lmap mterm [$diode_master getMTerms] {
  expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}
}] 0]
set touched {}
set added 0
set diode_prefix antenna_eco_[file tail $results]_
foreach violation $violations {
  lassign $violation net_name pin_name
  set net [$block findNet $net_name]
  set iterm [$block findITerm $pin_name]
  if {$net eq "NULL" || $iterm eq "NULL"} {
    utl::error FLW 81 "no net $net_name or pin $pin_name in the layout"
  }
  lassign [[$iterm getInst] getLocation] x y
  for {set copy 0} {$copy < $antenna_diodes_per_pin} {incr copy} {
    set diode [odb::dbInst_create $block $diode_master ${diode_prefix}[incr added]]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm $diode_pin] connect $net
  }
  dict set touched $net_name 1
}
global_connect

# only the new diodes move into legal places
set standing {}
foreach inst [$block getInsts] {
  if {![string match ${diode_prefix}* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend standing $inst
  }
}
detailed_placement
foreach inst $standing {
  $inst setPlacementStatus PLACED
}

foreach net_name [dict keys $touched] {
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
puts "antenna repair: $added diodes on [dict size $touched] nets"

# timing after the repair
read_extracted $results
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) func
add_mode shift $::env(SHIFT_SDC_FILE)
read_extracted $results
foreach {setup_scene hold_scene} {ss ff tt ss ff tt} {
  report_clock_slack $setup_scene $hold_scene
}
set_mode shift
foreach {setup_scene hold_scene} {shift_ss shift_ff shift_tt shift_ss shift_ff shift_tt} {
  report_clock_slack $setup_scene $hold_scene
}
set_mode func
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $results/$design.odb
write_def $results/$design.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $results/$design.v
