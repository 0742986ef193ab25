proc fail {message} {
  puts "cell slack: $message"
  exit 1
}

set corner $::env(SLACK_CORNER)
set layout $::env(SLACK_LAYOUT)
set spef $::env(SLACK_PARASITICS)
set result $::env(SLACK_RESULT)
set sdc constraints/func.sdc
set corner_tag [lindex [split $corner _] 0]

# libraries of this corner alone
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set cell_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set macro_libs [lsearch -all -inline $::env(MACRO_LIBS) *_$corner_tag.lib]
foreach file [list $layout $sdc $spef $::env(FLOW_SETTINGS) $cell_lib {*}$::env(MACRO_LEFS) {*}$macro_libs] {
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

# parasitics and constraints in the sign-off's order
read_spef $spef
set roles {ss slow tt typical ff fast}
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE [dict get $roles $corner_tag] SIGNOFF_MODE func] {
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
# drivers with no load (spare memory outputs, tie cells) have no wire to annotate
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail "no annotation count in the report on $spef"
}
set bare {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string map {\\ {}} [string trim $line]]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    fail "the annotation report names $name, which the timer does not find"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend bare $name
  }
}
if {[llength $bare] > 0} {
  fail "$spef leaves [llength $bare] loaded drivers without parasitics: [join [lrange $bare 0 4] {, }]"
}
report_worst_slack -max

proc is_physical {master} {
  expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *__fill_* [$master getName]]
        || [string match *__decap_* [$master getName]]}
}

# worst setup slack through each cell, over all its pins
set slack {}
set timed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_physical $master] || [$master isBlock]} {
    continue
  }
  set worst ""
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set value [get_property $pin slack_max]
    if {[string is double -strict $value] && abs($value) < 1e6 && ($worst eq "" || $value < $worst)} {
      set worst $value
    }
  }
  dict set slack [$inst getName] $worst
  if {$worst ne ""} {
    incr timed
  }
}
if {$timed == 0} {
  fail "no cell has a timed pin"
}

# clock cells by level from their tree's mux, with the registers they reach
source $::env(FLOW_SETTINGS)
set level {}
set reach {}
proc walk {inst depth} {
  dict set ::level [$inst getName] $depth
  set registers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set next [$load getInst]
      set name [[$next getMaster] getName]
      if {[[$next getMaster] isBlock] || [[$next getMaster] isSequential] && ![string match *sdlclkp* $name]} {
        lappend registers [$next getName]
      } elseif {![dict exists $::level [$next getName]]} {
        lappend registers {*}[walk $next [expr {$depth + 1}]]
      }
    }
  }
  dict set ::reach [$inst getName] [lsort -unique $registers]
  return [dict get $::reach [$inst getName]]
}
dict for {tree mux} $clock_muxes {
  set inst [$block findInst $mux]
  if {$inst eq "NULL"} {
    fail "no clock mux $mux for $tree"
  }
  walk $inst 0
}

set out [open $result w]
puts $out "instance\tmaster\tslack_ns\tclock_level\tclock_registers\tclock_register_slack_ns"
dict for {name worst} $slack {
  set master [[[$block findInst $name] getMaster] getName]
  set depth ""
  set count ""
  set below ""
  if {[dict exists $level $name]} {
    set depth [dict get $level $name]
    set registers [dict get $reach $name]
    set count [llength $registers]
    foreach register $registers {
      if {[dict exists $slack $register]} {
        set value [dict get $slack $register]
        if {$value ne "" && ($below eq "" || $value < $below)} {
          set below $value
        }
      }
    }
  }
  puts $out [join [list $name $master $worst $depth $count $below] \t]
}
close $out
puts "cell slack: [dict size $slack] cells, $timed timed, [dict size $level] on the clock trees, written to $result"
