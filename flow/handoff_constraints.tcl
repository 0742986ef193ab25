set flow_dir [file dirname [file normalize [info script]]]
source $::env(FLOW_SETTINGS)
source $flow_dir/report.tcl
set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set mode $::env(CONSTRAINTS_MODE)
set corner $::env(CONSTRAINTS_CORNER)
file mkdir $results

set corner_tags {ss_100C_1v60 ss tt_025C_1v80 tt ff_n40C_1v95 ff}
if {![dict exists $corner_tags $corner]} {
  utl::error FLW 92 "no corner $corner, only [dict keys $corner_tags]"
}
set tag [dict get $corner_tags $corner]

# libraries of this corner alone
# The port budgets refer to the register nearest the mean clock arrival over every corner
# loaded, and the sign-off times one corner a session, so each corner gets a file of its own.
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

# constraints of the mode with the memories' derates of this corner
# The port budgets take their reference pins from the arrivals on the built trees, so the
# constraints are read once the parasitics are in.
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) $mode
check_constraints

# constraints as timed, every value resolved
set file $results/${design}_${mode}_$corner.sdc
write_sdc -mode $mode -digits 4 $file

# Library cells are named without their library, because the top level reads its own views
# under other library names. The memories' derates can then repeat.
set channel [open $file]
set lines [split [read -nonewline $channel] \n]
close $channel
set kept {}
set derates {}
foreach line $lines {
  regsub {get_lib_cells \{[^/\}]+/} $line "get_lib_cells \{*/" line
  regsub {^(set_driving_cell) -library \S+} $line {\1} line
  if {[string match set_timing_derate* $line]} {
    if {[dict exists $derates $line]} {
      continue
    }
    dict set derates $line 1
  }
  lappend kept $line
}
set channel [open $file w]
puts $channel [join $kept \n]
close $channel
