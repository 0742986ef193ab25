proc fail {message} {
  puts "output hold: $message"
  exit 1
}

set corner $::env(HOLD_CORNER)
set layout $::env(HOLD_LAYOUT)
set spef $::env(HOLD_SPEF)
set sdc $::env(HOLD_SDC)
set ports $::env(HOLD_PORTS)
set corner_tag [lindex [split $corner _] 0]

# libraries of this corner alone
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set cell_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set macro_libs [lsearch -all -inline $::env(MACRO_LIBS) *_$corner_tag.lib]
if {[llength $macro_libs] == 0} {
  fail "no $corner_tag library of the memories"
}
foreach file [list $layout $sdc $spef $cell_lib {*}$::env(MACRO_LEFS) {*}$macro_libs] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_liberty $cell_lib
foreach lib $macro_libs {
  read_liberty $lib
}
read_def $layout

# parasitics and constraints in the sign-off's order, the SPEF again after them
read_spef $spef
set roles {ss slow tt typical ff fast}
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE [dict get $roles $corner_tag] SIGNOFF_MODE shift] {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
source $sdc
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
read_spef $spef

# the reference register of the tester's budgets, and its early and late clock arrival
if {![info exists tester] || [set at [lsearch -exact $tester -reference_pin]] < 0} {
  fail "$sdc gives the tester's budgets no reference pin"
}
set reference [lindex $tester [expr {$at + 1}]]
proc clock_arrival {pin side} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp { scan_clk \^ \(clock prop\)} [$path tag]]} {
      set time [sta::time_sta_ui [$path arrival]]
      set found [expr {$found eq "" ? $time : ($side eq "min" ? min($found, $time) : max($found, $time))}]
    }
  }
  $paths finish
  return $found
}
sta::worst_slack_cmd min
sta::worst_slack_cmd max
set early [clock_arrival $reference min]
set late [clock_arrival $reference max]
if {$early eq "" || $late eq ""} {
  fail "no rising scan_clk arrival at [get_full_name $reference]"
}
set half [expr {($late - $early) / 2.0}]

# each output's hold slack against the early arrival, as the sign-off checks it, and against the mean
set rows {}
foreach port [get_ports -quiet -filter "direction == output" $ports] {
  set path [find_timing_paths -to $port -path_delay min -group_path_count 1]
  if {[llength $path] != 1} {
    fail "no hold path to [get_full_name $port]"
  }
  set slack [get_property $path slack]
  lappend rows [list [get_full_name $port] $slack [expr {$slack - $half}]]
}
if {[llength $rows] == 0} {
  fail "no port matches $ports"
}
set rows [lsort -real -index 2 $rows]
puts [format "output hold: shift at %s, reference %s, early %.3f ns, late %.3f ns" $corner \
  [get_full_name $reference] $early $late]
puts "port                 early (ns)  mean (ns)"
foreach row [lrange $rows 0 4] {
  puts [format "%-20s %10.3f %10.3f" {*}$row]
}
puts [format "output hold: worst against the mean %s %.3f ns over %d ports" [lindex $rows 0 0] [lindex $rows 0 2] [llength $rows]]
