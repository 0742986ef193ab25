source $::env(FLOW_SETTINGS)
source $::env(PNR_HOOKS)
source flow/report.tcl

proc fail {message} {
  puts "eco timing: $message"
  exit 1
}

set layout $::env(LAYOUT_DEF)
set work $::env(TIMING_WORK)
set result $::env(TIMING_RESULT)
foreach file [list $layout $::env(TOUCHED_NETS) $::env(SDC_FILE)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
file mkdir $work

# libraries and corners
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
define_corners ss tt ff
foreach corner {ss tt ff} corner_lib {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} {
  foreach lib [concat $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner_lib.lib \
    [lsearch -all -inline $::env(MACRO_LIBS) *_$corner.lib]] {
    read_liberty -corner $corner $lib
  }
}
read_def $layout
set block [ord::get_db_block]

# extraction, then functional constraints
read_extracted $work
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) func

# touched signal nets and the clock leaf
set signal_nets {}
set leaf ""
set stream [open $::env(TOUCHED_NETS)]
gets $stream header
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name role
  if {$role ni {signal clock_leaf}} {
    continue
  }
  if {[$block findNet $name] eq "NULL"} {
    fail "$layout has no net $name"
  }
  if {$role eq "signal"} {
    lappend signal_nets $name
  } else {
    set leaf $name
  }
}
close $stream
if {[llength $signal_nets] == 0 && $leaf eq ""} {
  fail "$::env(TOUCHED_NETS) names no signal net and no clock leaf"
}

proc worst_through {net path_delay corner} {
  set worst ""
  foreach path [find_timing_paths -through [get_nets $net] -path_delay $path_delay -corner $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set ends [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$worst eq ""} {
    fail "no $path_delay path through $net at $corner"
  }
  return [list $worst {*}$ends]
}

set out [open $result w]
puts $out "item\tscene\tmeasure\tvalue\tnote"

# worst paths through each signal net
foreach net $signal_nets {
  foreach {corner path_delay measure} {ss max setup ff min hold tt min hold} {
    lassign [worst_through $net $path_delay $corner] slack from to
    puts $out [format "%s\t%s\t%s\t%.4f\t%s -> %s" $net $corner $measure $slack $from $to]
  }
}

# arrivals at the leaf's clock pins
if {$leaf eq ""} {
  close $out
  puts "eco timing: done, $result"
  exit
}
set sinks {}
foreach pin [get_pins -of_objects [get_nets $leaf]] {
  if {[get_property $pin direction] eq "input"} {
    lappend sinks $pin
  }
}
foreach scene {ss ff} {
  set middles {}
  foreach pin $sinks {
    dict for {clock times} [clock_arrivals $pin $scene] {
      lappend middles [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
      if {[string match ${spare_prefix}* [get_full_name $pin]]} {
        puts $out [format "%s\t%s\tspare arrival\t%.4f\t%s" $leaf $scene [lindex $middles end] [get_full_name $pin]]
      }
    }
  }
  if {[llength $middles] == 0} {
    fail "no clock arrives at the sinks of $leaf at $scene"
  }
  puts $out [format "%s\t%s\tsinks\t%d\t" $leaf $scene [llength $middles]]
  puts $out [format "%s\t%s\tleast arrival\t%.4f\t" $leaf $scene [tcl::mathfunc::min {*}$middles]]
  puts $out [format "%s\t%s\tmost arrival\t%.4f\t" $leaf $scene [tcl::mathfunc::max {*}$middles]]
  puts $out [format "%s\t%s\tmean arrival\t%.4f\t" $leaf $scene [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]]
}
close $out
puts "eco timing: done, $result"
