proc fail {message} {
  puts "slew report: $message"
  exit 1
}

set database $::env(REPORT_DB)
set parasitics $::env(SLEW_PARASITICS)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set cell_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set macro_libs [lsearch -all -inline $::env(MACRO_LIBS) *_ss.lib]
foreach file [list $database $parasitics constraints/func.sdc $cell_lib {*}$::env(MACRO_LEFS) {*}$macro_libs] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
if {[llength $macro_libs] == 0} {
  fail "no slow library for the memories"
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
source flow/report.tcl

# every routed signal net needs its parasitics, or slews would read as those of bare pins
read_spef $parasitics
set routed 0
foreach net [[ord::get_db_block] getNets] {
  incr routed [expr {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"}]
}
set nets [exec grep -c {^\*D_NET} $parasitics]
if {$nets < $routed} {
  fail "$parasitics holds $nets nets, the layout $routed routed signal nets"
}
read_sdc constraints/func.sdc

report_slew_bands [sta::max_slew_check_limit]
puts "slew report: done"
