source [file dirname [info script]]/handoff_session.tcl
set check_name "sdc check"

set design $::env(DESIGN_NAME)
set views $::env(HANDOFF_VIEWS)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set netlist $views/$design.v
set parasitics $views/${design}_$corner.spef
set constraints $views/${design}_${mode}_$corner.sdc
set helper /opt/signoff/sdc.tcl
need_files $netlist $parasitics $constraints $helper

# the handed netlist, parasitics and constraints in a session of one corner
read_corner_libraries $corner
run_clean "reading $netlist" {
  read_verilog $netlist
  link_design $design
}
run_clean "reading $parasitics" {
  read_spef $parasitics
}
run_clean "reading $constraints" {
  read_sdc $constraints
}

# reference pins of the port delays, by clock
set channel [open $constraints]
set lines [split [read $channel] \n]
close $channel
set references {}
set number 0
foreach line $lines {
  incr number
  if {![string match *-reference_pin* $line]} {
    continue
  }
  if {![regexp {^set_(input|output)_delay\s.*-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{[^\}]+\}\]$} \
         $line -> direction clock pin]} {
    fail "$constraints:$number cannot be read: $line"
  }
  dict update references $clock pins {
    dict incr pins $pin
  }
}

# rising clock at a register, midway between early and late as the mean-arrival rule takes it
proc clock_arrival {clock pin} {
  with_output_to_variable text {report_arrival -digits 6 [get_pins $pin]}
  if {![regexp -line "^\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]
      || ![string is double -strict $early] || ![string is double -strict $late]} {
    fail "no rising arrival of $clock at $pin at $::corner"
  }
  return [expr {($early + $late) / 2}]
}

# The sign-off picks each reference pin in a session of one corner, from the arrivals of that
# corner alone, so a file made for another corner or for several at once refers elsewhere.
source $helper
set ::clock_tree_built 1
set wrong 0
dict for {clock pins} $references {
  if {[catch {at_mean_arrival $clock} words] || [set at [lsearch -exact $words -reference_pin]] < 0} {
    fail "the mean-arrival rule gives no reference pin for $clock at $corner: $words"
  }
  set picked [get_full_name [lindex $words $at+1]]
  dict for {pin delays} $pins {
    if {$pin eq $picked} {
      continue
    }
    set later [expr {1000.0 * ([clock_arrival $clock $pin] - [clock_arrival $clock $picked])}]
    puts [format "sdc check: %s at %s: %s refers to %s in %d port delays, where the mean-arrival rule picks %s,\
      and the clock reaches the file's pin %.1f ps %s than that one" $mode $corner $clock $pin $delays $picked \
      [expr {abs($later)}] [expr {$later < 0 ? "earlier" : "later"}]]
    incr wrong
  }
}
if {$wrong > 0} {
  fail "reference pins in $constraints differ from those picked at $corner"
}

# every endpoint constrained, every register clocked but the spare flops, no loop
# A spare flop's clock pin is held low by its island's tie cell, so it is the one unclocked
# register allowed, named and counted.
utl::teeStringBegin
check_setup -verbose
set log [string trim [utl::teeStringEnd]]
source $::env(FLOW_SETTINGS)
set kept {}
set spares 0
foreach line [split $log \n] {
  if {[regexp {^\s+(\S+)/CLK$} $line -> name] && [string match $spare_prefix* $name]
      && [string match $spare_prefix*_lo [get_full_name [get_nets -of_objects [get_pins $name/CLK]]]]} {
    incr spares
  } else {
    lappend kept $line
  }
}
set log [join $kept \n]
if {$spares > 0} {
  regsub -line "^Warning: There are $spares unclocked register/latch pins\\.\$" $log "" log
  set log [string trim $log]
}
if {$log ne ""} {
  foreach line [lrange [split $log \n] 0 19] {
    puts "sdc check: $line"
  }
  fail "check_setup on $constraints at $corner printed [llength [split $log \n]] lines"
}

proc worst_path {delay} {
  set worst ""
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    fail "no timed path for [expr {$delay eq "max" ? "setup" : "hold"}] in $mode at $corner"
  }
  return [format "%.3f ns at %s" [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
}

set referred "no reference pins"
if {[dict size $references] > 0} {
  set referred "reference pins of [join [lsort [dict keys $references]] {, }] as picked at $corner"
}
puts "sdc check: $mode at $corner: read without warnings, $referred, check_setup clean but for $spares spare flops with their clock pins tied low, setup WNS [worst_path max], hold WNS [worst_path min]"
