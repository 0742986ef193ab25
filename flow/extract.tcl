set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set routed 0
foreach net [[ord::get_db_block] getNets] {
  incr routed [expr {[$net getWire] ne "NULL"}]
}
if {$routed == 0} {
  error "$::env(DEF_FILE) holds no routed net"
}

# slow corner, largest values of the kit's rules
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef $::env(SPEF_FILE)
