set limit_pct 8.0
set target_ns 0.0
set modes {func shift}
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set checked_corner tt_025C_1v80

lassign $argv results listing settings
if {$settings ne ""} {
  source $settings
}

proc stop {message} {
  puts "hold report: $message"
  exit 1
}

# one result file a mode and corner
set cell_area ""
set buffers {}
set timed {}
set rows {}
set paths {}
set missing {}
foreach corner $corners {
  foreach mode $modes {
    set file $results/${mode}_$corner.tsv
    if {![file readable $file]} {
      lappend missing "$mode at $corner"
      continue
    }
    set in [open $file]
    set number 0
    while {[gets $in line] >= 0} {
      incr number
      set fields [split $line \t]
      set record [lindex $fields 0]
      set readable 0
      if {$number == 1} {
        set readable [expr {$fields eq [list session $mode $corner]}]
      } elseif {$record eq "cells" && [llength $fields] == 2} {
        set readable [string is double -strict [lindex $fields 1]]
        set cell_area [lindex $fields 1]
      } elseif {$record eq "buffer" && [llength $fields] == 5} {
        lassign $fields - instance master area found
        set readable [expr {[string is double -strict $area] && [string is integer -strict $found]}]
        dict set buffers $instance [list $master $area]
        if {$readable && $found > 0} {
          dict set timed $corner $instance 1
        }
      } elseif {$record eq "row" && [llength $fields] == 5} {
        lassign $fields - launch capture count slack
        set readable [expr {[string is integer -strict $count] && ($slack eq "-" || [string is double -strict $slack])}]
        dict set rows $corner [list $mode $launch $capture] [list $count $slack]
      } elseif {$record eq "path" && [llength $fields] == 8} {
        lassign $fields - id launch capture endpoint slack instance delay
        set readable [expr {[string is integer -strict $id] && [string is double -strict $slack]
                            && [string is double -strict $delay]}]
        set key [list $corner $mode $id $launch $capture]
        dict set paths $key endpoint $endpoint
        dict set paths $key slack $slack
        dict set paths $key delays $instance $delay
      }
      if {!$readable} {
        stop "$file:$number cannot be read: $line"
      }
    }
    close $in
    if {$number == 0} {
      lappend missing "$mode at $corner"
    }
  }
}
if {[llength $missing] > 0} {
  stop "no result for [join $missing {, }]"
}
foreach corner $corners {
  set untimed [lmap instance [dict keys $buffers] {expr {[dict exists $timed $corner $instance] ? [continue] : $instance}}]
  if {[llength $untimed] > 0} {
    stop "no hold path at $corner passes [llength $untimed] hold buffers: [join [lrange $untimed 0 4] {, }]"
  }
}

# buffers each path needs, largest delay first
dict for {key path} $paths {
  lassign $key corner mode id launch capture
  set without [expr {[dict get $path slack] - [tcl::mathop::+ 0.0 {*}[dict values [dict get $path delays]]]}]
  set covered 0.0
  set needed {}
  foreach {instance delay} [lsort -real -decreasing -stride 2 -index 1 [lsort -stride 2 [dict get $path delays]]] {
    if {$without + $covered >= $target_ns} {
      break
    }
    dict set needed $instance 1
    set covered [expr {$covered + $delay}]
  }
  dict set paths $key without $without
  dict set paths $key needed $needed
}

proc area_of {instances} {
  set area 0.0
  foreach instance $instances {
    set area [expr {$area + [lindex [dict get $::buffers $instance] 1]}]
  }
  return $area
}

proc share {area} {
  expr {100.0 * $area / $::cell_area}
}

# tables
puts "hold buffers needed at each corner, on the final layout timed at that corner alone"
puts "Each hold path through a hold buffer, the worst to each of its endpoints, gives up the delays of its"
puts "hold buffers (input pin to output pin). Its buffers of largest delay are then counted until the path"
puts [format "is back at a slack of %.3f ns. The wire and slew that a removed buffer would change are left out." $target_ns]
puts "Buffers count alike whatever pass inserted them, so each corner's figure rests on its own timing."
puts "In shift a register belongs to the tree of the clock mux behind it. The scan link rows hold the links"
puts "between two trees and those whose straight line passes over a memory, which count in their pair too."
puts "Endpoints are those whose worst hold path lies in the row, and paths are those through hold buffers."
puts "The other shift pairs between two trees are the func crossings, timed in shift because scan_clk"
puts "drives every tree. Each ends at a scan flop's functional data pin (D), the first flop of a synchronizer"
puts "or a register that takes held FIFO or ring data, and none at a scan input. The gate enable rows hold"
puts "the clock gates' enables timed from another tree in shift, listed below for each corner."
puts "With scan_en at 1 every scan flop captures its scan input, so these pins are never captured in shift,"
puts "and func cuts their hold checks. A hold buffer needed by them alone serves no mode."
puts "Each session times in the sign-off's timer, with the SPEF read before and after the constraints."
puts [format "standard-cell area %.1f um2 (fill, tap, decap and macros left out), %d hold buffers, %.1f um2 or %.2f%%" \
  $cell_area [dict size $buffers] [area_of [dict keys $buffers]] [share [area_of [dict keys $buffers]]]]
puts ""
set format "%-13s %-6s %-14s %-16s %9s %6s %7s %9s %7s %9s"
puts [format $format corner mode launch capture endpoints paths needed area_um2 share worst_ns]
set totals {}
foreach corner $corners {
  set all {}
  foreach mode $modes {
    set keys [lsort [lmap key [dict keys [dict get $rows $corner]] {expr {[lindex $key 0] eq $mode ? $key : [continue]}}]]
    set keys [concat [lsearch -all -inline -not -index 1 -regexp $keys {^(scan links|gate enables)$}] \
      [lsearch -all -inline -index 1 $keys {scan links}] [lsearch -all -inline -index 1 $keys {gate enables}]]
    foreach key $keys {
      lassign [dict get $rows $corner $key] count slack
      set found 0
      set needed {}
      dict for {path_key path} $paths {
        if {[lindex $path_key 0] eq $corner && [lindex $path_key 1] eq $mode && [lrange $path_key 3 4] eq [lrange $key 1 2]} {
          incr found
          set needed [dict merge $needed [dict get $path needed]]
        }
      }
      set all [dict merge $all $needed]
      set area [area_of [dict keys $needed]]
      if {$slack ne "-"} {
        set slack [format %.3f $slack]
      }
      puts [format $format $corner {*}$key $count $found [dict size $needed] [format %.1f $area] \
        [format %.2f%% [share $area]] $slack]
    }
  }
  set area [area_of [dict keys $all]]
  dict set totals $corner [share $area]
  puts [format $format $corner all "all pairs" "" "" "" [dict size $all] [format %.1f $area] [format %.2f%% [share $area]] ""]
}
puts ""

# verdict
set share [dict get $totals $checked_corner]
set verdict [expr {$share <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "%s hold buffers at %s, all pairs: %.2f%% of the standard-cell area, target <= %s%%" \
  $verdict $checked_corner $share $limit_pct]
set misses 0
set links 0
foreach corner $corners {
  dict for {key value} [dict get $rows $corner] {
    lassign $value count slack
    if {$slack ne "-" && $slack < 0} {
      puts [format "FAIL hold slack at %s, %s %s -> %s: %.3f ns, at least 0" $corner {*}$key $slack]
      incr misses
    }
    if {[lrange $key 1 2] eq {{scan links} {across trees}} && $count > 0} {
      puts "FAIL scan links across trees at $corner: $count endpoints, the chains must stay within one tree"
      incr links
    }
  }
}
if {$misses == 0} {
  puts "PASS hold slack, every row: at least 0 ns"
}
if {$links == 0} {
  puts "PASS scan links across trees: none"
}
foreach corner $corners {
  set enables 0
  dict for {key value} [dict get $rows $corner] {
    if {[lrange $key 1 2] eq {{gate enables} {across trees}}} {
      incr enables [lindex $value 0]
    }
  }
  puts "clock gate enables timed across trees in shift at $corner: $enables"
}
if {$misses > 0 || $links > 0} {
  set verdict FAIL
}

# listing of every hold buffer on every path
file mkdir [file dirname $listing]
set out [open $listing w]
puts $out [join {corner mode launch capture endpoint slack_ns without_ns instance master area_um2 delay_ns needed} \t]
dict for {key path} $paths {
  lassign $key corner mode id launch capture
  dict for {instance delay} [dict get $path delays] {
    lassign [dict get $buffers $instance] master area
    puts $out [join [list $corner $mode $launch $capture [dict get $path endpoint] [dict get $path slack] \
      [format %.4f [dict get $path without]] $instance $master $area $delay [dict exists $path needed $instance]] \t]
  }
}
close $out
exit [expr {$verdict eq "FAIL"}]
