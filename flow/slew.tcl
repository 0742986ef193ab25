source [file dirname [info script]]/load.tcl

read_extracted $results
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) func
add_mode shift $::env(SHIFT_SDC_FILE)
read_extracted $results

# the slow corner as the sign-off extracts it
set open_parasitics $results/ss_open.spef
if {![file readable $open_parasitics]} {
  utl::error FLW 85 "cannot read $open_parasitics"
}
foreach scene {ss shift_ss} {
  read_spef -corner $scene $open_parasitics
}

# pins over this share of the limit are mended
set slew_guard 0.9
set slew_limit [sta::max_slew_check_limit]
set split_buffer_cell sky130_fd_sc_hd__buf_8
set split_group_um 50
set grid_pitch 5.0
set slew_clock_wire_tolerance_um 10.0
set slew_rounds 3

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# wire of the clock nets, which the edits here must leave as it stands
proc clock_wiring {} {
  set wiring [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      dict set wiring [$net getName] [[$net getWire] getLength]
    }
  }
  return $wiring
}

# Routes run round the memories, so distances are walked on a grid of the die with the memories
# taken out, and a buffer goes only where rows are.
set die [$block getDieArea]
set columns [expr {int(ceil([$die xMax] / $dbu / $grid_pitch))}]
set lines [expr {int(ceil([$die yMax] / $dbu / $grid_pitch))}]
set blocked [lrepeat [expr {$columns * $lines}] 0]
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set x [expr {int(ceil([$box xMin] / $dbu / $grid_pitch - 0.5))}]} {$x * $grid_pitch + $grid_pitch / 2 < [$box xMax] / $dbu} {incr x} {
    for {set y [expr {int(ceil([$box yMin] / $dbu / $grid_pitch - 0.5))}]} {$y * $grid_pitch + $grid_pitch / 2 < [$box yMax] / $dbu} {incr y} {
      lset blocked [expr {$y * $columns + $x}] 1
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set x [expr {int([$box xMin] / $dbu / $grid_pitch)}]} {$x * $grid_pitch < [$box xMax] / $dbu} {incr x} {
    for {set y [expr {int([$box yMin] / $dbu / $grid_pitch)}]} {$y * $grid_pitch < [$box yMax] / $dbu} {incr y} {
      if {[lindex $blocked [expr {$y * $columns + $x}]] == 0} {
        dict lappend row_cells [expr {$y * $columns + $x}] $row
      }
    }
  }
}

proc grid_cell {point} {
  lassign $point x y
  set column [expr {min($::columns - 1, max(0, int($x / $::grid_pitch)))}]
  set line [expr {min($::lines - 1, max(0, int($y / $::grid_pitch)))}]
  # a memory pin lies on the memory's edge, so its walk starts in the nearest free cell
  for {set reach 0} {$reach < 4} {incr reach} {
    for {set dx -$reach} {$dx <= $reach} {incr dx} {
      for {set dy -$reach} {$dy <= $reach} {incr dy} {
        set cell [expr {($line + $dy) * $::columns + $column + $dx}]
        if {$cell >= 0 && $cell < [llength $::blocked] && [lindex $::blocked $cell] == 0} {
          return $cell
        }
      }
    }
  }
  utl::error FLW 80 "no free grid cell near $point"
}

# distance in grid steps from one point to every free cell
proc walk {point} {
  set start [grid_cell $point]
  set distance [lrepeat [llength $::blocked] -1]
  lset distance $start 0
  set front [list $start]
  set step 0
  while {[llength $front] > 0} {
    incr step
    set next {}
    foreach cell $front {
      set x [expr {$cell % $::columns}]
      foreach neighbour [list [expr {$x > 0 ? $cell - 1 : -1}] [expr {$x < $::columns - 1 ? $cell + 1 : -1}] \
        [expr {$cell - $::columns}] [expr {$cell + $::columns}]] {
        if {$neighbour < 0 || $neighbour >= [llength $::blocked]} {
          continue
        }
        if {[lindex $::blocked $neighbour] == 0 && [lindex $distance $neighbour] < 0} {
          lset distance $neighbour $step
          lappend next $neighbour
        }
      }
    }
    set front $next
  }
  return $distance
}

proc path_length {from to} {
  set steps [lindex [walk $from] [grid_cell $to]]
  if {$steps < 0} {
    utl::error FLW 81 "no path round the memories from $from to $to"
  }
  return [expr {$steps * $::grid_pitch}]
}

# the row point that best halves the walk between driver and load
proc halfway_site {from to} {
  set from_distance [walk $from]
  set to_distance [walk $to]
  set best ""
  dict for {cell rows} $::row_cells {
    set there [lindex $from_distance $cell]
    set back [lindex $to_distance $cell]
    if {$there < 0 || $back < 0} {
      continue
    }
    set cost [expr {max($there, $back) * 1000 + $there + $back}]
    if {$best eq "" || $cost < $best} {
      set best $cost
      set chosen $cell
      set longer [expr {max($there, $back) * $::grid_pitch}]
    }
  }
  set x [expr {($chosen % $::columns + 0.5) * $::grid_pitch}]
  set y [expr {($chosen / $::columns + 0.5) * $::grid_pitch}]
  set box [[lindex [dict get $::row_cells $chosen] 0] getBBox]
  set x [expr {min(max($x, [$box xMin] / $::dbu + 2.0), [$box xMax] / $::dbu - 6.0)}]
  set y [expr {[$box yMin] / $::dbu}]
  return [list $x $y $longer]
}

# signal nets with a pin over the guard, each with its worst pin
proc pins_over {threshold} {
  set found [dict create]
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      set slew [get_property [pin_of $iterm] slew_max]
      set name [[$iterm getNet] getName]
      if {$slew ne "" && $slew > $threshold && (![dict exists $found $name] || [lindex [dict get $found $name] 1] < $slew)} {
        dict set found $name [list $iterm $slew]
      }
    }
  }
  return $found
}

set mend [pins_over [expr {$slew_guard * $slew_limit}]]
puts "slew ECO: [dict size $mend] nets with a pin over [format %.3f [expr {$slew_guard * $slew_limit}]] ns"

# OpenROAD's timer on the same parasitics (slew_pins.tsv, from flow/slew_select.tcl), which read up
# to 0.1 ns more than this one on a pin and agreed with the sign-off. Its nets over the guard are
# mended too. In version 1.5 one of them was the enable of six writer gate copies, one of them at
# the east edge 950 um from the driver, 0.506 ns there by that timer and under the guard by this one.
set pins_file $results/slew_pins.tsv
if {![file readable $pins_file]} {
  utl::error FLW 87 "cannot read $pins_file"
}
set stream [open $pins_file]
set read_pins 0
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  if {[llength [split $line "\t"]] != 3} {
    utl::error FLW 88 "unparsed line in $pins_file: $line"
  }
  lassign [split $line "\t"] inst_name pin_name slew
  incr read_pins
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    utl::error FLW 89 "$pins_file names $inst_name/$pin_name, which the layout lacks"
  }
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  if {$slew <= $slew_guard * $slew_limit} {
    continue
  }
  if {[llength [net_loads $net]] != 1} {
    puts [format "slew ECO: %s/%s %.4f ns by OpenROAD's timer, on a net of %d loads" \
      $inst_name $pin_name $slew [llength [net_loads $net]]]
  }
  set name [$net getName]
  if {![dict exists $mend $name] || [lindex [dict get $mend $name] 1] < $slew} {
    dict set mend $name [list $iterm $slew]
  }
}
close $stream
puts "slew ECO: $read_pins pins read from $pins_file, [dict size $mend] nets to mend"
report_slew_bands $slew_limit
set clocks_before [clock_wiring]

# The clock cells stay where they stand while the new buffers are placed, so that the legalizer
# moves none of them and their nets keep their wires.
set clock_cells {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend clock_cells $inst
      break
    }
  }
}

# A new buffer and its routes can push a neighbouring net over the guard, so the nets still over
# it are mended again, for a few rounds.
for {set round 1} {$round <= $slew_rounds} {incr round} {
  remove_fillers
  begin_net_edits
  dict for {name entry} $mend {
    lassign $entry load slew
    set net [$block findNet $name]
    set driver [net_driver $net]
    if {$driver eq ""} {
      utl::error FLW 82 "net $name to [[$load getInst] getName] has no cell driver"
    }
    set driver_inst [$driver getInst]
    set load_point [pin_point $load]
    set driver_point [pin_point $driver]

    # A repair buffer that the legalizer moved far from both neighbours is taken out, so its driver
    # feeds the load straight; wire then runs out to it and back.
    set input_net ""
    if {[regexp {__(buf|clkbuf)_[0-9]+$} [[$driver_inst getMaster] getName]]} {
      foreach iterm [$driver_inst getITerms] {
        if {[$iterm isInputSignal]} {
          set input_net [$iterm getNet]
        }
      }
    }
    # On a net of several loads, the worst load and those near it get the buffer below.
    if {[llength [net_loads $net]] == 1 && $input_net ne "" && [llength [net_loads $input_net]] == 1
        && [net_driver $input_net] ne "" && ![$driver_inst isDoNotTouch]} {
      set source_point [pin_point [net_driver $input_net]]
      set through [expr {[path_length $source_point $driver_point] + [path_length $driver_point $load_point]}]
      set direct [path_length $source_point $load_point]
      if {$direct < 0.5 * $through} {
        puts [format "slew ECO: %s %.4f ns, %s at (%.1f %.1f) removed, %.0f um of wire become %.0f" \
          [[$load getInst] getName]/[[$load getMTerm] getName] $slew [$driver_inst getName] {*}$driver_point $through $direct]
        remove_buffers [get_cells [$driver_inst getName]]
        continue
      }
    }

    # else a new buffer at the row point that best halves the route
    set length [path_length $driver_point $load_point]
    lassign [halfway_site $driver_point $load_point] x y longer
    # A route along the schedule memory's side, where no rows lie, has no middle to split at, so a
    # weaker buffer driving it takes the split buffer's size instead.
    if {$longer > 0.75 * $length} {
      if {![regexp {__(buf|clkbuf)_([0-9]+)$} [[$driver_inst getMaster] getName] -> - size]
          || $size >= [regsub {.*_} $split_buffer_cell {}] || [$driver_inst isDoNotTouch]} {
        utl::error FLW 83 "net $name: no row lies near the middle of its $length um route"
      }
      puts [format "slew ECO: %s %.4f ns, route %.0f um with no row near its middle, %s from %s to %s" \
        [[$load getInst] getName]/[[$load getMTerm] getName] $slew $length [$driver_inst getName] \
        [[$driver_inst getMaster] getName] $split_buffer_cell]
      replace_cell [get_cells [$driver_inst getName]] $split_buffer_cell
      continue
    }
    # The loads near the worst one share its buffer, such as a gate and its antenna diode. A clock
    # gate is kept as built, which also bars a buffer ahead of its enables, so it is freed for the
    # insertion alone.
    set group {}
    foreach iterm [net_loads $net] {
      lassign [pin_point $iterm] load_x load_y
      if {abs($load_x - [lindex $load_point 0]) + abs($load_y - [lindex $load_point 1]) <= $split_group_um} {
        lappend group $iterm
      }
    }
    set kept [lmap iterm $group {expr {[[$iterm getInst] isDoNotTouch] ? [$iterm getInst] : [continue]}}]
    foreach inst $kept {
      unset_dont_touch [get_cells [$inst getName]]
    }
    set buffer [insert_buffer -buffer_cell $split_buffer_cell -load_pins [lmap iterm $group {pin_of $iterm}] \
      -location [list $x $y] -buffer_name slew_split -net_name slew_split]
    foreach inst $kept {
      set_dont_touch [get_cells [$inst getName]]
    }
    puts [format "slew ECO: %s %.4f ns, %s from %s at (%.1f %.1f), route %.0f um split at (%.1f %.1f), longer part %.0f um" \
      [[$load getInst] getName]/[[$load getMTerm] getName] $slew [get_full_name $buffer] [$driver_inst getName] \
      {*}$driver_point $length $x $y $longer]
  }
  route_net_edits $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
    $min_routing_layer $max_routing_layer

  filler_placement $fill_cells
  global_connect
  read_extracted $results
  set mend [pins_over [expr {$slew_guard * $slew_limit}]]
  if {[dict size $mend] == 0} {
    break
  }
  puts "slew ECO: round $round leaves [dict size $mend] nets over the guard: [dict keys $mend]"
}
foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}

# the clock nets keep their wires
# The router can move a clock wire aside for a new buffer's pins. A clock net that changes by a few
# microns (2 fF, about 1 ps at ss) is reported and kept; anything more stops the flow.
set clocks_after [clock_wiring]
set moved 0
set dbu_length [$block getDbUnitsPerMicron]
dict for {name length} $clocks_before {
  if {![dict exists $clocks_after $name]} {
    puts "slew ECO: clock net $name lost its wires"
    incr moved
    continue
  }
  set change [expr {abs([dict get $clocks_after $name] - $length) / double($dbu_length)}]
  if {$change > 0} {
    puts [format "slew ECO: clock net %s was routed again, %.1f um to %.1f um" $name \
      [expr {$length / double($dbu_length)}] [expr {[dict get $clocks_after $name] / double($dbu_length)}]]
  }
  if {$change > $slew_clock_wire_tolerance_um} {
    incr moved
  }
}
if {$moved > 0 || [dict size $clocks_after] != [dict size $clocks_before]} {
  utl::error FLW 84 "the slew ECO changed the wires of $moved clock nets by more than $slew_clock_wire_tolerance_um um"
}
puts "slew ECO: [dict size $clocks_before] clock nets kept their wires within $slew_clock_wire_tolerance_um um"

# This extraction reads low on long nets, so the sign-off's parasitics decide; a pin still over
# the guard here stops the flow.
report_slew_bands $slew_limit
if {[dict size $mend] > 0} {
  utl::error FLW 86 "[dict size $mend] nets keep a pin over the guard after $slew_rounds rounds of the slew ECO: [dict keys $mend]"
}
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
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $results/$design.odb
write_def $results/$design.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $results/$design.v
