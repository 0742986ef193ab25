source [file dirname [info script]]/handoff_session.tcl
set check_name "sdc check"

set design $::env(DESIGN_NAME)
set views $::env(HANDOFF_VIEWS)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set netlist $views/$design.v
set parasitics $views/${design}_$corner.spef
set constraints $views/${design}_$mode.sdc
need_files $netlist $parasitics $constraints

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

# every endpoint constrained, every register clocked, no loop
utl::teeStringBegin
check_setup -verbose
set log [string trim [utl::teeStringEnd]]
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

puts "sdc check: $mode at $corner: read without warnings, check_setup clean, setup WNS [worst_path max], hold WNS [worst_path min]"
