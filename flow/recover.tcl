# Power and area recovery by sizing, on the route stage's global routes. Each cell whose worst setup
# slack lies beyond the setup margin by the recovery guard steps down one drive strength. A cell whose
# own worst path then falls under the margin, or whose output slew passes the guard, goes back. Every
# path is judged by its own slack, so the output ports, which the clock tree bounds, keep their cells
# and hold back no other path.
proc cell_area_um2 {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}
set recover_start_area [cell_area_um2]

# smaller drive strengths of each cell
set drive_steps [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[regexp {^(sky130_fd_sc_hd__\w+)_([0-9]+)$} $name -> base drive] && ![string match *lpflow* $name]
        && ![string match *probe* $name] && [get_lib_cells -quiet */$name] ne ""} {
      dict lappend drive_steps $base [list $drive $name]
    }
  }
}

proc smaller_cell {master} {
  if {![regexp {^(sky130_fd_sc_hd__\w+)_([0-9]+)$} $master -> base drive] || ![dict exists $::drive_steps $base]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach step [dict get $::drive_steps $base] {
    lassign $step step_drive step_name
    if {$step_drive < $drive && $step_drive > $best_drive} {
      set best $step_name
      set best_drive $step_drive
    }
  }
  return $best
}

proc cell_slack {name} {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set value [get_property $pin slack_max]
    if {[string is double -strict $value] && abs($value) < 1e6 && ($worst eq "" || $value < $worst)} {
      set worst $value
    }
  }
  return $worst
}

proc slew_over_limit {name} {
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    if {[get_property $pin slew_max] > $::recover_slew_ns} {
      return 1
    }
  }
  return 0
}

# Clock cells keep their sizes, and so do the drivers of memory pins and of nets that spread
# further than the span limit. The estimates on global routes read slews along the memories' sides
# up to 0.17 ns lower than the extraction at the slew stage.
proc keeps_size {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK"} {
      return 1
    }
    set xs {}
    set ys {}
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        return 1
      }
      lassign [[$load getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      return 1
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span > $::recover_span_um} {
      return 1
    }
  }
  return 0
}

set resized 0
for {set round 1} {$round <= $recover_rounds} {incr round} {
  estimate_parasitics -global_routing
  set swapped {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set smaller [smaller_cell $master]
    if {$smaller eq "" || [$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM LOCKED} || [keeps_size $inst]} {
      continue
    }
    set slack [cell_slack [$inst getName]]
    if {$slack eq "" || $slack < $setup_margin + $recover_guard_ns} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $smaller]
    lappend swapped [list $inst $master]
  }

  # steps that cost a path its margin, or its driver the slew guard, go back, until none is left
  for {set pass 1} {$pass <= 5 && [llength $swapped] > 0} {incr pass} {
    estimate_parasitics -global_routing
    set kept {}
    foreach entry $swapped {
      lassign $entry inst master
      set slack [cell_slack [$inst getName]]
      if {($slack ne "" && $slack < $setup_margin) || [slew_over_limit [$inst getName]]} {
        $inst swapMaster [[ord::get_db] findMaster $master]
      } else {
        lappend kept $entry
      }
    }
    if {[llength $kept] == [llength $swapped]} {
      break
    }
    set swapped $kept
  }
  incr resized [llength $swapped]
  puts [format "power recovery round %d: %d cells one drive strength smaller" $round [llength $swapped]]
  if {[llength $swapped] == 0} {
    break
  }
}
puts [format "power recovery: %d steps down, cell area %.0f um2 less" $resized [expr {$recover_start_area - [cell_area_um2]}]]
