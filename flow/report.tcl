# an object that matches nothing is only a warning in the timer, so it stops the flow here
proc read_constraints {sdc mode} {
  utl::teeStringBegin
  read_sdc -mode $mode $sdc
  set log [utl::teeStringEnd]
  set misses [regexp -all -line {^\[WARNING STA-[0-9]+\].*not found} $log]
  if {$misses > 0} {
    utl::error FLW 1 "$sdc names objects that match nothing ($misses)"
  }
}

proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set log [utl::teeStringEnd]

  # spare flops, whose clock pins their island's tie cell holds low, are the only unclocked registers
  set spares 0
  set kept {}
  foreach line [split $log \n] {
    if {[regexp {^\s+(\S+)/CLK$} $line -> name] && [is_spare_flop $name]} {
      incr spares
    } else {
      lappend kept $line
    }
  }
  set log [join $kept \n]
  if {$spares > 0} {
    regsub -line "^Warning: There are $spares unclocked register/latch pins\\.\$" $log "" log
    puts "$spares spare flops with their clock pins tied low"
  }
  if {[string trim $log] ne ""} {
    puts $log
    utl::error FLW 2 "the constraints leave endpoints or registers untimed"
  }
}

proc is_spare_flop {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![string match $::spare_prefix* $name] || ![[$inst getMaster] isSequential]} {
    return 0
  }
  set clock [$inst findITerm CLK]
  expr {$clock ne "NULL" && [$clock getNet] ne "NULL" && [string match $::spare_prefix*_lo [[$clock getNet] getName]]}
}

proc report_clock_slack {setup_corner hold_corner} {
  puts "clock        setup WNS   setup TNS  failing  hold WNS  (setup at $setup_corner, hold at $hold_corner)"
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set wns ""
    foreach end [find_timing_paths -path_delay max -corner $setup_corner -path_group $clock -group_path_count 1] {
      set wns [get_property $end slack]
    }
    set tns 0.0
    set failing 0
    foreach end [find_timing_paths -path_delay max -corner $setup_corner -path_group $clock \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
      set tns [expr {$tns + [get_property $end slack]}]
      incr failing
    }
    set hold_wns ""
    foreach end [find_timing_paths -path_delay min -corner $hold_corner -path_group $clock -group_path_count 1] {
      set hold_wns [get_property $end slack]
    }
    puts [format "%-12s %9s %11.3f %8d %9s" $clock [format_slack $wns] $tns $failing [format_slack $hold_wns]]
  }
}

proc format_slack {slack} {
  if {$slack eq ""} {
    return "-"
  }
  return [format %.3f $slack]
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0} {
    utl::error FLW 3 "$open supply pins are unconnected"
  }
  foreach net [list $::power_net $::ground_net] {
    check_power_grid -net $net
  }
}

# a second mode beside func, timed at the same corners in scenes of its own
proc add_mode {mode sdc} {
  set_mode $mode
  foreach corner {ss tt ff} {
    define_scene ${mode}_$corner -mode $mode -liberty $::corner_libs($corner)
  }
  read_constraints $sdc $mode
  set_mode func
}

# rising arrival at a pin of each clock in a scene, early and late
proc clock_arrivals {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  set arrivals {}
  foreach {- clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.e]+):([-0-9.e]+)} $text] {
    dict set arrivals $clock [list $early $late]
  }
  return $arrivals
}

# insertion of each tree at registers and memory clock pins, midway between early and late arrival as
# sign-off counts it, and the latest late arrival; the port columns hold the registers of the given ports
proc report_trees {scenes ports} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set cell [$pin instance]
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
      continue
    }
    lappend sinks $pin
  }
  set port_cells [lmap cell [get_fanin -to [get_ports $ports] -flat -startpoints_only -only_cells] {get_full_name $cell}]
  puts "clock      scene       sinks   least    most    mean    skew  latest   port least  port most"
  foreach scene $scenes {
    set found {}
    foreach pin $sinks {
      set is_port [expr {[get_full_name [$pin instance]] in $port_cells}]
      dict for {clock times} [clock_arrivals $pin $scene] {
        lassign $times early late
        dict lappend found $clock [list [expr {($early + $late) / 2.0}] $late $is_port]
      }
    }
    foreach clock [lsort [dict keys $found]] {
      set middles [lmap entry [dict get $found $clock] {lindex $entry 0}]
      set lates [lmap entry [dict get $found $clock] {lindex $entry 1}]
      set ports [lmap entry [dict get $found $clock] {expr {[lindex $entry 2] ? [lindex $entry 0] : [continue]}}]
      set least [tcl::mathfunc::min {*}$middles]
      set most [tcl::mathfunc::max {*}$middles]
      puts [format "%-10s %-10s %6d %7.3f %7.3f %7.3f %7.3f %7.3f %12s %10s" $clock $scene [llength $middles] \
        $least $most [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}] [expr {$most - $least}] \
        [tcl::mathfunc::max {*}$lates] \
        [expr {[llength $ports] ? [format %.3f [tcl::mathfunc::min {*}$ports]] : "-"}] \
        [expr {[llength $ports] ? [format %.3f [tcl::mathfunc::max {*}$ports]] : "-"}]]
    }
  }
}

proc instance_names {} {
  return [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
}

# buffers that a hold repair added, each under the mode and corner whose hold check through it is tightest
proc record_hold_buffers {file modes before} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set corner_names {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}
  set known [dict create]
  foreach name $before {
    dict set known $name 1
  }
  set new_file [expr {![file exists $file]}]
  set out [open $file a]
  if {$new_file} {
    puts $out "mode\tcorner\tinstance\tmaster\tarea_um2"
  }
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {[dict exists $known [$inst getName]] || ![string match hold* [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
    set worst ""
    foreach mode $modes {
      set prefix [expr {$mode eq "func" ? "" : "${mode}_"}]
      foreach {short long} $corner_names {
        with_output_to_variable text [list report_slack -scene $prefix$short -digits 4 $output]
        foreach {- slack} [regexp -all -inline {[rf] ([-0-9.e]+):} $text] {
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set tightest [list $mode $long]
          }
        }
      }
    }
    if {$worst eq ""} {
      utl::error FLW 60 "hold buffer [$inst getName] lies on no timed path"
    }
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    puts $out [format "%s\t%s\t%s\t%s\t%.3f" {*}$tightest [$inst getName] [$master getName] $cell_area]
    incr count
    set area [expr {$area + $cell_area}]
  }
  close $out
  puts [format "%s: %d hold buffers, %.0f um2" [join $modes " and "] $count $area]
}

# parasitics of the routed wires, from the kit's rules for each corner: slow with the largest, fast with the least
proc read_extracted {results} {
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
  foreach {corner model} {ss max tt nom ff min} {
    extract_parasitics -ext_model_file $rules.$model.calibre
    write_spef $results/$corner.spef
  }
  set scenes [lmap scene [get_scenes] {get_name $scene}]
  foreach corner {ss tt ff} {
    foreach scene [lsearch -all -inline -regexp $scenes "^(\\w+_)?$corner\$"] {
      read_spef -corner $scene $results/$corner.spef
    }
  }
}

# worst setup and hold slack over the scenes of both modes
proc worst_slacks {} {
  set setup ""
  set hold ""
  foreach scene {ss tt ff shift_ss shift_tt shift_ff} {
    set setup_slack [worst_slack -max -scene $scene]
    set hold_slack [worst_slack -min -scene $scene]
    set setup [expr {$setup eq "" ? $setup_slack : min($setup, $setup_slack)}]
    set hold [expr {$hold eq "" ? $hold_slack : min($hold, $hold_slack)}]
  }
  return [list $setup $hold]
}

# global routing that leaves no overflow, else the flow stops
proc route_globally {args} {
  utl::teeStringBegin
  global_route -verbose {*}$args
  set tracks [global_route_overflow [utl::teeStringEnd]]
  if {$tracks > 0} {
    utl::error FLW 70 "global routing leaves an overflow of $tracks tracks"
  }
}

# pins near the slew limit, by the kind of net that feeds them
proc report_slew_bands {limit} {
  set bands {0.95 0.90 0.85}
  set counts [dict create]
  set listed {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
      if {$slew eq "" || $slew < [lindex $bands end] * $limit} {
        continue
      }
      set kind [expr {[[$iterm getNet] getSigType] eq "CLOCK" ? "clock" : \
        ([[$inst getMaster] isBlock] ? "memory input" : "cell input")}]
      foreach band $bands {
        if {$slew >= $band * $limit} {
          dict incr counts "$kind $band"
          break
        }
      }
      lappend listed [list $slew [$inst getName]/[[$iterm getMTerm] getName] $kind]
    }
  }
  puts "pins near the slew limit of $limit ns"
  puts "kind           >=95%  90-95%  85-90%"
  foreach kind {"cell input" "memory input" "clock"} {
    puts [format "%-13s %6d %7d %7d" $kind {*}[lmap band $bands {
      expr {[dict exists $counts "$kind $band"] ? [dict get $counts "$kind $band"] : 0}}]]
  }
  foreach entry [lsort -real -decreasing -index 0 $listed] {
    puts [format "  %.4f ns  %-12s %s" [lindex $entry 0] [lindex $entry 2] [lindex $entry 1]]
  }
}

# clock gates that synthesis inferred, their copies among them, the pipeline gate left out
proc inferred_gate_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::clock_gate_cells [[$inst getMaster] getName]] && [$inst getName] ne $::pipeline_gate} {
      incr count
    }
  }
  return $count
}
