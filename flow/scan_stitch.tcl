source [file dirname [info script]]/load.tcl

# clock domain of each scan flop, from the clock root that drives its tree, through buffers and gates
proc clock_domain {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    foreach {root domain} $::clock_roots {
      if {[string match $root.* [$driver getName]]} {
        return $domain
      }
    }
    # a clock gate passes its clock on
    if {[string match $::clock_gate_cells [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [lindex $inputs 0]
  }
  return ""
}

# position along a Hilbert curve over the die, so that consecutive flops lie close together
proc hilbert_index {x y} {
  set index 0
  for {set side 512} {$side > 0} {set side [expr {$side / 2}]} {
    set right [expr {($x & $side) > 0}]
    set up [expr {($y & $side) > 0}]
    incr index [expr {$side * $side * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {1023 - $x}]
        set y [expr {1023 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc first_stage {inst} {
  foreach pattern $::sync_first_stages {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

set die [$block getDieArea]
foreach {domain count} $scan_chains {
  set flops($domain) {}
}
array set domain_of_net {}
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__s(e)?df[a-z]+_[0-9]+$} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![info exists domain_of_net($clock_net)]} {
    set domain_of_net($clock_net) [clock_domain $clock_net]
  }
  set domain $domain_of_net($clock_net)
  if {![info exists flops($domain)]} {
    utl::error FLW 50 "scan flop [$inst getName] is clocked from no known root"
  }
  set box [$inst getBBox]
  set x [expr {int(1024.0 * ([$box xCenter] - [$die xMin]) / [$die dx])}]
  set y [expr {int(1024.0 * ([$box yCenter] - [$die yMin]) / [$die dy])}]
  lappend flops($domain) [list [hilbert_index $x $y] $inst]
}

# chains of equal length along the curve, none ending on a synchronizer's first stage
set chain 0
puts "chain  domain    flops  last flop"
foreach {domain count} $scan_chains {
  set ordered [lmap entry [lsort -integer -index 0 $flops($domain)] {lindex $entry 1}]
  set total [llength $ordered]
  if {$total < $count} {
    utl::error FLW 51 "$domain has $total scan flops for $count chains"
  }
  for {set part 0} {$part < $count} {incr part} {
    set members [lrange $ordered [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
    set last [expr {[llength $members] - 1}]
    while {$last >= 0 && [first_stage [lindex $members $last]]} {
      incr last -1
    }
    if {$last < 0} {
      utl::error FLW 52 "chain $chain holds only synchronizer first stages"
    }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 53 "no scan port for chain $chain"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    foreach inst $members {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $net
      set net [[$inst findITerm Q] getNet]
    }

    # the port keeps the buffer that drove its tie, else it joins the last flop's output
    set out_net [$scan_out getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver ne "" && [regexp {__(buf|clkbuf)_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
      set buffer_input [[$driver getInst] findITerm A]
      set tie_net [$buffer_input getNet]
      $buffer_input disconnect
      $buffer_input connect $net
    } else {
      set tie_net $out_net
      $scan_out disconnect
      $scan_out connect $net
    }
    lappend tie_nets $tie_net
    puts [format "%5d  %-8s %6d  %s" $chain $domain [llength $members] [[lindex $members end] getName]]
    incr chain
  }
}

# ties left without loads
foreach net [lsort -unique $tie_nets] {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

# the scan nets join the placement
global_placement -incremental -density $place_density
estimate_parasitics -placement
report_clock_slack ss ff

write_db $results/$design.odb
write_def $results/$design.def
