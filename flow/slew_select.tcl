# Signal input pins whose slew at the slow corner comes near the limit, by OpenROAD's timer on the
# open extractor's parasitics of the ECO stage's layout. The slew stage mends those over its guard,
# because the place-and-route tool's timer read under 0.425 ns on a pin where this timer and the
# sign-off's read 0.524 ns (a buf_2 driving 66 fF).
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [lsearch -all -inline $::env(MACRO_LIBS) *_ss.lib] {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
set ::clock_tree_built 1
foreach {name value} {SIGNOFF_CORNER ss_100C_1v60 SIGNOFF_ROLE slow SIGNOFF_MODE func} {
  set ::$name $value
  set ::env($name) $value
}
source $::env(SDC_FILE)
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
read_spef $::env(SPEF_FILE)

set limit [sta::max_slew_check_limit]
if {$limit eq "" || $limit <= 0} {
  error "no slew limit in $::env(SDC_FILE)"
}
set threshold [expr {$::env(SLEW_SHARE) * $limit}]
set out [open $::env(PINS_FILE).new w]
puts $out "# signal input pins over [format %.3f $threshold] ns at ss_100C_1v60 (limit $limit ns), written by flow/slew_select.tcl"
set pins 0
set listed 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    incr pins
    set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
    if {$slew eq ""} {
      error "no slew on [$inst getName]/[[$iterm getMTerm] getName]"
    }
    if {$slew > $threshold} {
      puts $out "[$inst getName]\t[[$iterm getMTerm] getName]\t$slew"
      incr listed
    }
  }
}
close $out
if {$pins == 0} {
  error "no signal input pin in $::env(DEF_FILE)"
}
file rename -force $::env(PINS_FILE).new $::env(PINS_FILE)
puts "$listed of $pins signal input pins over [format %.3f $threshold] ns"
