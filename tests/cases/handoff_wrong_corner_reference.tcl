# the shift constraints of ss handed as those of ff
set source $env(CASE_VIEWS)/swa_shift_ss_100C_1v60.sdc
set file $env(CASE_VIEWS)/swa_shift_ff_n40C_1v95.sdc
if {![file readable $source] || ![file exists $file]} {
  puts "no shift constraints of ss and ff in $env(CASE_VIEWS)"
  exit 1
}
set channel [open $source]
set text [read $channel]
close $channel

file delete $file
set channel [open $file w]
puts -nonewline $channel $text
close $channel
puts "$file: the constraints of $source"
