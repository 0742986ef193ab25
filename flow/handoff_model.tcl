set flow_dir [file dirname [file normalize [info script]]]
source $::env(FLOW_SETTINGS)
source $flow_dir/report.tcl
set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set corner $::env(MODEL_CORNER)
file mkdir $results

set corner_tags {ss_100C_1v60 ss tt_025C_1v80 tt ff_n40C_1v95 ff}
if {![dict exists $corner_tags $corner]} {
  utl::error FLW 90 "no corner $corner, only [dict keys $corner_tags]"
}
set tag [dict get $corner_tags $corner]

# A driving cell on a clock port goes into every arc of the model, and the top level
# has its own drivers, so the constraints must come without set_driving_cell.
set channel [open $::env(SDC_FILE)]
set text [read $channel]
close $channel
if {[regexp -line {^\s*set_driving_cell} $text]} {
  utl::error FLW 91 "$::env(SDC_FILE) sets driving cells, which the model would count into its arcs"
}

# libraries of this corner alone
# With several corners loaded, the fast model took the slow corner's clock-to-output.
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib [lsearch -all -inline $::env(MACRO_LIBS) *_$tag.lib] {
  read_liberty $lib
}

# design and its extracted parasitics
read_db $::env(STAGE_INPUT)
read_spef [file dirname $::env(STAGE_INPUT)]/$tag.spef

# functional constraints with the memories' derates of this corner
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) func
check_constraints

write_timing_model -library_name ${design}_$corner -cell_name $design $results/${design}_$corner.lib
