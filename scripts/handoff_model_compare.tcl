proc fail {message} {
  puts "model check: FAIL $message"
  exit 1
}

if {$argc < 2} {
  fail "usage: handoff_model_compare.tcl WORK_DIR CORNER..."
}
set work [lindex $argv 0]
set corners [lrange $argv 1 end]

# The model lumps the wire behind each port into the pin capacitance, where flat timing drives
# its resistance, and it interpolates its tables between characterized slews. The routed layout
# showed up to 7.6 ps at ss, so 10 ps leaves some room for another layout and is still a fifth
# of the 50 ps hold uncertainty that the top level adds.
set tolerance 0.010

proc read_timing {file} {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  set channel [open $file]
  set rows {}
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {$number == 1} {
      if {$line ne "group\tport\tcheck\tclocks\tslack"} {
        fail "$file:1 is not the header group, port, check, clocks, slack"
      }
      continue
    }
    set fields [split $line \t]
    lassign $fields group port check clocks slack
    if {[llength $fields] != 5 || $check ni {setup hold} || $port eq ""
        || !($slack eq "-" || [string is double -strict $slack])} {
      fail "$file:$number cannot be read: $line"
    }
    if {[dict exists $rows "$port $check"]} {
      fail "$file:$number lists $port $check again"
    }
    dict set rows "$port $check" [list $group $clocks $slack]
  }
  close $channel
  if {[dict size $rows] == 0} {
    fail "$file lists no port"
  }
  return $rows
}

set faults {}
set compared 0
foreach corner $corners {
  set flat [read_timing $work/flat_$corner.tsv]
  set model [read_timing $work/model_$corner.tsv]
  if {[lsort [dict keys $flat]] ne [lsort [dict keys $model]]} {
    fail "the flat and model listings at $corner name different ports"
  }
  set worst {}
  dict for {key entry} $flat {
    lassign $key port check
    lassign $entry group clocks flat_slack
    lassign [dict get $model $key] - model_clocks model_slack
    if {$flat_slack eq "-" && $model_slack eq "-"} {
      dict lappend untimed $corner $key
      continue
    }
    if {$flat_slack eq "-" || $model_slack eq "-"} {
      lappend faults "$corner $port $check is timed in one view only (flat $flat_slack, model $model_slack)"
      continue
    }
    if {$clocks ne $model_clocks} {
      lappend faults "$corner $port $check runs $clocks flat and $model_clocks in the model"
      continue
    }
    set difference [expr {$model_slack - $flat_slack}]
    if {abs($difference) > $tolerance} {
      lappend faults [format "%s %s %s: model slack %.4f ns, flat %.4f ns, %+.1f ps" \
        $corner $port $check $model_slack $flat_slack [expr {$difference * 1000}]]
    }
    set group_key "$group $check"
    if {![dict exists $worst $group_key] || abs($difference) > abs([lindex [dict get $worst $group_key] 1])} {
      dict set worst $group_key [list $port $difference]
    }
    dict incr counts "$corner $group_key"
    incr compared
  }
  foreach group {channelizer ingress epoch ring} {
    foreach check {setup hold} {
      if {![dict exists $worst "$group $check"]} {
        fail "no $group port is timed for $check at $corner"
      }
      lassign [dict get $worst "$group $check"] port difference
      puts [format "model check: %-12s %-11s %-5s %3d ports, largest difference %+5.1f ps at %s" $corner $group $check \
        [dict get $counts "$corner $group $check"] [expr {$difference * 1000}] $port]
    }
  }
  if {[info exists untimed] && [dict exists $untimed $corner]} {
    puts "model check: $corner: untimed in both views: [join [dict get $untimed $corner] {, }]"
  }
}

if {$compared == 0} {
  fail "no port was compared"
}
if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 19] {
    puts "model check: $fault"
  }
  fail "[llength $faults] port checks differ by more than [expr {$tolerance * 1000}] ps or cannot be compared"
}
puts "model check: passed, $compared port checks within [expr {$tolerance * 1000}] ps (model slack minus flat slack)"
