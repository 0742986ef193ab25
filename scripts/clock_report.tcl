proc fail {message} {
  puts "clock report: $message"
  exit 1
}

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set database $::env(REPORT_DB)
set result $::env(CLOCK_RESULT)
set parasitics [expr {[info exists ::env(CLOCK_PARASITICS)] ? $::env(CLOCK_PARASITICS) : "auto"}]

set trees [dict create func {clk_smp clk_ing clk_ring} shift {scan_clk}]
set memory_tree [dict create func clk_smp shift scan_clk]
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
if {![dict exists $trees $mode]} {
  fail "no mode $mode"
}
if {$corner ni $corners} {
  fail "no corner $corner, only $corners"
}
set sdc constraints/$mode.sdc
set corner_tag [lindex [split $corner _] 0]

# libraries of this corner alone
# Several corners in one session mix their arrivals, so each corner gets its own session.
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set cell_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set macro_libs [lsearch -all -inline $::env(MACRO_LIBS) *_$corner_tag.lib]
foreach file [list $database $sdc $cell_lib {*}$::env(MACRO_LEFS) {*}$macro_libs] {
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
read_db $database
set block [ord::get_db_block]

# every placed master needs a timing view, physical cells aside
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set unviewed {}
dict for {name master} $masters {
  if {[$master getType] ni {CORE_SPACER CORE_WELLTAP} && [get_lib_cells -quiet */$name] eq ""} {
    lappend unviewed $name
  }
}
if {[llength $unviewed] > 0} {
  fail "no $corner library for [join $unviewed {, }]"
}

# parasitics
source $::env(FLOW_SETTINGS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
if {$parasitics eq "auto"} {
  set parasitics placement
  foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} {
      set parasitics global_route
      break
    }
  }
}
switch -- $parasitics {
  placement { estimate_parasitics -placement }
  global_route { estimate_parasitics -global_routing }
  default {
    set spef [string map [list \{corner\} $corner \{tag\} $corner_tag] $parasitics]
    if {![file readable $spef]} {
      fail "cannot read $spef"
    }
    read_spef $spef
    set parasitics "SPEF $spef"
  }
}

# constraints of the mode, with the memories' derates of this corner
# Port budgets move no clock arrival, so the SDC is read as before the tree, without reference pins.
set ::env(SIGNOFF_CORNER) $corner
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "clock report: $mode at $corner, parasitics from $parasitics"

# every register and memory clock pin must see a clock, but those of spare flops, which their
# island's tie cell holds low
set unclocked {}
set spare_flops 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin clocks] ne ""} {
    continue
  }
  if {[string match $spare_prefix* [get_full_name $pin]] &&
      [string match $spare_prefix*_lo [get_full_name [get_nets -of_objects $pin]]]} {
    incr spare_flops
  } else {
    lappend unclocked [get_full_name $pin]
  }
}
puts "clock report: $spare_flops spare flops with their clock pins tied low"
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] register clock pins get no clock: [join [lrange $unclocked 0 9] {, }]"
}

set memory_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memory_masters [[$inst getMaster] getName]
  }
}
set memory_pins {}
foreach cell [all_registers -cells] {
  if {[get_property $cell ref_name] in $memory_masters} {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        lappend memory_pins [get_full_name $pin]
      }
    }
  }
}
if {[llength $memory_pins] == 0} {
  fail "the database holds no memory clock pins"
}

# channelizer output registers
set output_flops {}
if {$mode eq "func"} {
  foreach pin [get_fanin -to [get_ports -filter "direction == output" chn_*] -startpoints_only] {
    if {[string match u_output.* [get_full_name $pin]] && [get_property $pin is_register_clock]} {
      dict set output_flops [get_full_name $pin] 1
    }
  }
  if {[dict size $output_flops] == 0} {
    fail "no u_output register drives chn_*"
  }
}

# in shift, the functional tree that each sink hangs from, found by walking down from its clock mux
set sink_tree [dict create]
if {$mode eq "shift"} {
  set sink_names [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set sink_names [get_full_name $pin] 1
  }
  foreach {tree mux} $clock_muxes {
    set outputs [get_pins -quiet -of_objects [get_cells -quiet $mux] -filter "direction == output"]
    if {[llength $outputs] != 1} {
      fail "no clock mux $mux with one output"
    }
    set label [string map {clk_ {}} $tree]_tree
    set pending [list $outputs]
    set seen [dict create]
    while {[llength $pending] > 0} {
      set pending [lassign $pending driver]
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"] {
        set name [get_full_name $load]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        set cell_outputs [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"]
        set passes [expr {[llength $cell_outputs] > 0 && 1 in [lmap out $cell_outputs {sta::is_clock $out}]}]
        if {[dict exists $sink_names $name] && !$passes} {
          if {[dict exists $sink_tree $name]} {
            fail "$name hangs from both the [dict get $sink_tree $name] and the $label"
          }
          dict set sink_tree $name $label
        } elseif {$passes} {
          lappend pending {*}$cell_outputs
        }
      }
    }
  }
}

# arrival at each sink, midway between early and late as sign-off counts clock arrival
proc summary {arrivals} {
  set sorted [lsort -real $arrivals]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
  list [llength $sorted] [format %.3f $low] [format %.3f $mean] [format %.3f $high] [format %.3f [expr {$high - $low}]]
}

set rows {}
foreach tree [dict get $trees $mode] {
  if {[get_clocks -quiet $tree] eq ""} {
    fail "$sdc creates no clock $tree"
  }
  set groups [dict create flops {} memories {} all {} chn_output {}]
  foreach pin [all_registers -clock $tree -clock_pins] {
    set name [get_full_name $pin]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      fail "no rising arrival of $tree at $name"
    }
    set arrival [expr {($early + $late) / 2.0}]
    set group [expr {$name in $memory_pins ? "memories" : "flops"}]
    dict lappend groups $group $arrival
    dict lappend groups all $arrival
    if {[dict exists $output_flops $name]} {
      dict lappend groups chn_output $arrival
    }
    if {$mode eq "shift"} {
      if {![dict exists $sink_tree $name]} {
        fail "$name hangs from none of the clock muxes"
      }
      dict lappend groups [dict get $sink_tree $name] $arrival
    }
  }
  if {[llength [dict get $groups flops]] == 0} {
    fail "$tree has no register sinks"
  }
  if {$tree eq [dict get $memory_tree $mode] && [llength [dict get $groups memories]] != [llength $memory_pins]} {
    fail "$tree reaches [llength [dict get $groups memories]] of the [llength $memory_pins] memory clock pins"
  }
  if {$tree eq "clk_smp" && [llength [dict get $groups chn_output]] != [dict size $output_flops]} {
    fail "clk_smp reaches [llength [dict get $groups chn_output]] of the [dict size $output_flops] channelizer output registers"
  }
  dict for {group arrivals} $groups {
    if {[llength $arrivals] > 0} {
      lappend rows [list $mode $corner $tree $group {*}[summary $arrivals]]
    }
  }
}

file mkdir [file dirname $result]
set out [open $result w]
puts $out [join {mode corner clock sinks count min_ns mean_ns max_ns skew_ns} \t]
foreach row $rows {
  puts $out [join $row \t]
  puts [format "%-6s %-13s %-9s %-11s %5d %7s %7s %7s %7s" {*}$row]
}
close $out
