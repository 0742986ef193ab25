source [file dirname [info script]]/load.tcl
check_constraints
check_supplies

# global placement
# the soft blockages keep the channels between the memories free, so the placer's own room for
# routes stays mild, and a denser target keeps the spine's logic short.
set_placement_padding -masters $padded_cells -left 1 -right 1
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_clock_slack ss ff
report_design_area

write_db $results/$design.odb
write_def $results/$design.def
