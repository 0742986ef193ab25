# clock-to-output rise of chn_sample[0] made 20 ps longer at ss
set file $env(CASE_VIEWS)/swa_ss_100C_1v60.lib
set channel [open $file]
set text [read $channel]
close $channel

set start [string first "pin(\"chn_sample\[0\]\")" $text]
set end [string first "pin(" $text [expr {$start + 1}]]
if {$start < 0} {
  puts "no pin chn_sample\[0\] in $file"
  exit 1
}
if {$end < 0} {
  set end [string length $text]
}
set pin [string range $text $start [expr {$end - 1}]]
set tables [regexp -all -inline {cell_rise\([^)]*\)\s*\{\s*values\([^;]*\);} $pin]
if {[llength $tables] == 0} {
  puts "chn_sample\[0\] has no cell_rise table"
  exit 1
}
foreach table $tables {
  regexp -indices {values\(} $table values_start
  set head [string range $table 0 [lindex $values_start 1]]
  set body [string range $table [expr {[lindex $values_start 1] + 1}] end]
  set later ""
  foreach token [regexp -all -inline {[0-9.]+|[^0-9.]+} $body] {
    if {[string is double -strict $token]} {
      set token [format %.5f [expr {$token + 0.020}]]
    }
    append later $token
  }
  set pin [string map [list $table $head$later] $pin]
}

file delete $file
set channel [open $file w]
puts -nonewline $channel [string replace $text $start [expr {$end - 1}] $pin]
close $channel
puts "chn_sample\[0\]: [llength $tables] cell_rise tables 20 ps longer in $file"
