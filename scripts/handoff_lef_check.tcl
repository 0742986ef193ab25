source [file dirname [info script]]/handoff_session.tcl
set check_name "lef check"

set design $::env(DESIGN_NAME)
set views $::env(HANDOFF_VIEWS)
set lef $views/$design.lef
set netlist $views/$design.v
set die_def $::env(DIE_DEF)
set tech_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
need_files $lef $netlist $die_def $tech_lef $::env(FLOW_SETTINGS)

# pin sides and supply nets of the flow
source $::env(FLOW_SETTINGS)
set side_layers {W met3 E met3 N met2 S met2}
set supply_layer met5

# die of the final layout
set channel [open $die_def]
set die ""
while {[gets $channel line] >= 0} {
  regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $line -> def_units
  if {[regexp {^\s*DIEAREA\s} $line]} {
    if {![regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;\s*$} $line -> x0 y0 x1 y1]} {
      close $channel
      fail "$die_def: the die is not one rectangle: $line"
    }
    set die [list $x0 $y0 $x1 $y1]
    break
  }
}
close $channel
if {$die eq "" || ![info exists def_units]} {
  fail "$die_def gives no units or no die"
}
set die_width [expr {($x1 - $x0) / double($def_units)}]
set die_height [expr {($y1 - $y0) / double($def_units)}]

# the abstract alone, over the kit's technology
run_clean "reading $lef" {
  read_lef $tech_lef
  read_lef $lef
}
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set masters {}
foreach lib [$db getLibs] {
  lappend masters {*}[$lib getMasters]
}
if {[llength $masters] != 1 || [[lindex $masters 0] getName] ne $design} {
  fail "$lef holds [llength $masters] macros ([lmap master $masters {$master getName}]), not $design alone"
}
set master [lindex $masters 0]
set width [$master getWidth]
set height [$master getHeight]
set faults {}
if {abs($width / double($dbu) - $die_width) > 0.5 / $dbu || abs($height / double($dbu) - $die_height) > 0.5 / $dbu} {
  lappend faults [format "macro size %.3f x %.3f um, die %.3f x %.3f um" \
    [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] $die_width $die_height]
}

proc side_of {box} {
  set sides {}
  if {[$box xMin] == 0} { lappend sides W }
  if {[$box xMax] == $::width} { lappend sides E }
  if {[$box yMin] == 0} { lappend sides S }
  if {[$box yMax] == $::height} { lappend sides N }
  return $sides
}

proc planned_side {name} {
  foreach {side patterns} $::pin_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  return ""
}

# signal pins against the netlist's ports
set bits [port_bits [netlist_ports $netlist $design]]
set found {}
set supply_shapes {}
set signal_count 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {[llength $boxes] == 0} {
    lappend faults "$name has no shape"
    continue
  }
  if {$type in {POWER GROUND}} {
    if {$name ni [list $power_net $ground_net]} {
      lappend faults "$name is a supply pin of no supply net ($power_net, $ground_net)"
      continue
    }
    foreach box $boxes {
      set layer [[$box getTechLayer] getName]
      set sides [side_of $box]
      if {$layer ne $supply_layer || [llength $sides] != 1 || $sides ni {W E}} {
        lappend faults [format "%s shape at (%.3f %.3f) is on %s, edge %s" $name \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $layer [expr {$sides eq "" ? "none" : $sides}]]
      }
      dict lappend supply_shapes "$name [lindex $sides 0]" $box
    }
    continue
  }
  if {![dict exists $bits $name]} {
    lappend faults "$name is a pin of no netlist port"
    continue
  }
  dict set found $name 1
  incr signal_count
  set direction [string tolower [$mterm getIoType]]
  if {$direction ne [dict get $bits $name]} {
    lappend faults "$name is $direction in the abstract, [dict get $bits $name] in the netlist"
  }
  set planned [planned_side $name]
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    set sides [side_of $box]
    if {[llength $sides] != 1} {
      lappend faults [format "%s at (%.3f %.3f) is not on one die edge" $name \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    } elseif {$layer ne [dict get $side_layers $sides]} {
      lappend faults "$name is on $layer at the $sides edge, where pins are on [dict get $side_layers $sides]"
    } elseif {$planned ne "" && $sides ne $planned} {
      lappend faults "$name is on the $sides edge, planned for $planned"
    }
  }
}
dict for {name direction} $bits {
  if {![dict exists $found $name]} {
    lappend faults "netlist port $name has no pin"
  }
}
foreach net [list $power_net $ground_net] {
  foreach side {W E} {
    if {![dict exists $supply_shapes "$net $side"]} {
      lappend faults "$net has no shape at the $side edge"
    }
  }
}

if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 19] {
    puts "lef check: $fault"
  }
  fail "[llength $faults] faults in $lef"
}
set supply_counts [lmap key [lsort [dict keys $supply_shapes]] {
  format "%s %s %d" {*}$key [llength [dict get $supply_shapes $key]]
}]
puts [format "lef check: macro %s %.3f x %.3f um as the die, %d signal pins for %d netlist port bits, on the planned edges" \
  $design [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] $signal_count [dict size $bits]]
puts "lef check: supply shapes on $supply_layer by net and edge: [join $supply_counts {, }]"
puts "lef check: passed"
