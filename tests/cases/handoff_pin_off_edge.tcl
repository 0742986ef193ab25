# chn_beam[0] moved 2 um in from the east edge
set file $env(CASE_VIEWS)/swa.lef
set channel [open $file]
set text [read $channel]
close $channel

set start [string first "PIN chn_beam\[0\]\n" $text]
set end [string first "END chn_beam\[0\]\n" $text $start]
if {$start < 0 || $end < 0} {
  puts "no pin chn_beam\[0\] in $file"
  exit 1
}
set pin [string range $text $start $end]
if {![regexp {RECT\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s*;} $pin rect x0 y0 x1 y1]} {
  puts "chn_beam\[0\] has no rectangle"
  exit 1
}
set moved [format "RECT  %.3f %s %.3f %s ;" [expr {$x0 - 2.0}] $y0 [expr {$x1 - 2.0}] $y1]
set pin [string map [list $rect $moved] $pin]

file delete $file
set channel [open $file w]
puts -nonewline $channel [string replace $text $start $end $pin]
close $channel
puts "chn_beam\[0\]: $rect became $moved"
