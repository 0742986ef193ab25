# Shift balance of the scan clock's branches to the clock muxes.
#
# The tree builder balances scan_clk's three branches, which end at the clock muxes, against the trees
# behind the muxes as they stand when it runs. The clock stage then delays the ingress and ring trees
# to meet their gated registers, so in shift those two trees arrived later than the sample tree by
# that delay: 0.50 and 0.43 ns at ss at the sign-off of version 1.5's first release layout. The
# tester's budgets count from the mean arrival of all scan_clk registers, which the late trees pulled
# later, and the outputs' shift hold is counted against that mean. Here buffers that lie on the
# branches to the ingress and ring muxes alone are taken out, one at a time, while that brings the
# two trees' mean arrivals in shift nearer the sample tree's and the net a removal lengthens keeps
# its slew in hand. The estimate is the placement's, which read the ring branch about 0.2 ns early
# against the sign-off's extraction.

# mean rising arrival of scan_clk at the given pins, at ss in shift, midway between early and late
proc shift_mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set arrivals [clock_arrivals $pin shift_ss]
    if {![dict exists $arrivals scan_clk]} {
      utl::error FLW 60 "no scan_clk arrival at [get_full_name $pin] in shift"
    }
    lassign [dict get $arrivals scan_clk] early late
    set total [expr {$total + ($early + $late) / 2.0}]
  }
  if {[llength $pins] == 0} {
    utl::error FLW 60 "no registers to take a mean arrival of in shift"
  }
  return [expr {$total / [llength $pins]}]
}

# the buffers from a mux's scan clock input back to the scan clock port, nearest the mux first
proc scan_branch_buffers {mux_name} {
  set mux [[ord::get_db_block] findInst $mux_name]
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set buffers {}
    while {1} {
      if {$::scan_clock_port in [lmap bterm [$net getBTerms] {$bterm getName}]} {
        return $buffers
      }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
        break
      }
      lappend buffers [$driver getInst]
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  utl::error FLW 61 "no input of $mux_name reaches $::scan_clock_port through buffers"
}

# a buffer's loads moved to its input net (a bypass), and moved back
proc bypass_buffer {inst} {
  set out_net [[$inst findITerm X] getNet]
  set in_net [[$inst findITerm A] getNet]
  set loads [lmap iterm [$out_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  return $loads
}
proc restore_buffer {inst loads} {
  set out_net [[$inst findITerm X] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out_net
  }
}

# worst slew at ss in shift on the input pins of a net
proc net_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    with_output_to_variable text [list report_slews -scenes shift_ss -digits 4 \
      [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
      set worst [expr {max($worst, $value)}]
    }
  }
  return $worst
}

# the error: each tree's distance from the sample tree's mean, weighted by its registers
proc tree_error {trees target} {
  set error 0.0
  set means {}
  dict for {clock pins} $trees {
    set mean [shift_mean_arrival $pins]
    lappend means $clock [format %.3f $mean]
    set error [expr {$error + [llength $pins] * ($mean - $target) ** 2}]
  }
  return [list $error $means]
}

proc balance_scan_branches {} {
  # the registers of each tree, named by their functional clock
  set sample_pins [all_registers -clock clk_smp -clock_pins]
  set trees {}
  foreach clock {clk_ing clk_ring} {
    dict set trees $clock [all_registers -clock $clock -clock_pins]
  }
  set_mode shift
  foreach clock [all_clocks] {
    if {![$clock is_virtual] && ![$clock is_propagated]} {
      set_propagated_clock $clock
    }
  }
  estimate_parasitics -placement

  set target [shift_mean_arrival $sample_pins]
  set sample_path [scan_branch_buffers [dict get $::clock_muxes clk_smp]]
  set candidates {}
  foreach clock {clk_ing clk_ring} {
    foreach inst [scan_branch_buffers [dict get $::clock_muxes $clock]] {
      if {$inst ni $sample_path && $inst ni $candidates} {
        lappend candidates $inst
      }
    }
  }
  lassign [tree_error $trees $target] error means
  puts [format "scan clock branches: sample tree %.3f ns mean arrival at ss in shift, %s; %d buffers on the other branches alone" \
    $target $means [llength $candidates]]

  set removed {}
  while {1} {
    set best [list $error ""]
    foreach inst $candidates {
      if {$inst in $removed} {
        continue
      }
      set loads [bypass_buffer $inst]
      estimate_parasitics -placement
      set slew [net_load_slew [[$inst findITerm A] getNet]]
      if {$slew <= $::scan_branch_slew_ns} {
        lassign [tree_error $trees $target] trial
        if {$trial < [lindex $best 0] - $::scan_branch_gain} {
          set best [list $trial $inst]
        }
      }
      restore_buffer $inst $loads
    }
    if {[lindex $best 1] eq ""} {
      break
    }
    set inst [lindex $best 1]
    bypass_buffer $inst
    lappend removed $inst
    set error [lindex $best 0]
  }
  foreach inst $removed {
    set out_net [[$inst findITerm X] getNet]
    puts "scan clock branches: [$inst getName] ([regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]) taken out"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
  }
  estimate_parasitics -placement
  lassign [tree_error $trees $target] error means
  puts [format "scan clock branches: %d buffers taken out, sample tree %.3f ns, %s" [llength $removed] \
    [shift_mean_arrival $sample_pins] $means]
  set_mode func
}
