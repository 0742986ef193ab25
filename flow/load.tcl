set flow_dir [file dirname [file normalize [info script]]]
source $::env(FLOW_SETTINGS)
source $::env(PNR_HOOKS)
source $flow_dir/report.tcl
set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
file mkdir $results

# libraries
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# corners
define_corners ss tt ff
foreach corner {ss tt ff} corner_lib {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} {
  set corner_libs($corner) [concat $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner_lib.lib \
    [lsearch -all -inline $::env(MACRO_LIBS) *_$corner.lib]]
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}

# cells of other supplies and probes
set_dont_use {sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*}

# design
if {[file extension $::env(STAGE_INPUT)] eq ".odb"} {
  read_db $::env(STAGE_INPUT)
} else {
  read_verilog $::env(STAGE_INPUT)
  link_design $design
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# padding for the npc.2 rule in every legalization
set_placement_padding -masters $padded_cells -left 1 -right 1

# timing, with the routing layers once there are tracks
if {[llength [$block getTrackGrids]] > 0} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
}
# estimates from the kit's extraction rules for the slow corner, which sign-off extracts with
use_extraction_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
read_constraints $::env(SDC_FILE) func
