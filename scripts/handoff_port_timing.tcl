source [file dirname [info script]]/handoff_session.tcl
set check_name "port timing"

set design $::env(DESIGN_NAME)
set views $::env(HANDOFF_VIEWS)
set view $::env(PORT_VIEW)
set corner $::env(CHECK_CORNER)
set work $::env(CHECK_WORK)
set result $work/${view}_$corner.tsv
set netlist $views/$design.v
set lef $views/$design.lef
set model $views/${design}_$corner.lib
set parasitics $views/${design}_$corner.spef
set constraints $views/${design}_func_$corner.sdc
if {$view ni {flat model}} {
  fail "no view $view, only flat and model"
}
need_files $netlist $constraints {*}[expr {$view eq "flat" ? [list $parasitics] : [list $lef $model]}]
file mkdir $work
file delete $result

# Both views read the functional constraints with every port delay referenced to the clock at the
# port, because the model has no register clock pin inside to refer to. The slacks of the epoch,
# ingress and ring ports are then no budgets of the block, but they are equal in both views.
set channel [open $constraints]
set text [read $channel]
close $channel
set moved [regsub -all -line {\s-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $text "" text]
regsub -all -line {^current_design\s.*$} $text "" text
if {[string match *-reference_pin* $text]} {
  fail "$constraints keeps a -reference_pin that cannot be read"
}
set port_constraints $work/${view}_$corner.sdc
set channel [open $port_constraints w]
puts -nonewline $channel $text
close $channel

# the block flat, or its model as the one cell of a wrapper
set ports [netlist_ports $netlist $design]
read_corner_libraries $corner
if {$view eq "flat"} {
  run_clean "reading $netlist" {
    read_verilog $netlist
    link_design $design
  }
  run_clean "reading $parasitics" {
    read_spef $parasitics
  }
} else {
  set wrapper $work/wrapper_$corner.v
  set channel [open $wrapper w]
  puts $channel "module ${design}_wrapper ([join [lmap port $ports {lindex $port 1}] {, }]);"
  foreach port $ports {
    lassign $port direction name msb lsb
    puts $channel "  $direction [expr {$msb eq "-" ? "" : "\[$msb:$lsb\] "}]$name;"
  }
  puts $channel "  $design u_$design ([join [lmap port $ports {format ".%s(%s)" [lindex $port 1] [lindex $port 1]}] {, }]);"
  puts $channel "endmodule"
  close $channel
  run_clean "reading $lef and $model" {
    read_lef $lef
    read_liberty $model
    read_verilog $wrapper
    link_design ${design}_wrapper
  }
}
run_clean "reading $port_constraints" {
  read_sdc $port_constraints
}

# worst setup and hold path through each port of the interfaces
set groups {channelizer chn_* ingress ing_* epoch epoch_* ring ring_*}
set channel [open $result w]
puts $channel "group\tport\tcheck\tclocks\tslack"
set timed 0
foreach {group pattern} $groups {
  set names [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  if {[llength $names] == 0} {
    fail "no port matches $pattern"
  }
  foreach name $names {
    set port [get_ports $name]
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
      set worst ""
      foreach end [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
          set worst $end
        }
      }
      if {$worst eq ""} {
        puts $channel "$group\t$name\t$check\t-\t-"
        continue
      }
      set clocks [get_name [get_property $worst startpoint_clock]]>[get_name [get_property $worst endpoint_clock]]
      puts $channel [format "%s\t%s\t%s\t%s\t%.4f" $group $name $check $clocks [get_property $worst slack]]
      incr timed
    }
  }
}
close $channel
puts "port timing: $view at $corner: $timed port checks timed ($moved port delays moved to the clock at the port), $result"
