proc fail {message} {
  puts "hold report: $message"
  exit 1
}

set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
set database $::env(REPORT_DB)
set layout $::env(HOLD_LAYOUT)
set result $::env(HOLD_PATHS)
set records [expr {[info exists ::env(HOLD_BUFFERS)] ? [string trim $::env(HOLD_BUFFERS)] : ""}]
if {$records eq ""} {
  fail "no hold buffer records given"
}
set corner_tag [lindex [split $corner _] 0]
set parasitics [expr {[info exists ::env(HOLD_PARASITICS)] ? [string trim $::env(HOLD_PARASITICS)] : ""}]
if {$parasitics eq ""} {
  set parasitics [file dirname $database]/{tag}.spef
}
set spef [string map [list \{corner\} $corner \{tag\} $corner_tag] $parasitics]
set constraints [expr {[info exists ::env(HOLD_CONSTRAINTS)] ? $::env(HOLD_CONSTRAINTS) : "constraints"}]
set sdc $constraints/$mode.sdc

# libraries of this corner alone
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set cell_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set macro_libs [lsearch -all -inline $::env(MACRO_LIBS) *_$corner_tag.lib]
foreach file [list $layout $sdc $spef $::env(FLOW_SETTINGS) $cell_lib {*}$::env(MACRO_LEFS) {*}$macro_libs {*}$records] {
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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# standard-cell area
proc is_physical {master} {
  expr {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [string match *decap* [$master getName]] || [string match *__fill_* [$master getName]]}
}
proc area_um2 {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![is_physical [$inst getMaster]]} {
    set cell_area [expr {$cell_area + [area_um2 [$inst getMaster]]}]
  }
}

# hold buffers, from the repair stages' records
set buffers {}
foreach file $records {
  set in [open $file]
  if {[gets $in line] < 0 || $line ne "mode\tcorner\tinstance\tmaster\tarea_um2"} {
    fail "$file:1 cannot be read: not the header mode, corner, instance, master, area_um2"
  }
  set number 1
  while {[gets $in line] >= 0} {
    incr number
    set fields [split $line \t]
    lassign $fields record_mode record_corner instance master area
    if {[llength $fields] != 5 || $record_mode ni {func shift} || $record_corner eq ""
        || ![string is double -strict $area] || $area <= 0 || $instance eq ""} {
      fail "$file:$number cannot be read: $line"
    }
    if {[dict exists $buffers $instance]} {
      fail "$file:$number lists $instance again"
    }
    dict set buffers $instance "$file:$number"
  }
  close $in
}
dict for {instance line} $buffers {
  set cell [get_cells -quiet $instance]
  if {$cell eq ""} {
    fail "$line names $instance, which the timer does not find in $database"
  }
  dict set buffers $instance [[[sta::sta_to_db_inst $cell] getMaster] getName]
}

# parasitics and constraints in the sign-off's order
# The SPEF goes in ahead of the constraints, so that each port's reference pin is chosen on the
# extracted tree, and again after them, because the timer keeps the reduced nets of the first read.
# A SPEF of another layout still reads, so the nets on both sides of every hold buffer must be annotated.
read_spef $spef
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
  dict set unannotated [string map {\\ {}} [string trim $line]] 1
}
set bare {}
dict for {instance master} $buffers {
  set cell [get_cells $instance]
  set drivers [get_pins -of_objects $cell -filter "direction == output"]
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    lappend drivers {*}[get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  }
  foreach pin $drivers {
    if {[dict exists $unannotated [get_full_name $pin]]} {
      lappend bare $instance
      break
    }
  }
}
if {[llength $bare] > 0} {
  fail "$spef leaves the nets of [llength $bare] hold buffers without parasitics: [join [lrange $bare 0 4] {, }]"
}

set roles {ss slow tt typical ff fast}
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE [dict get $roles $corner_tag] SIGNOFF_MODE $mode] {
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
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

# domains
# In shift scan_clk drives every tree, so a register belongs to the tree of the clock mux behind it,
# named by that mux's functional clock.
source $::env(FLOW_SETTINGS)
set tree_roots {}
dict for {tree mux} $clock_muxes {
  dict set tree_roots $mux $tree
}
set memory_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend memory_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc is_memory {cell} {
  [[sta::sta_to_db_inst $cell] getMaster] isBlock
}

proc is_spare_flop {cell} {
  set clock [get_pins -quiet [get_full_name $cell]/CLK]
  if {![string match $::spare_prefix* [get_full_name $cell]] || $clock eq ""} {
    return 0
  }
  string match $::spare_prefix*_lo [get_full_name [get_nets -of_objects $clock]]
}

proc clock_input {cell} {
  set inputs {}
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $input clocks] ne ""} {
      lappend inputs $input
    }
  }
  if {[llength $inputs] != 1} {
    fail "[get_full_name $cell] has [llength $inputs] clocked inputs, not one"
  }
  return [lindex $inputs 0]
}

# Trees are kept by net, because listing the pins of a net is slow in the timer.
set trees {}
proc tree_of {pin} {
  set start [get_full_name $pin]
  set passed {}
  for {set step 0} {$step < 64} {incr step} {
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {[dict exists $::trees $name]} {
      set tree [dict get $::trees $name]
      break
    }
    lappend passed $name
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      break
    }
    set cell [get_cells -of_objects [lindex $drivers 0]]
    if {[dict exists $::tree_roots [get_full_name $cell]]} {
      set tree [dict get $::tree_roots [get_full_name $cell]]
      break
    }
    set pin [clock_input $cell]
  }
  if {[info exists tree]} {
    foreach name $passed {
      dict set ::trees $name $tree
    }
    return $tree
  }
  fail "the clock of $start reaches no tree root"
}

proc domain {pin clock side} {
  if {[get_property $pin is_port]} {
    return port:[get_name $clock]
  }
  set cell [get_cells -of_objects $pin]
  if {[is_memory $cell]} {
    return memories
  }
  if {$::mode eq "func"} {
    return [get_name $clock]
  }
  tree_of [expr {$side eq "launch" ? $pin : [clock_input $cell]}]
}

proc center {pin} {
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# whether the line between two points passes over a box, clipped as by Liang and Barsky
proc crosses {from to box} {
  lassign $from x0 y0
  lassign $to x1 y1
  lassign $box low_x low_y high_x high_y
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set enter 0.0
  set leave 1.0
  foreach {p q} [list [expr {-$dx}] [expr {$x0 - $low_x}] $dx [expr {$high_x - $x0}] \
                      [expr {-$dy}] [expr {$y0 - $low_y}] $dy [expr {$high_y - $y0}]] {
    if {$p == 0} {
      if {$q < 0} {
        return 0
      }
      continue
    }
    set t [expr {double($q) / $p}]
    if {$p < 0} {
      set enter [expr {max($enter, $t)}]
    } else {
      set leave [expr {min($leave, $t)}]
    }
    if {$enter > $leave} {
      return 0
    }
  }
  return 1
}

# The timer frees found paths once it updates clocks, which the domains below ask for, so each path
# is read into a record first.
proc records_of {paths} {
  lmap path $paths {
    list [get_property $path startpoint] [get_property $path endpoint] [get_property $path startpoint_clock] \
      [get_property $path endpoint_clock] [get_property $path slack]
  }
}

# rows of a path, its pair and in shift a scan link row where the link joins two trees or passes a memory,
# and a gate enable row where a clock gate's enable is timed from another tree
proc rows_of {record} {
  lassign $record start end start_clock end_clock
  set launch [domain $start $start_clock launch]
  set capture [domain $end $end_clock capture]
  set rows [list [list $launch $capture]]
  if {$::mode eq "shift" && ![get_property $end is_port] && $launch ne $capture
      && [lindex [split [get_full_name $end] /] end] eq "GATE"
      && [string match $::clock_gate_cells [get_property [get_cells -of_objects $end] ref_name]]} {
    lappend rows {{gate enables} {across trees}}
  }
  if {$::mode ne "shift" || [get_property $start is_port] || [get_property $end is_port]
      || [lindex [split [get_full_name $end] /] end] ne "SCD" || "memories" in [list $launch $capture]} {
    return $rows
  }
  if {$launch ne $capture} {
    lappend rows {{scan links} {across trees}}
  }
  set from [center $start]
  set to [center $end]
  foreach box $::memory_boxes {
    if {[crosses $from $to $box]} {
      lappend rows {{scan links} {across memories}}
      break
    }
  }
  return $rows
}

proc note_worst {row slack} {
  if {![dict exists $::worst $row] || $slack < [dict get $::worst $row]} {
    dict set ::worst $row $slack
  }
}

# every hold endpoint at its worst path
set sweep [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1]
if {[llength $sweep] == 0} {
  fail "$mode at $corner gives no hold paths"
}
set worst {}
set counts {}
set captures {}
if {$mode eq "shift"} {
  dict set counts {{scan links} {across trees}} 0
  dict set counts {{scan links} {across memories}} 0
  dict set counts {{gate enables} {across trees}} 0
}
foreach record [records_of $sweep] {
  set rows [rows_of $record]
  foreach row $rows {
    note_worst $row [lindex $record 4]
    dict incr counts $row
  }
  dict lappend captures [lindex $rows 0 1] [lindex $record 1]
}

# worst slack of each pair over every path, as an endpoint's worst path can lie in another pair
# Spare flops, whose clock pins their island's tie cell holds low, launch nothing.
set launches {}
set spare_flops 0
foreach cell [all_registers -cells] {
  if {[is_spare_flop $cell]} {
    incr spare_flops
    continue
  }
  if {[is_memory $cell]} {
    dict lappend launches memories $cell
  } elseif {$mode eq "func"} {
    foreach clock [get_property [clock_input $cell] clocks] {
      dict lappend launches [get_name $clock] $cell
    }
  } else {
    dict lappend launches [tree_of [clock_input $cell]] $cell
  }
}
foreach port [all_inputs] {
  foreach path [find_timing_paths -from $port -path_delay min -group_path_count 1] {
    dict lappend launches port:[get_name [get_property $path startpoint_clock]] $port
  }
}
dict for {launch starts} $launches {
  dict for {capture ends} $captures {
    foreach path [find_timing_paths -from $starts -to $ends -path_delay min -group_path_count 1] {
      note_worst [list $launch $capture] [get_property $path slack]
    }
  }
}

# hold paths through each hold buffer, the worst to each endpoint, with the delay of every hold
# buffer on them from its input pin to its output pin
set out [open $result.part w]
puts $out [join [list session $mode $corner] \t]
puts $out [join [list cells [format %.3f $cell_area]] \t]
set seen {}
dict for {instance master} $buffers {
  set output [get_pins -of_objects [get_cells $instance] -filter "direction == output"]
  set found 0
  set paths [find_timing_paths -through $output -path_delay min -group_path_count 10000000 -endpoint_path_count 1]
  set walks [lmap path $paths {
    lmap point [get_property $path points] {list [get_property $point pin] [get_property $point arrival]}
  }]
  foreach record [records_of $paths] walk $walks {
    incr found
    set pins [lmap point $walk {get_full_name [lindex $point 0]}]
    if {[dict exists $seen $pins]} {
      continue
    }
    set id [dict size $seen]
    dict set seen $pins $id
    set delays {}
    set previous ""
    foreach point $walk {
      lassign $point pin arrival
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {$previous ne "" && [dict exists $buffers $cell] && [get_property $pin direction] eq "output"} {
        dict set delays $cell [expr {$arrival - $previous}]
      }
      set previous $arrival
    }
    set slack [lindex $record 4]
    foreach row [rows_of $record] {
      note_worst $row $slack
      dict for {cell delay} $delays {
        puts $out [join [list path $id {*}$row [get_full_name [lindex $record 1]] [format %.4f $slack] \
          $cell [format %.4f $delay]] \t]
      }
    }
  }
  set inst [sta::sta_to_db_inst [get_cells $instance]]
  puts $out [join [list buffer $instance $master [format %.3f [area_um2 [$inst getMaster]]] $found] \t]
}
dict for {row count} $counts {
  if {[dict exists $worst $row]} {
    set slack [format %.4f [dict get $worst $row]]
  } else {
    set slack -
  }
  puts $out [join [list row {*}$row $count $slack] \t]
}
dict for {row slack} $worst {
  if {![dict exists $counts $row]} {
    puts $out [join [list row {*}$row 0 [format %.4f $slack]] \t]
  }
}
close $out
file rename -force $result.part $result
puts "hold report: $mode at $corner, parasitics from $spef, [llength $sweep] hold endpoints, [dict size $seen] paths through hold buffers, $spare_flops spare flops with their clock pins tied low"
