source [file dirname [info script]]/load.tcl

# spare cells on the placed design with its clock trees, each island on the sites that the plan
# gives it, then the logic legalized around them
# The clock tree cells and the registers stay where they are, because with the spares in place
# before the trees the tree builder made other trees, 0.1 to 0.2 ns later at ss. A spare therefore
# takes the nearest sites clear of fixed cells and of the cells on clock nets. Each island's tie cell
# holds every spare input and keeps a free site on each side, as the padded cells do.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set clock_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend clock_cells $inst
      break
    }
  }
}
foreach inst $clock_cells {
  $inst setPlacementStatus LOCKED
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set pad [expr {[[$inst getMaster] getName] in $padded_cells ? $site_width : 0}]
  dict lappend taken [$box yMin] [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
}

# the free place of a given width nearest a point, within a few rows, as {x y orient cost}
proc free_place {x y width pad} {
  set best ""
  for {set step -6} {$step <= 6} {incr step} {
    set row_y [expr {$y + $step * $::row_height}]
    if {![dict exists $::segments $row_y]} {
      continue
    }
    set busy [expr {[dict exists $::taken $row_y] ? [lsort -integer -index 0 [dict get $::taken $row_y]] : {}}]
    foreach segment [dict get $::segments $row_y] {
      lassign $segment low high orient
      set start $low
      foreach interval [concat $busy [list [list $high $high]]] {
        lassign $interval busy_low busy_high
        set gap_high [expr {min($busy_low, $high)}]
        set left [expr {$start + $pad}]
        set right [expr {$gap_high - $pad - $width}]
        if {$right >= $left} {
          set spot [expr {min(max($x, $left), $right)}]
          set spot [expr {$low + int(ceil(double($spot - $low) / $::site_width)) * $::site_width}]
          if {$spot > $right} {
            set spot [expr {$spot - $::site_width}]
          }
          if {$spot >= $left} {
            set cost [expr {abs($spot - $x) + abs($row_y - $y)}]
            if {$best eq "" || $cost < [lindex $best 3]} {
              set best [list $spot $row_y $orient $cost]
            }
          }
        }
        set start [expr {max($start, $busy_high)}]
        if {$start >= $high} {
          break
        }
      }
    }
  }
  return $best
}

set plan_file $results/plan.tsv
set plan [open $plan_file]
set islands {}
set created {}
set moved 0.0
while {[gets $plan line] >= 0} {
  if {[string match #* $line] || [string match island\t* $line]} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    utl::error FLW 100 "$plan_file: line not read: $line"
  }
  lassign $fields island name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 101 "$plan_file: no cell $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 102 "$plan_file: $name stands in the design already"
  }
  set pad [expr {$master_name in $padded_cells ? $site_width : 0}]
  set place [free_place [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] [$master getWidth] $pad]
  if {$place eq ""} {
    utl::error FLW 106 "no free sites for $name near ($x, $y)"
  }
  lassign $place spot row_y row_orient cost
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $row_orient
  $inst setLocation $spot $row_y
  $inst setPlacementStatus FIRM
  dict lappend taken $row_y [list [expr {$spot - $pad}] [expr {$spot + [$master getWidth] + $pad}]]
  set moved [expr {max($moved, $cost / double($dbu))}]
  dict lappend islands $island $inst
  lappend created $inst
}
close $plan
if {[dict size $islands] == 0} {
  utl::error FLW 103 "$plan_file lists no spare cells"
}

set tie_pins 0
dict for {island insts} $islands {
  set ties [lsearch -all -inline -exact [lmap inst $insts {[$inst getMaster] getName}] $spare_tie_cell]
  if {[llength $ties] != 1} {
    utl::error FLW 104 "island $island holds [llength $ties] tie cells $spare_tie_cell, not one"
  }
  set label [format %s%02d $spare_prefix $island]
  set high [odb::dbNet_create $block ${label}_hi]
  set low [odb::dbNet_create $block ${label}_lo]
  foreach inst $insts {
    set master [$inst getMaster]
    set short [lindex [split [$master getName] _] end-1]_[lindex [split [$master getName] _] end]
    if {[$master getName] eq $spare_tie_cell} {
      [$inst findITerm HI] connect $high
      [$inst findITerm LO] connect $low
      continue
    }
    set high_pins [expr {[dict exists $spare_tie_high $short] ? [dict get $spare_tie_high $short] : {}}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      $iterm connect [expr {$pin in $high_pins ? $high : $low}]
      incr tie_pins
    }
  }
  foreach net [list $high $low] {
    $net setDoNotTouch 1
  }
}
foreach inst $created {
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
global_connect

set area 0.0
foreach inst $created {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "spares: %d islands, %d cells, %.1f um2, %d inputs tied, each within %.1f um of its planned place" \
  [dict size $islands] [llength $created] $area $tie_pins $moved]

# the logic legalized around the islands
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
check_supplies
puts "spares: [llength $clock_cells] cells on clock nets kept in place"

write_db $results/$design.odb
write_def $results/$design.def
