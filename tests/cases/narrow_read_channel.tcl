source flow/settings.tcl
# the pairs' read channels shrink below the least channel, on an outline left free
set read_channel 10.0
set die_size ""
