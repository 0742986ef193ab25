source $::env(FLOW_SETTINGS)
source $::env(PNR_HOOKS)
source [file dirname [file normalize [info script]]]/report.tcl
set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
file mkdir $results

# libraries and corners, as the flow's stages load them
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
define_corners ss tt ff
foreach corner {ss tt ff} corner_lib {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} {
  set corner_libs($corner) [concat $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner_lib.lib \
    [lsearch -all -inline $::env(MACRO_LIBS) *_$corner.lib]]
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}

# the ECO's layout
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer

# timing on the extracted wires in both modes
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) func
add_mode shift $::env(SHIFT_SDC_FILE)
check_constraints
read_extracted $results
foreach {setup_scene hold_scene} {ss ff tt ss ff tt} {
  report_clock_slack $setup_scene $hold_scene
}
set_mode shift
foreach {setup_scene hold_scene} {shift_ss shift_ff shift_tt shift_ss shift_ff shift_tt} {
  report_clock_slack $setup_scene $hold_scene
}
set_mode func
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $results/$design.odb
