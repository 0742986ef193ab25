set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# A report without nets would pass every net, so a layout without routes stops here.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  incr routed [expr {[$net getWire] ne "NULL"}]
}
if {$routed == 0} {
  error "$::env(DEF_FILE) holds no routed net"
}
check_antennas -report_file $::env(ANTENNA_REPORT)

# net and gate pin of each violation
set report [open $::env(ANTENNA_REPORT)]
set out [open $::env(ANTENNA_PINS) w]
set listed {}
set pin ""
while {[gets $report line] >= 0} {
  if {[regexp {^Net: (\S+)} $line -> net]} {
    set pin ""
  } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
  } elseif {[string match *VIOLATED* $line]} {
    if {$pin eq ""} {
      error "violation without a pin in $::env(ANTENNA_REPORT): $line"
    }
    dict set listed "$net\t$pin" 1
  }
}
set count [dict size $listed]
foreach entry [dict keys $listed] {
  puts $out $entry
}
close $report
close $out
puts "antenna check: $count gate pins over the ratio"
