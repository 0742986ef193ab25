# targets: mode clock sinks measure limit_ns
set targets {
  {func clk_smp all insertion 3.5}
  {func clk_smp chn_output insertion 3.05}
  {func clk_smp all skew 0.6}
  {func clk_ing all insertion 3.0}
  {func clk_ing all skew 0.6}
  {func clk_ring all insertion 3.0}
  {func clk_ring all skew 0.6}
}
set modes {func shift}
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}

lassign $argv results settings
if {$settings ne ""} {
  source $settings
}

# one result file a mode and corner
set rows {}
set missing {}
set unreadable {}
foreach mode $modes {
  foreach corner $corners {
    set file $results/${mode}_$corner.tsv
    if {![file readable $file]} {
      lappend missing "$mode at $corner"
      continue
    }
    set in [open $file]
    if {[gets $in] ne "mode\tcorner\tclock\tsinks\tcount\tmin_ns\tmean_ns\tmax_ns\tskew_ns"} {
      lappend unreadable "$file has no header"
    }
    while {[gets $in line] >= 0} {
      set fields [split $line \t]
      if {[llength $fields] != 9 || [lindex $fields 0] ne $mode || [lindex $fields 1] ne $corner
          || ![string is integer -strict [lindex $fields 4]]
          || [lsearch -not -regexp [lrange $fields 5 end] {^-?[0-9]+\.[0-9]+$}] >= 0} {
        lappend unreadable "$file: $line"
        continue
      }
      dict set rows [lrange $fields 0 3] [lrange $fields 4 end]
    }
    close $in
  }
}

# table
puts [format "%-6s %-9s %-11s %-13s %6s %7s %7s %7s %7s" mode clock sinks corner count min mean max skew]
foreach mode $modes {
  foreach clock {clk_smp clk_ing clk_ring scan_clk} {
    foreach sinks {flops memories all chn_output smp_tree ing_tree ring_tree} {
      foreach corner $corners {
        set key [list $mode $corner $clock $sinks]
        if {[dict exists $rows $key]} {
          puts [format "%-6s %-9s %-11s %-13s %6d %7s %7s %7s %7s" $mode $clock $sinks $corner {*}[dict get $rows $key]]
        }
      }
    }
  }
}
puts "latency from the clock port to the pin in ns, rising edge, midway between the early and late arrival"
puts ""

# verdicts
set failed 0
foreach target $targets {
  lassign $target mode clock sinks measure limit
  if {$measure ni {insertion skew} || ![string is double -strict $limit]} {
    puts "FAIL target $target is neither insertion nor skew with a limit in ns"
    set failed 1
    continue
  }
  foreach corner $corners {
    set key [list $mode $corner $clock $sinks]
    if {![dict exists $rows $key]} {
      if {"$mode at $corner" ni $missing} {
        puts "FAIL $clock $measure at $sinks, $mode $corner: not measured"
        set failed 1
      }
      continue
    }
    lassign [dict get $rows $key] count low mean high skew
    set value [expr {$measure eq "skew" ? $skew : $high}]
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      set failed 1
    }
    puts [format "%s %s %s at %s, %s %s: %.3f ns, target <= %.3f ns" $verdict $clock $measure $sinks $mode $corner $value $limit]
  }
}
set judged [lsort -unique [lmap target $targets {lindex $target 1}]]
foreach clock [lsort -unique [lmap key [dict keys $rows] {lindex $key 2}]] {
  if {$clock ni $judged} {
    puts "NOTE $clock has no target, so it is reported only"
  }
}
foreach item $missing {
  puts "FAIL no result for $item"
  set failed 1
}
foreach item $unreadable {
  puts "FAIL unreadable result $item"
  set failed 1
}
exit $failed
