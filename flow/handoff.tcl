source [file dirname [info script]]/load.tcl

# abstract
# Every layer up to met5 is closed over the whole block, pins aside: the top level must not route
# across it below met5, and the gaps between the met5 straps hold only three tracks each.
write_abstract_lef -bloat_occupied_layers $results/$design.lef

# scenes of the shift mode ahead of the parasitics
set_mode shift
foreach corner {ss tt ff} {
  define_scene shift_$corner -mode shift -liberty $corner_libs($corner)
}
set_mode func

# parasitics of the stage, each corner into the scenes of both modes
set parasitics [file dirname $::env(STAGE_INPUT)]
foreach scene [get_scenes] {
  set name [get_name $scene]
  read_spef -corner $name $parasitics/[lindex [split $name _] end].spef
}

# The port budgets take their reference pins from the arrivals on the built trees, so the
# constraints are read once the parasitics are in.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) func
read_constraints $::env(SHIFT_SDC_FILE) shift
check_constraints
set_mode shift
check_constraints
set_mode func

# Library cells are named without their library, because the top level reads its own views,
# one corner or several, under other library names. The memories' derates then repeat.
proc write_mode_constraints {mode file} {
  write_sdc -mode $mode -digits 4 $file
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
}

write_mode_constraints func $results/${design}_func.sdc
write_mode_constraints shift $results/${design}_shift.sdc
