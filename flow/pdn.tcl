source [file dirname [info script]]/load.tcl

# supply nets
add_global_connection -net $power_net -pin_pattern "^([join $power_pins |])\$" -power
add_global_connection -net $ground_net -pin_pattern "^([join $ground_pins |])\$" -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# core grid
# The met4 straps stand 54.4 um apart, one net every 108.8 um, because met4 is half of the spine's
# vertical tracks. Closer straps took 8% of them, where the static drop used a tenth of its budget.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins $supply_pin_layer
add_pdn_stripe -grid core -layer $rail_layer -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 108.8 -offset 27.2
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers [list $rail_layer met4]
add_pdn_connect -grid core -layers {met4 met5}

# the core's met5 straps run on over the memories and drop onto their met4 supply pins
define_pdn_grid -name memories -macro -cells {sky130_sram_.*} -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid memories -layers {met4 met5}

pdngen

# the supply enters at the west and east edges only, so each strap's pin keeps just its two end squares
foreach net [list $power_net $ground_net] {
  foreach bterm [[$block findNet $net] getBTerms] {
    set ends {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getDX] <= [$box getDY]} {
          lappend ends [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
    }
    foreach end $ends {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin {*}$end
      $bpin setPlacementStatus FIRM
    }
    puts "[$bterm getName]: [llength $ends] pins at the die edges"
  }
}
check_supplies

write_db $results/$design.odb
write_def $results/$design.def
