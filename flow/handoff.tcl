source [file dirname [info script]]/load.tcl

# abstract
# Every layer up to met5 is closed over the whole block, pins aside: the top level must not route
# across it below met5, and the gaps between the met5 straps hold only three tracks each.
write_abstract_lef -bloat_occupied_layers $results/$design.lef

