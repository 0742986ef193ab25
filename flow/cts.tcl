source [file dirname [info script]]/load.tcl
add_mode shift $::env(SHIFT_SDC_FILE)

# each clock mux beside its port, so that the tree builder buffers the trunk from the edge
set core [$block getCoreArea]
foreach {port mux} $clock_muxes {
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set inst [$block findInst $mux]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
}
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement

# channelizer output registers beside their port buffers, with the strong buffers that the output
# budget needs; the registers' clock lead is bounded by the port skew limit
set output_registers [lmap cell [get_fanin -to [get_ports $output_ports] -flat -startpoints_only -only_cells] {
  $block findInst [get_full_name $cell]
}]
# Placement repair may leave buffers or inverter pairs between a register and its port buffer. The
# port buffer takes the register's output directly, and the cells between go once they drive nothing.
set links 0
set removed 0
foreach port [get_ports $output_ports] {
  set buffer [[[[$block findBTerm [get_name $port]] getNet] getFirstOutput] getInst]
  set driver [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
  set between {}
  set inverted 0
  while {$driver ni $output_registers} {
    set master [[$driver getMaster] getName]
    if {[regexp {__(inv|clkinv)_[0-9]+$} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {$master ni $output_path_buffers} {
      break
    }
    lappend between $driver
    set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
  }
  if {$driver ni $output_registers || $inverted} {
    utl::error FLW 40 "[get_name $port] is not driven by a register through buffers and inverter pairs"
  }
  if {[llength $between] == 0} {
    continue
  }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [[$driver findITerm Q] getNet]
  foreach cell $between {
    set output [lindex [lmap iterm [$cell getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
      incr removed
    }
  }
}
puts "$removed cells removed between output registers and their port buffers"
foreach port [get_ports $output_ports] {
  set buffer [[[[$block findBTerm [get_name $port]] getNet] getFirstOutput] getInst]
  $buffer swapMaster [[ord::get_db] findMaster $output_buffer_cell]
  set_dont_touch [$buffer getName]
  set register [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
  lassign [$buffer getLocation] x y
  $register setLocation [expr {$x - [[$register getMaster] getWidth]}] $y

  # the scan link and any other load move behind a small buffer of their own
  set output_net [[$register findITerm Q] getNet]
  set others [lmap iterm [$output_net getITerms] {
    expr {[$iterm getInst] in [list $register $buffer] ? [continue] : $iterm}
  }]
  if {[llength $others] > 0} {
    set link [odb::dbInst_create $block [[ord::get_db] findMaster $output_link_cell] output_link_[incr links]]
    $link setLocation $x $y
    $link setPlacementStatus PLACED
    set link_net [odb::dbNet_create $block output_link_net_$links]
    [$link findITerm A] connect $output_net
    [$link findITerm X] connect $link_net
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $link_net
    }
  }
}
global_connect
detailed_placement

# memory clocks on the free clock and channelizer output registers
# The write clocks of the beam memories lie on the die's outer edges, a millimetre and more from
# the spine, and the schedule memory's register port at the north end. In the main tree these nine
# pins would set the latency, and every register would be padded to them. The channelizer output
# registers need their clock about a third of a nanosecond before the registers' mean, within the
# port skew limit, to meet the output budget at the slow corner. Both groups are taken out here and
# get branches of their own once the main tree stands.
set write_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    foreach pattern $free_memory_clocks {
      if {[string match $pattern $name]} {
        lappend write_clock_pins $iterm
      }
    }
  }
}
if {[llength $write_clock_pins] != $free_memory_clock_count} {
  utl::error FLW 41 "[llength $write_clock_pins] memory clock pins match free_memory_clocks, not $free_memory_clock_count"
}
set output_clock_pins [lmap register $output_registers {$register findITerm CLK}]
foreach pin [concat $write_clock_pins $output_clock_pins] {
  $pin disconnect
}

# The pipeline clock gate drives the root of some 7,000 sinks, so it takes the strongest gate.
[$block findInst $pipeline_gate] swapMaster [[ord::get_db] findMaster $pipeline_gate_cell]

# main trees
# With both modes loaded the tree builder also sees scan_clk, whose branches end at the three clock
# muxes. It delays the branches of the shorter trees, so that in shift the crossings between trees
# become hold paths without a skew of a whole tree. The pipeline clock gate is not copied, because
# the sign-off's comparison with the RTL finds no partner for a copy.
# worst slew at tt on the pins that the given cell drives
proc load_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    with_output_to_variable text [list report_slews -scenes tt -digits 4 \
      [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
      set worst [expr {max($worst, $value)}]
    }
  }
  return $worst
}

# Each clock buffer starts at the weakest of the given cells and grows a step at a time while a pin
# that it drives sees more than the target slew at tt on the placement's wire estimates.
proc size_for_slew {name insts cells target} {
  foreach inst $insts {
    $inst swapMaster [[ord::get_db] findMaster [lindex $cells 0]]
  }
  for {set round 1} {$round <= [llength $cells]} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    set grown 0
    set worst 0.0
    foreach inst $insts {
      set slew [load_slew $inst]
      set index [lsearch -exact $cells [[$inst getMaster] getName]]
      if {$slew > $target && $index < [llength $cells] - 1} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $cells $index+1]]
        incr grown
      } else {
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {$grown == 0} {
      break
    }
  }
  set sizes [dict create]
  foreach inst $insts {
    dict incr sizes [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
  }
  puts [format "%s: %d buffers sized for %.3f ns at tt (%s), worst %.3f ns" $name [llength $insts] $target \
    [join [lmap {cell count} $sizes {list $count $cell}] ", "] $worst]
}

# inferred clock gates
# A gate's registers can spread over a millimetre (a beam's held word runs from the FIFO to the beam's
# memory), too far for one gate to drive them as a leaf. Each group is cut in two across its longer
# side until every part is compact, and each part gets its own copy of the gate in its middle,
# sharing the enable and the test enable. The copies stand aside while the main trees are built, and
# are then fed by branches of their own, balanced to each tree's registers.
proc split_group {pins {most {}} {span_um {}}} {
  if {$most eq ""} {
    set most $::gate_group_max
  }
  if {$span_um eq ""} {
    set span_um $::gate_group_span_um
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[llength $pins] <= $most && $width + $height <= $span_um * $dbu} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set ordered [lsort -integer -index 0 [lmap pin $pins x $xs y $ys {
    list [expr {$axis == 0 ? $x : $y}] $pin
  }]]
  set half [expr {[llength $ordered] / 2}]
  concat [split_group [lmap entry [lrange $ordered 0 $half-1] {lindex $entry 1}] $most $span_um] \
    [split_group [lmap entry [lrange $ordered $half end] {lindex $entry 1}] $most $span_um]
}

set gate_groups [dict create]
set gates_by_source [dict create]
set gate_count 0
foreach inst [$block getInsts] {
  if {![string match $clock_gate_cells [[$inst getMaster] getName]] || [$inst getName] eq $pipeline_gate} {
    continue
  }
  dict set gate_groups [$inst getName] $inst
}
dict for {name gate} $gate_groups {
  set gated_net [[$gate findITerm GCLK] getNet]
  set source_net [[$gate findITerm CLK] getNet]
  if {$gated_net eq "NULL" || $source_net eq "NULL"} {
    utl::error FLW 44 "clock gate $name has an open clock pin"
  }
  set pins [lmap iterm [$gated_net getITerms] {expr {[$iterm getInst] eq $gate ? [continue] : $iterm}}]
  set copy 0
  foreach part [split_group $pins] {
    if {$copy == 0} {
      set this $gate
    } else {
      set this [odb::dbInst_create $block [$gate getMaster] ${name}_copy_$copy]
      foreach pin {GATE SCE} {
        [$this findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set part_net [odb::dbNet_create $block [$gated_net getName]_copy_$copy]
      [$this findITerm GCLK] connect $part_net
      foreach pin $part {
        $pin disconnect
        $pin connect $part_net
      }
    }
    incr copy
    incr gate_count
    [[$this findITerm GCLK] getNet] setSigType CLOCK
    set x 0
    set y 0
    foreach pin $part {
      lassign [[$pin getInst] getLocation] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    $this setLocation [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]
    $this setPlacementStatus PLACED
    # The gate drives its registers through a leaf buffer beside it: the gate alone gave the clock
    # pins of a part up to 250 ps of slew at tt. The buffer switches only in the cycles that the
    # gate lets through.
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $gate_leaf_cell] clkbuf_gate_$gate_count]
    set leaf_net [odb::dbNet_create $block clknet_gate_$gate_count]
    $leaf_net setSigType CLOCK
    foreach pin $part {
      $pin disconnect
      $pin connect $leaf_net
    }
    [$leaf findITerm A] connect [[$this findITerm GCLK] getNet]
    [$leaf findITerm X] connect $leaf_net
    $leaf setLocation {*}[$this getLocation]
    $leaf setPlacementStatus PLACED
    dict lappend gates_by_source $source_net [$this findITerm CLK]
    [$this findITerm CLK] disconnect
  }
}
global_connect
detailed_placement
puts "[dict size $gate_groups] inferred clock gates stand as $gate_count copies at their registers, aside while the trees are built"

build_clock_trees $tree_max_skew $tree_cluster_size [expr {[dict size $gate_groups] > 0 ? $gated_tree_buffer_cells : {}}]
report_cts


# A leaf whose registers spread far is cut into compact parts as a gate's group is, and each further
# part gets a copy of the leaf buffer beside it, fed from the same net, so that each part has a net of
# its own and the net above gains no wire. The tree builder had given one leaf three registers 700 um
# apart, with 168 ps of slew at tt; a copy in the middle of its far part lengthened the net above and
# made the latest register 0.064 ns later. Leaves with a memory clock pin stay as they are.
set split_leaves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set leaf_net [[$inst findITerm X] getNet]
  set pins {}
  set memory 0
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set memory 1
    }
    lappend pins $iterm
  }
  if {$memory || [llength $pins] < 2} {
    continue
  }
  set parts [split_group $pins [llength $pins] $leaf_span_um]
  if {[llength $parts] == 1} {
    continue
  }
  set part_index 0
  foreach part [lrange $parts 1 end] {
    set this [odb::dbInst_create $block [$inst getMaster] [$inst getName]_part_[incr part_index]]
    [$this findITerm A] connect [[$inst findITerm A] getNet]
    set part_net [odb::dbNet_create $block [$leaf_net getName]_part_$part_index]
    $part_net setSigType CLOCK
    [$this findITerm X] connect $part_net
    foreach pin $part {
      $pin disconnect
      $pin connect $part_net
    }
    $this setLocation {*}[$inst getLocation]
    $this setPlacementStatus PLACED
  }
  incr split_leaves
}
global_connect
detailed_placement
puts "$split_leaves leaves spread over more than $leaf_span_um um cut into parts, each with its own leaf buffer"

# The tree builder gives a leaf with one memory clock pin a small buffer, which then drives the
# route round the memory to a pin on its far face (0.36 ns at ss to the schedule memory's read clock).
set memory_leaves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {
    expr {[$iterm getInst] eq $inst ? [continue] : $iterm}
  }]
  if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    $inst swapMaster [[ord::get_db] findMaster $memory_leaf_cell]
    incr memory_leaves
  }
}
puts "$memory_leaves leaves of one memory clock pin take $memory_leaf_cell"
detailed_placement

# mean rising arrival at the slow corner, midway between early and late, on the clock that reaches the pins
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    lassign [lindex [dict values [clock_arrivals $pin ss]] 0] early late
    set total [expr {$total + ($early + $late) / 2.0}]
  }
  return [expr {$total / [llength $pins]}]
}

# a branch root at the given place, fed from a net of the tree and driving the given pins
proc add_branch {name net pins x y} {
  set block [ord::get_db_block]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $::branch_root_cell] clkbuf_$name]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  set branch_net [odb::dbNet_create $block clknet_$name]
  $branch_net setSigType CLOCK
  [$root findITerm A] connect $net
  [$root findITerm X] connect $branch_net
  foreach pin $pins {
    $pin connect $branch_net
  }
  return $root
}

# one stage of the given cell ahead of a branch root, and its removal
# A stage stands beside its root. Where a place is given for its branch, the branch's first stage,
# the one on its source net, stands there instead.
set stage_places [dict create]
proc add_stage {name root cell} {
  set block [ord::get_db_block]
  set index 1
  while {[$block findInst clkbuf_${name}_delay_$index] ne "NULL"} {
    incr index
  }
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clkbuf_${name}_delay_$index]
  if {$index == 1 && [dict exists $::stage_places $name]} {
    $stage setLocation {*}[dict get $::stage_places $name]
  } else {
    $stage setLocation {*}[$root getLocation]
  }
  $stage setPlacementStatus PLACED
  set stage_net [odb::dbNet_create $block clknet_${name}_delay_$index]
  $stage_net setSigType CLOCK
  set root_input [$root findITerm A]
  set source_net [$root_input getNet]
  $root_input disconnect
  [$stage findITerm A] connect $source_net
  [$stage findITerm X] connect $stage_net
  $root_input connect $stage_net
  return $stage
}

proc remove_stage {stage root} {
  set root_input [$root findITerm A]
  set stage_net [$root_input getNet]
  set source_net [[$stage findITerm A] getNet]
  $root_input disconnect
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $stage_net
  $root_input connect $source_net
}

# every stage ahead of a branch root, the nearest to the root first
proc strip_branch {name root} {
  set block [ord::get_db_block]
  set index 1
  while {[$block findInst clkbuf_${name}_delay_$index] ne "NULL"} {
    incr index
  }
  for {incr index -1} {$index >= 1} {incr index -1} {
    remove_stage [$block findInst clkbuf_${name}_delay_$index] $root
  }
}

# Stages go ahead of a branch root one at a time until no further stage brings the sinks' mean
# arrival nearer the target. The last stage may be of another strength than the others.
proc delay_branch {name root sinks target {tolerance {}}} {
  if {$tolerance eq ""} {
    set tolerance $::delay_tolerance_ns
  }
  estimate_parasitics -placement
  set arrival [mean_arrival $sinks]
  set stages {}
  while {[llength $stages] < $::delay_stages_max} {
    set best [list [expr {abs($arrival - $target)}] ""]
    set cells [list $::delay_stage_cell]
    if {$target - $arrival < $::delay_stage_ns && [llength $stages] > 0} {
      set cells [lsort -unique [concat $::delay_stage_cell $::delay_trim_cells]]
    }
    if {[llength $stages] == 0 && [dict exists $::stage_places $name]} {
      set cells [list $::mux_stage_cell]
    }
    foreach cell $cells {
      set stage [add_stage $name $root $cell]
      estimate_parasitics -placement
      set error [expr {abs([mean_arrival $sinks] - $target)}]
      remove_stage $stage $root
      if {$error < [lindex $best 0] - 0.001} {
        set best [list $error $cell]
      }
    }
    if {[lindex $best 1] eq "" || [lindex $best 0] > abs($arrival - $target) - $::delay_trim_ns / 2.0} {
      break
    }
    lappend stages [add_stage $name $root [lindex $best 1]]
    global_connect
    detailed_placement
    estimate_parasitics -placement
    set arrival [mean_arrival $sinks]
  }

  # each stage's strength once more, for a step finer than one stage, from the root back
  # The stage on the trunk takes only the weaker cells, because a stronger one loads the trunk and
  # makes every register of the main tree later. A first stage beside a clock mux keeps its cell.
  set cells [lsort -unique [concat $::delay_stage_cell $::delay_trim_cells]]
  foreach stage [lreverse $stages] {
    if {abs($arrival - $target) <= $::delay_trim_ns} {
      break
    }
    set stage_cells $cells
    if {$stage eq [lindex $stages 0]} {
      if {[dict exists $::stage_places $name]} {
        continue
      }
      set stage_cells [concat $::delay_trunk_trim_cells $::delay_stage_cell]
    }
    set best [list [expr {abs($arrival - $target)}] [[$stage getMaster] getName]]
    foreach cell $stage_cells {
      $stage swapMaster [[ord::get_db] findMaster $cell]
      detailed_placement
      estimate_parasitics -placement
      set error [expr {abs([mean_arrival $sinks] - $target)}]
      if {$error < [lindex $best 0]} {
        set best [list $error $cell]
      }
    }
    $stage swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    detailed_placement
    estimate_parasitics -placement
    set arrival [mean_arrival $sinks]
  }
  detailed_placement
  estimate_parasitics -placement
  set arrival [mean_arrival $sinks]
  puts [format "%s: %.3f ns mean arrival at ss after %d delay stages (%s), target %.3f ns" $name $arrival \
    [llength $stages] [join [lmap stage $stages {regsub {^sky130_fd_sc_hd__} [[$stage getMaster] getName] {}}] ", "] $target]
  if {abs($arrival - $target) > $tolerance} {
    utl::error FLW 42 [format "%s ends %.3f ns from its target" $name [expr {$arrival - $target}]]
  }
}

# timing pins of the given database pins, found among the clocked sinks
proc pin_key {inst pin_name} {
  return "[$inst getId]/$pin_name"
}
proc branch_sinks {iterms} {
  set keys [lmap iterm $iterms {pin_key [$iterm getInst] [[$iterm getMTerm] getName]}]
  lmap pin [all_registers -clock clk_smp -clock_pins] {
    expr {[pin_key [sta::sta_to_db_inst [$pin instance]] [get_name $pin]] in $keys ? $pin : [continue]}
  }
}

# The sample clock's mux stands at its port on the east edge, and with the strong buffers alone the
# tree builder put the main tree's first buffer at the trunk near the middle, 1,200 um away. The mux
# then drove that wire, with 0.52 ns of slew at ss. Where the first buffer stands that far, a strong
# stage beside the mux drives the wire instead.
set mux [$block findInst $sample_clock_mux]
set tree_root ""
foreach iterm [[[$mux findITerm X] getNet] getITerms] {
  if {[$iterm isInputSignal] && [string match clkbuf_0_* [[$iterm getInst] getName]]} {
    set tree_root [$iterm getInst]
  }
}
if {$tree_root eq ""} {
  utl::error FLW 49 "no first tree buffer after the sample clock's mux"
}
lassign [$mux getLocation] mux_x mux_y
lassign [$tree_root getLocation] root_x root_y
set root_distance [expr {(abs($root_x - $mux_x) + abs($root_y - $mux_y)) / double([$block getDbUnitsPerMicron])}]
if {$root_distance > $mux_stage_distance_um} {
  dict set stage_places clk_smp_root [$mux getLocation]
  add_stage clk_smp_root $tree_root $mux_stage_cell
  global_connect
  detailed_placement
  puts [format "the sample clock's first tree buffer stands %.0f um from its mux, behind a stage beside the mux" $root_distance]
}

# the registers' mean, the reference of both branches
estimate_parasitics -placement
set branch_keys [lmap iterm [concat $write_clock_pins $output_clock_pins] {
  pin_key [$iterm getInst] [[$iterm getMTerm] getName]
}]
set register_sinks [lmap pin [all_registers -clock clk_smp -clock_pins] {
  expr {[pin_key [sta::sta_to_db_inst [$pin instance]] [get_name $pin]] in $branch_keys ? [continue] : $pin}
}]
set register_mean [mean_arrival $register_sinks]
puts [format "registers of the main tree: %.3f ns mean arrival at ss" $register_mean]

# gate branches, one from each source net of the gates, aimed at the registers of their tree
# the registers behind the given gate clock pins, through each gate's leaf buffer
proc gated_sinks {gate_clocks} {
  set pins {}
  foreach gate_clock $gate_clocks {
    set gate [$gate_clock getInst]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm getInst] eq $gate} {
        continue
      }
      set leaf [$iterm getInst]
      foreach load [[[$leaf findITerm X] getNet] getITerms] {
        if {[$load getInst] ne $leaf} {
          lappend pins [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        }
      }
    }
  }
  return $pins
}


# write clock tree, from the end of the sample clock's trunk
set trunk_net [[[$block findInst $pipeline_gate] findITerm CLK] getNet]
set write_root [add_branch write_clock $trunk_net $write_clock_pins {*}[[[$trunk_net getFirstOutput] getInst] getLocation]]
global_connect
detailed_placement
build_clock_tree_below clknet_write_clock $tree_max_skew
delay_branch write_clock $write_root [branch_sinks $write_clock_pins] [expr {$register_mean - $write_clock_lead_ns}]

# one leaf for the output registers, fed from the trunk's start beside them at the east edge
set x 0
set y 0
foreach register $output_registers {
  lassign [$register getLocation] register_x register_y
  incr x $register_x
  incr y $register_y
}
set mux_net [[[$block findInst $sample_clock_mux] findITerm X] getNet]
set output_root [add_branch output_registers $mux_net $output_clock_pins \
  [expr {$x / [llength $output_registers]}] [expr {$y / [llength $output_registers]}]]
global_connect
detailed_placement
delay_branch output_registers $output_root [branch_sinks $output_clock_pins] \
  [expr {min($register_mean - $output_clock_lead_ns, $output_clock_latest_ns)}]

# the first buffer of a tree, on its mux's net
proc tree_first_buffer {mux_net} {
  foreach iterm [$mux_net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_0_* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 48 "no first tree buffer on [$mux_net getName]"
}

set gate_branches {}
set branch_index 0
set tree_entries [dict create]
dict for {source_net gate_clocks} $gates_by_source {
  # The sample clock's branch starts at the end of the trunk, as the write clocks' does, since from
  # the mux it took five delay stages, which loaded the trunk's first net. Each root stands beside
  # its net's driver, so that the net carries no new wire.
  set place [[[$source_net getFirstOutput] getInst] getLocation]
  if {$source_net eq $mux_net} {
    set source_net $trunk_net
    set place [[[$source_net getFirstOutput] getInst] getLocation]
  } else {
    # Where a tree's first buffer drives a single net on to the next buffer, as the ingress clock's
    # does from the west edge through the middle channel, the branch starts at that net's far end,
    # beside the next buffer, which is the tree's entry. A branch from the mux ran a second trunk
    # through the channel, and global routing stayed a track over at the channel's mouth.
    set first [tree_first_buffer $source_net]
    set first_net [[$first findITerm X] getNet]
    set entry_loads [lmap iterm [$first_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $entry_loads] == 1} {
      set entry [[lindex $entry_loads 0] getInst]
      dict set tree_entries [$source_net getName] $entry
      set source_net $first_net
      set place [$entry getLocation]
    }
  }
  set name gates_[incr branch_index]
  set root [add_branch $name $source_net $gate_clocks {*}$place]
  global_connect
  detailed_placement
  build_clock_tree_below clknet_$name $tree_max_skew
  set clock [lindex [dict keys [clock_arrivals [lindex [gated_sinks $gate_clocks] 0] ss]] 0]
  lappend gate_branches [list $name $root $gate_clocks $clock]
  puts "$name: [llength $gate_clocks] gates on $clock from [$source_net getName]"
}
# Each gate copy drives only its leaf buffer, so it takes the smallest gate cell. It changes only
# once its branch is built, because the tree builder sizes the gates it drives, and it clusters the
# main trees' registers differently beside other gate cells.
foreach branch $gate_branches {
  lassign $branch name root gate_clocks clock
  if {$clock in $gate_copy_cell_clocks} {
    foreach gate_clock $gate_clocks {
      [$gate_clock getInst] swapMaster [[ord::get_db] findMaster $gate_copy_cell]
    }
  }
}
detailed_placement

# leaf buffers behind the gates, once their branches carry the clock
if {$gate_count > 0} {
  size_for_slew "buffers behind the gates" [lmap inst [$block getInsts] {
    expr {[string match clkbuf_gate_* [$inst getName]] ? $inst : [continue]}
  }] $gate_leaf_cells $clock_leaf_slew_ns
}

# Each gate branch is aimed at the other registers of its tree. A slower tree whose gated registers
# still come late is itself delayed to meet them, ahead of the first buffer after its mux.
proc free_sinks {clock} {
  lmap pin [all_registers -clock $clock -clock_pins] {
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    expr {$driver ne "" && [string match clkbuf_gate_* [get_full_name [$driver instance]]] ? [continue] : $pin}
  }
}

foreach branch $gate_branches {
  lassign $branch name root gate_clocks clock
  estimate_parasitics -placement
  set target [expr {$clock eq "clk_smp" ? $register_mean : [mean_arrival [free_sinks $clock]]}]
  set gated_mean [mean_arrival [gated_sinks $gate_clocks]]
  if {$gated_mean < $target} {
    delay_branch $name $root [gated_sinks $gate_clocks] $target $gate_branch_tolerance_ns
  } elseif {$clock eq "clk_smp"} {
    set late [expr {$gated_mean - $target}]
    if {$late > $gate_branch_tolerance_ns} {
      utl::error FLW 47 [format "%s comes %.3f ns after the registers of the main tree" $name $late]
    }
    puts [format "%s comes %.3f ns after the registers of the main tree with no stage, within %.2f ns" \
      $name $late $gate_branch_tolerance_ns]
  } elseif {$gated_mean - $target > $delay_tolerance_ns} {
    set mux [$block findInst [dict get $clock_muxes $clock]]
    set tree_mux_net [[$mux findITerm X] getNet]
    if {[dict exists $tree_entries [$tree_mux_net getName]]} {
      # stages ahead of the tree's entry, beside it, where the gate branch starts
      delay_branch ${clock}_tree [dict get $tree_entries [$tree_mux_net getName]] [free_sinks $clock] $gated_mean \
        $gate_branch_tolerance_ns
      continue
    }
    set tree_root [tree_first_buffer $tree_mux_net]
    # The first stage stands beside the mux, whose net also feeds the gate branch's root there, and
    # drives the way to the tree's first buffer: placed at that buffer, it left the mux a long net
    # (0.457 ns of slew on the ring clock). It takes a strong cell, since the tree's first buffer can
    # stand 750 um away (0.66 ns of slew behind a clkbuf_4). The further stages stand at that buffer.
    dict set stage_places ${clock}_tree [$mux getLocation]
    # aimed within the gate branches' tolerance: these trees have 0.7 ns of insertion in hand, and
    # a single stage beside the mux came 0.085 ns short on the ring clock with no finer step
    delay_branch ${clock}_tree $tree_root [free_sinks $clock] $gated_mean $gate_branch_tolerance_ns
  }
}

# The branches load the trunk, which makes the main tree later than the mean they were aimed at.
# They are built again for the new mean until it stays put.
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set new_mean [mean_arrival $register_sinks]
  puts [format "registers of the main tree: %.3f ns mean arrival at ss with the branches" $new_mean]
  if {abs($new_mean - $register_mean) <= $branch_mean_tolerance_ns} {
    break
  }
  set register_mean $new_mean
  strip_branch write_clock $write_root
  strip_branch output_registers $output_root
  foreach branch $gate_branches {
    lassign $branch name root gate_clocks clock
    if {$clock eq "clk_smp"} {
      strip_branch $name $root
      estimate_parasitics -placement
      delay_branch $name $root [gated_sinks $gate_clocks] $register_mean $gate_branch_tolerance_ns
    }
  }
  delay_branch write_clock $write_root [branch_sinks $write_clock_pins] [expr {$register_mean - $write_clock_lead_ns}]
  delay_branch output_registers $output_root [branch_sinks $output_clock_pins] \
    [expr {min($register_mean - $output_clock_lead_ns, $output_clock_latest_ns)}]
}
set_dont_touch [$output_root getName]

# scan_clk's branches to the ingress and ring muxes, balanced in shift with the trees as now built
source [file dirname [info script]]/scan_balance.tcl
balance_scan_branches

# Later repairs would resize tree buffers to skew clocks on purpose, down to buf_1 on the way to
# the north end, which made the latest sinks later than the insertion target. The trees stay as built.
set tree_cells [lmap inst [$block getInsts] {
  expr {[string match clkbuf_* [$inst getName]] ? [$inst getName] : [continue]}
}]
set gate_cells [lmap gate_clock [concat {*}[dict values $gates_by_source]] {[$gate_clock getInst] getName}]
set_dont_touch [concat $tree_cells $gate_cells]
puts "[llength $tree_cells] clock tree cells and [llength $gate_cells] inferred clock gates kept as built"

# every register behind a tree cell, directly or through an inferred gate and its leaf buffer
set untreed 0
foreach pin [all_registers -clock_pins] {
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  if {$driver ne "" && [string match clkbuf_gate_* [get_full_name [$driver instance]]]} {
    set leaf_input [get_pins [get_full_name [$driver instance]]/A]
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $leaf_input] -filter "direction == output"] 0]
  }
  if {$driver ne "" && [get_full_name [$driver instance]] in $gate_cells} {
    set gate_clock [get_pins [get_full_name [$driver instance]]/CLK]
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $gate_clock] -filter "direction == output"] 0]
  }
  if {$driver eq "" || ![string match clkbuf_* [get_full_name [$driver instance]]]} {
    incr untreed
  }
}
puts "$untreed register clock pins without a tree cell in front"

# port budgets count from the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) func
read_constraints $::env(SHIFT_SDC_FILE) shift
estimate_parasitics -placement
report_trees {ss tt ff shift_ss shift_tt shift_ff} $output_ports
report_clock_slack ss ff
set_mode shift
report_clock_slack shift_ss shift_ff
set_mode func

write_db $results/$design.odb
write_def $results/$design.def
