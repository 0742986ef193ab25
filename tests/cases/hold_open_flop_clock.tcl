# Takes the clock off the first scan flop by name, spare flops aside, so the hold report must
# find a register without a clock.
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $::env(REPORT_DB)
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdfxtp_* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend flops [$inst getName]
  }
}
set flop [$block findInst [lindex [lsort $flops] 0]]
[$flop findITerm CLK] disconnect
puts "clock taken off [$flop getName]"
write_db $::env(CASE_OUTPUT)
