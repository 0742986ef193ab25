# the load of chn_valid set on a port of another name
set file $env(CASE_VIEWS)/swa_func_ss_100C_1v60.sdc
set channel [open $file]
set text [read $channel]
close $channel

set line "set_load -pin_load 0.0200 \[get_ports {chn_valid}\]"
if {[string first $line $text] < 0} {
  puts "no line '$line' in $file"
  exit 1
}
set text [string map [list $line [string map {chn_valid chn_valid_q} $line]] $text]

file delete $file
set channel [open $file w]
puts -nonewline $channel $text
close $channel
puts "$file: chn_valid_q in place of chn_valid in '$line'"
