source $::env(FLOW_SETTINGS)

# libraries and the start layout
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(START_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      lappend found $iterm
    }
  }
  return $found
}

proc island_of {inst} {
  if {![regexp "^${::spare_prefix}(\\d+)_" [$inst getName] -> island]} {
    utl::error FLW 120 "[$inst getName] is not a spare cell"
  }
  return $island
}

# inputs tied, outputs open
proc is_free_spare {inst} {
  set island [island_of $inst]
  set ties [list ${::spare_prefix}${island}_hi ${::spare_prefix}${island}_lo]
  foreach iterm [signal_iterms $inst input] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ni $ties} {
      return 0
    }
  }
  foreach iterm [signal_iterms $inst output] {
    if {[$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc nearest_free_spare {master_name point} {
  set best ""
  foreach inst $::spares {
    if {[[$inst getMaster] getName] ne $master_name || ![is_free_spare $inst]} {
      continue
    }
    set reach [distance [inst_centre $inst] $point]
    if {$best eq "" || $reach < $best} {
      set best $reach
      set chosen $inst
    }
  }
  if {$best eq ""} {
    utl::error FLW 121 "no free spare $master_name is left"
  }
  return $chosen
}

proc touch {net role} {
  if {![dict exists $::touched [$net getName]]} {
    dict set ::touched [$net getName] $role
  }
}

proc move_pin {iterm net change} {
  set old [$iterm getNet]
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
  if {$old ne "NULL"} {
    touch $old tie
    $iterm disconnect
  }
  $iterm connect $net
  puts $::used [join [list $change [$inst getName] [island_of $inst] [[$inst getMaster] getName] $pin \
    $old_name [$net getName]] \t]
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    utl::error FLW 122 "net $name stands in the design already"
  }
  set net [odb::dbNet_create $::block $name]
  touch $net new
  return $net
}

proc only_pin {inst direction} {
  set iterms [signal_iterms $inst $direction]
  if {[llength $iterms] != 1} {
    utl::error FLW 123 "[[$inst getMaster] getName] has [llength $iterms] $direction pins, not one"
  }
  return [lindex $iterms 0]
}

# A leaf feeds register clock pins alone. Memory clock pins and clock gates, which drive clock nets
# of their own, are left out.
proc is_clock_leaf {net} {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} {
      return 0
    }
    foreach output [signal_iterms $inst output] {
      if {[$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        return 0
      }
    }
    incr sinks
  }
  expr {$sinks > 0}
}

proc nearest_clock_leaf {point} {
  set best ""
  foreach net [$::block getNets] {
    if {![is_clock_leaf $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set reach [distance [iterm_centre $iterm] $point]
      if {$best eq "" || $reach < $best} {
        set best $reach
        set chosen $net
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 124 "the layout has no clock leaf net"
  }
  return $chosen
}

proc read_point {text} {
  set point [split $text ,]
  if {[llength $point] != 2 || ![string is double -strict [lindex $point 0]] || ![string is double -strict [lindex $point 1]]} {
    utl::error FLW 130 "$::changes_file: point '$text' is neither pins nor x,y in um"
  }
  return [lmap value $point {expr {round($value * $::dbu)}}]
}

# placements before the edits
set spares {}
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  if {[string match ${spare_prefix}* [$inst getName]] && [[$inst getMaster] getName] ne $spare_tie_cell} {
    lappend spares $inst
  }
}
puts "eco edit: [llength $spares] spare cells, [llength [lmap inst $spares {expr {[is_free_spare $inst] ? 1 : [continue]}}]] free"

# change list
set work $::env(ECO_WORK)
file mkdir $work
set touched [dict create]
set used [open $work/spares_used.tsv w]
puts $used "change\tinstance\tisland\tcell\tpin\tfrom_net\tto_net"
set changes_file $::env(CHANGES_FILE)
set stream [open $changes_file]
set header ""
set count 0
while {[gets $stream line] >= 0} {
  if {[string trim $line] eq "" || [string match #* $line]} {
    continue
  }
  set fields [split $line \t]
  if {$header eq ""} {
    set header $fields
    if {$header eq {change name cell connections}} {
      break
    }
    if {$header ne {change net cell point label}} {
      utl::error FLW 125 "$changes_file: header is '$header', not 'change net cell point label' or 'change name cell connections'"
    }
    continue
  }
  if {[llength $fields] != 5} {
    utl::error FLW 126 "$changes_file: line not read: $line"
  }
  lassign $fields change net_name cell point label
  incr count
  if {[[ord::get_db] findMaster $cell] eq "NULL"} {
    utl::error FLW 127 "$changes_file: no cell $cell"
  }

  switch -- $change {
    inverter_pair {
      set net [$block findNet $net_name]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
        utl::error FLW 128 "$changes_file: $net_name is no signal net between cells"
      }
      set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $drivers] != 1 || [llength $loads] == 0} {
        utl::error FLW 129 "$net_name has [llength $drivers] drivers and [llength $loads] loads"
      }
      if {$point eq "pins"} {
        set sum_x 0
        set sum_y 0
        foreach iterm [concat $drivers $loads] {
          lassign [iterm_centre $iterm] x y
          incr sum_x $x
          incr sum_y $y
        }
        set point [list [expr {$sum_x / ([llength $loads] + 1)}] [expr {$sum_y / ([llength $loads] + 1)}]]
      } else {
        set point [read_point $point]
      }

      # pair between driver and loads
      set first [nearest_free_spare $cell $point]
      set inverted [new_net ${label}_inverted]
      move_pin [only_pin $first input] $net $change
      move_pin [only_pin $first output] $inverted $change
      set second [nearest_free_spare $cell [inst_centre $first]]
      set restored [new_net ${label}_restored]
      move_pin [only_pin $second input] $inverted $change
      move_pin [only_pin $second output] $restored $change
      foreach load $loads {
        $load disconnect
        $load connect $restored
      }
      touch $net signal
      puts [format "eco edit: %s on %s, %d loads, %s and %s" $change $net_name [llength $loads] \
        [$first getName] [$second getName]]
    }
    clock_flop {
      set flop [nearest_free_spare $cell [read_point $point]]
      set clock_pin ""
      foreach iterm [signal_iterms $flop input] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          set clock_pin $iterm
        }
      }
      if {$clock_pin eq ""} {
        utl::error FLW 131 "$cell has no clock pin"
      }
      set leaf [nearest_clock_leaf [iterm_centre $clock_pin]]
      set pins [llength [$leaf getITerms]]
      move_pin $clock_pin $leaf $change
      touch $leaf clock_leaf
      puts [format "eco edit: %s %s on leaf %s (%d pins before)" $change [$flop getName] [$leaf getName] $pins]
    }
    default {
      utl::error FLW 132 "$changes_file: unknown change $change"
    }
  }
}

# A change list as a netlist: new nets, spares with their pins' nets, and existing pins moved to
# other nets. Each spare takes the instance that the choice gives it, and an input that the list
# leaves out stays on its tie.
if {$header eq {change name cell connections}} {
  set chosen [dict create]
  set chosen_pins [dict create]
  set choice_file $::env(SPARE_CHOICE)
  set choices [open $choice_file]
  if {[gets $choices] ne "name\tinstance\tx_um\ty_um\tcost\tconnections"} {
    utl::error FLW 150 "$choice_file: header not read"
  }
  while {[gets $choices line] >= 0} {
    lassign [split $line \t] name instance x y cost pins
    dict set chosen $name $instance
    dict set chosen_pins $name $pins
  }
  close $choices

  set rows {}
  while {[gets $stream line] >= 0} {
    if {[string trim $line] eq "" || [string match #* $line]} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 4} {
      utl::error FLW 151 "$changes_file: line not read: $line"
    }
    lappend rows $fields
  }

  # new nets first, so that any row can name them
  foreach fields $rows {
    lassign $fields change name cell connections
    if {$change eq "net"} {
      new_net $name
      incr count
    }
  }

  set moves [open $work/pins_moved.tsv w]
  puts $moves "instance\tpin\tfrom_net\tto_net"
  foreach fields $rows {
    lassign $fields change name cell connections
    switch -- $change {
      net - avoid {
      }
      spare {
        if {![dict exists $chosen $name]} {
          utl::error FLW 152 "$choice_file chooses no instance for $name"
        }
        # the choice may take an alternative cell, with the pins renamed to its own
        set inst [$block findInst [dict get $chosen $name]]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ni [regsub -all {\([^)]*\)} [split $cell |] ""]
            || ![is_free_spare $inst]} {
          utl::error FLW 153 "[dict get $chosen $name] is no free spare of $cell"
        }
        set connections [dict get $chosen_pins $name]
        foreach connection $connections {
          lassign [split $connection =] pin net_name
          set iterm [$inst findITerm $pin]
          set net [$block findNet $net_name]
          if {$iterm eq "NULL" || $net eq "NULL"} {
            utl::error FLW 154 "$changes_file: $name has no pin $pin or the layout no net $net_name"
          }
          move_pin $iterm $net $name
          if {[$net getSigType] eq "CLOCK"} {
            touch $net clock_leaf
          } elseif {$pin eq "SCE"} {
            touch $net scan_enable
          } else {
            touch $net signal
          }
        }
        incr count
        puts [format "eco edit: %-14s %-28s %s" $name [$inst getName] $connections]
      }
      pin {
        regexp {^(.*)/([^/]+)$} $name -> instance_name pin
        set inst [$block findInst $instance_name]
        set net [$block findNet $connections]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || $net eq "NULL"} {
          utl::error FLW 155 "$changes_file: no pin $name or no net $connections"
        }
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old eq "NULL"} {
          utl::error FLW 156 "$name is open, so there is nothing to move"
        }
        touch $old signal
        $iterm disconnect
        $iterm connect $net
        touch $net signal
        puts $moves [join [list $instance_name $pin [$old getName] [$net getName]] \t]
        incr count
        puts [format "eco edit: pin %s moved from %s to %s" $name [$old getName] [$net getName]]
      }
      default {
        utl::error FLW 157 "$changes_file: unknown change $change"
      }
    }
  }
  close $moves

  # every net of the list has a driver, and a new one at least one load
  foreach fields $rows {
    lassign $fields change name
    if {$change ne "net"} {
      continue
    }
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      } else {
        incr loads
      }
    }
    if {$drivers != 1 || $loads == 0} {
      utl::error FLW 158 "new net $name has $drivers drivers and $loads loads"
    }
  }
}
close $stream
close $used
if {$count == 0} {
  utl::error FLW 133 "$changes_file lists no change"
}

# no cell added or moved
set insts [$block getInsts]
if {[llength $insts] != [dict size $placed]} {
  utl::error FLW 134 "the edits changed the cell count from [dict size $placed] to [llength $insts]"
}
foreach inst $insts {
  if {![dict exists $placed [$inst getName]] || [dict get $placed [$inst getName]] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    utl::error FLW 135 "[$inst getName] was added or moved"
  }
}

# touched nets unrouted
set list [open $work/touched_nets.tsv w]
puts $list "net\trole"
dict for {name role} $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $list "$name\t$role"
}
close $list
puts "eco edit: $count changes, [dict size $touched] nets touched: [dict keys $touched]"

write_def $work/patched.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $work/$::env(DESIGN_NAME).v
