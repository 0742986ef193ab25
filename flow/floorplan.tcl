source [file dirname [info script]]/load.tcl
check_constraints

# standard-cell area, with the growth of the scan swap
set db [ord::get_db]
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} [$master getName] -> prefix name]} {
    set scan_master [$db findMaster ${prefix}s$name]
    if {$scan_master ne "NULL"} {
      set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
      set scan_growth [expr {$scan_growth + $scan_area - $area}]
    }
  }
}
set placed_area [expr {$cell_area + $scan_growth}]
puts [format "standard cells %.0f um2, scan swap adds %.0f um2" $cell_area $scan_growth]

# macros by master and beam index
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {gen_beam\\?\[([0-7])\\?\]} [$inst getName] -> beam]} {
    set beam_inst($beam) $inst
  } elseif {[string match *u_sched_mem* [$inst getName]]} {
    set sched_inst $inst
  } else {
    utl::error FLW 10 "macro [$inst getName] has no place in the floorplan"
  }
}
if {[array size beam_inst] != 8 || ![info exists sched_inst]} {
  utl::error FLW 11 "expected eight beam memories and one schedule memory"
}
set beam_master [$beam_inst(0) getMaster]
set sched_master [$sched_inst getMaster]
foreach beam [array names beam_inst] {
  if {[$beam_inst($beam) getMaster] ne $beam_master} {
    utl::error FLW 12 "beam memory [$beam_inst($beam) getName] is of another master"
  }
}

# the edge on which most of a master's pins lie
proc pin_edge {master pattern} {
  set width [$master getWidth]
  set height [$master getHeight]
  array set count {N 0 S 0 E 0 W 0}
  foreach mterm [$master getMTerms] {
    if {![string match $pattern [$mterm getName]]} {
      continue
    }
    set box [$mterm getBBox]
    set distance [dict create S [$box yMin] N [expr {$height - [$box yMax]}] \
      W [$box xMin] E [expr {$width - [$box xMax]}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    incr count($nearest)
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing [array get count]] 0]
}

# orientations: port 1 faces the spine, read edges of a pair face each other
set read_edge [pin_edge $beam_master dout1*]
set address_edge [pin_edge $beam_master addr1*]
set sched_read_edge [pin_edge $sched_master dout1*]
set sched_address_edge [pin_edge $sched_master addr1*]
puts "beam memory: read data on $read_edge edge, read address on $address_edge edge"
puts "schedule memory: read data on $sched_read_edge edge, read address on $sched_address_edge edge"
if {[string first $read_edge NS] < 0 || [string first $address_edge EW] < 0} {
  utl::error FLW 13 "beam memory port 1 pins are not on a horizontal and a vertical edge"
}
for {set beam 0} {$beam < 8} {incr beam} {
  set read_to [expr {$beam % 2 == 0 ? "N" : "S"}]
  set address_to [expr {$beam < 4 ? "E" : "W"}]
  set flip_x [expr {$read_edge ne $read_to}]
  set flip_y [expr {$address_edge ne $address_to}]
  set orient($beam) [lindex {R0 MY MX R180} [expr {2 * $flip_x + $flip_y}]]
}

# rows of macros from the south, each top edge just above a routing cell boundary
set beam_width [expr {[$beam_master getWidth] / double($dbu)}]
set beam_height [expr {[$beam_master getHeight] / double($dbu)}]
set sched_width [expr {[$sched_master getWidth] / double($dbu)}]
set sched_height [expr {[$sched_master getHeight] / double($dbu)}]
proc snap_top {y height pitch offset} {
  set top [expr {round(($y + $height - $offset) / $pitch) * $pitch + $offset}]
  return [expr {round(($top - $height) * 200) / 200.0}]
}
set gaps [list $edge_gap $read_channel $middle_channel $read_channel]
set y 0.0
for {set slot 0} {$slot < 4} {incr slot} {
  set row_y($slot) [snap_top [expr {$y + [lindex $gaps $slot]}] $beam_height $gcell_pitch $macro_top_offset]
  set y [expr {$row_y($slot) + $beam_height}]
}
puts [format "memory rows at %.2f %.2f %.2f %.2f um: edge gap %.2f, read channels %.2f and %.2f, middle channel %.2f um" \
  $row_y(0) $row_y(1) $row_y(2) $row_y(3) $row_y(0) [expr {$row_y(1) - $row_y(0) - $beam_height}] \
  [expr {$row_y(3) - $row_y(2) - $beam_height}] [expr {$row_y(2) - $row_y(1) - $beam_height}]]

# die: height from the memories and channels, width from the cell area at the target utilization
set halo_area [expr {8 * ($beam_width + 2 * $macro_halo) * ($beam_height + 2 * $macro_halo) \
  + ($sched_width + 2 * $macro_halo) * ($sched_height + 2 * $macro_halo)}]
set die_height [expr {$y + $edge_gap}]
set core_height [expr {$die_height - 2 * $core_margin}]
set die_width [expr {($placed_area / $target_utilization + $halo_area) / $core_height + 2 * $core_margin}]
puts [format "the cell area at %.0f %% asks for a die of %.1f x %.1f um (%.0f um2)" [expr {100 * $target_utilization}] \
  $die_width $die_height [expr {$die_width * $die_height}]]

# the outline stays as the frozen RTL set it
if {$die_size ne ""} {
  lassign $die_size die_width fixed_height
  if {abs($fixed_height - $die_height) > 0.01} {
    utl::error FLW 14 "the fixed outline is $fixed_height um high, the memories and channels $die_height um"
  }
  set die_height $fixed_height
  puts "outline fixed at $die_width x $die_height um"
}
set die_width [expr {round($die_width * 200) / 200.0}]
set die_height [expr {round($die_height * 200) / 200.0}]

# spine between the columns
# The schedule memory's write port takes the west side channel to its pins on the north face, beside
# the epoch ports, while the east one carries the ring ports and the read port's side pins. The
# memory stands off the spine's centre by the difference. place_macro moves a macro by up to half a
# track onto the pins' tracks.
set snap_margin 1.0
# The columns' faces to the spine lie on routing cell boundaries. A face inside a cell takes most
# of that cell's vertical tracks, which the spine's edge needs for the routes from the channels.
set spine_x [expr {floor(($side_gap + $beam_width) / $gcell_pitch) * $gcell_pitch}]
set east_x [expr {floor(($die_width - $side_gap - $beam_width) / $gcell_pitch) * $gcell_pitch}]
set west_x [expr {$spine_x - $beam_width}]
set spine [expr {$east_x - $spine_x}]
set sched_west_channel [expr {$spine - $sched_width - $sched_east_channel - 2 * $snap_margin}]
if {min($sched_west_channel, $sched_east_channel) < $min_sched_side_channel} {
  utl::error FLW 15 [format "the schedule memory leaves side channels of %.1f and %.1f um" \
    $sched_west_channel $sched_east_channel]
}
set middle_channel [expr {$row_y(2) - $row_y(1) - $beam_height}]
set sched_x [expr {$spine_x + $snap_margin + $sched_west_channel}]
set sched_y [expr {$row_y(3) + $beam_height - $sched_height - $sched_top_band}]

# outline and rows
foreach lib [$db getLibs] {
  if {[$lib findSite unithd] ne "NULL"} {
    set site [$lib findSite unithd]
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_x [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y [expr {ceil($core_margin / $row_height) * $row_height}]
set core_ux [expr {$core_x + floor(($die_width - 2 * $core_x) / $site_width) * $site_width}]
set core_uy [expr {$core_y + floor(($die_height - 2 * $core_y) / $row_height) * $row_height}]
# each pin that snaps onto its track would be told of
suppress_message PPL 70
initialize_floorplan -site unithd -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y $core_ux $core_uy]
make_tracks

# macros
# place_macro moves a macro upwards onto the tracks of its pins, so a move of over half a track
# is taken back by one track.
proc place_memory {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  set moved [expr {[lindex [$inst getLocation] 1] / double($dbu) - $y}]
  set pitch [expr {[[[ord::get_db_tech] findLayer met3] getPitch] / double($dbu)}]
  if {$moved > $pitch / 2.0} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x [expr {$y - $pitch}]] -orientation $orient
  }
}
for {set beam 0} {$beam < 8} {incr beam} {
  set x [expr {$beam < 4 ? $west_x : $east_x}]
  place_memory $beam_inst($beam) $x $row_y([expr {$beam % 4}]) $orient($beam)
}
place_memory $sched_inst $sched_x $sched_y $sched_orientation
set macros [concat [lmap beam [lsort [array names beam_inst]] {set beam_inst($beam)}] [list $sched_inst]]
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# macro legality: grid, core, orientation, channels and edges
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set faults 0
puts "macro                                  orient        x        y   top mod gcell"
foreach inst $macros {
  set box [$inst getBBox]
  set top [expr {[$box yMax] / double($dbu)}]
  puts [format "%-38s %-6s %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {fmod($top, $gcell_pitch)}]]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    utl::warn FLW 20 "[$inst getName] is off the manufacturing grid"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::warn FLW 21 "[$inst getName] leaves the core"
    incr faults
  }
}
for {set beam 0} {$beam < 8} {incr beam} {
  if {[$beam_inst($beam) getOrient] ne $orient($beam)} {
    utl::warn FLW 22 "[$beam_inst($beam) getName] is [$beam_inst($beam) getOrient], not $orient($beam)"
    incr faults
  }
}
set die [$block getDieArea]
foreach inst $macros {
  set box [$inst getBBox]
  set edge_x [expr {min([$box xMin] - [$die xMin], [$die xMax] - [$box xMax]) / double($dbu)}]
  set edge_y [expr {min([$box yMin] - [$die yMin], [$die yMax] - [$box yMax]) / double($dbu)}]
  if {$edge_x < $min_edge_gap || $edge_y < $min_edge_gap} {
    utl::warn FLW 23 [format "%s stands %.1f um from the die edge" [$inst getName] [expr {min($edge_x, $edge_y)}]]
    incr faults
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    set gap_x [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax]) / double($dbu)}]
    set gap_y [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax]) / double($dbu)}]
    if {max($gap_x, $gap_y) < $min_channel} {
      utl::warn FLW 24 [format "%s and %s leave a channel of %.1f um" [$inst getName] [$other getName] \
        [expr {max($gap_x, $gap_y)}]]
      incr faults
    }
  }
}
if {$faults > 0} {
  utl::error FLW 25 "$faults illegal macro placements"
}

# pins on routing tracks, centred on their channels
proc place_edge_pins {names edge layer center} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$edge in {W E} ? [$grid getGridY] : [$grid getGridX]}]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set step [expr {$pitch * [dict get $::pin_pitch_tracks $edge]}]
  set start [expr {round($center * $dbu) - $step * ([llength $names] - 1) / 2}]
  set position [expr {[lindex $tracks 0] + round(($start - [lindex $tracks 0]) / double($pitch)) * $pitch}]
  foreach name $names {
    set along [expr {$position / double($dbu)}]
    switch $edge {
      W { set location [list 0 $along] }
      E { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
      S { set location [list $along 0] }
      N { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr position $step
  }
}

set ports [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
foreach {edge patterns} $pin_edges {
  set side_ports($edge) {}
  foreach pattern $patterns {
    foreach port [lsearch -all -inline -glob $ports $pattern] {
      lappend side_ports($edge) $port
      set ports [lsearch -all -inline -exact -not $ports $port]
    }
  }
}
if {[llength $ports] > 0} {
  utl::error FLW 30 "ports without an edge: $ports"
}
set middle_y [expr {($row_y(1) + $beam_height + $row_y(2)) / 2.0}]
place_edge_pins $side_ports(W) W met3 $middle_y
place_edge_pins $side_ports(E) E met3 $middle_y
set epoch_ports [lsearch -all -inline -glob $side_ports(N) epoch_*]
set ring_ports [lsearch -all -inline -glob -not $side_ports(N) epoch_*]
place_edge_pins $epoch_ports N met2 [expr {($spine_x + $sched_x) / 2.0}]
place_edge_pins $ring_ports N met2 [expr {($sched_x + $sched_width + $east_x) / 2.0}]
place_edge_pins $side_ports(S) S met2 [expr {$die_width / 2.0}]

# soft blockages keep logic out of the read channels and beside the schedule memory
proc microns {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}
foreach lower {0 2 4 6} {
  lassign [microns [$beam_inst($lower) getBBox]] x1 - x2 y1
  lassign [microns [$beam_inst([expr {$lower + 1}]) getBBox]] - y2
  create_blockage -soft -region [list $x1 $y1 $x2 $y2]
}
lassign [microns [$sched_inst getBBox]] sched_x1 sched_y1 sched_x2 sched_y2
lassign [microns [$beam_inst(3) getBBox]] - - column_x1
lassign [microns [$beam_inst(7) getBBox]] column_x2
create_blockage -soft -region [list $column_x1 [expr {$sched_y1 - $mouth_depth}] $sched_x1 $core_uy]
create_blockage -soft -region [list $sched_x2 [expr {$sched_y1 - $mouth_depth}] $column_x2 $core_uy]
# The epoch and ring port registers stand below the schedule memory, not at their pins, so that
# only the port nets take the side channels. The input budgets leave several nanoseconds for the wire.
create_blockage -soft -region [list $sched_x1 $sched_y2 $sched_x2 $core_uy]

# the edge gaps carry the columns' write control routes, so they hold logic only beside the middle channel
lassign [microns [$beam_inst(1) getBBox]] west_x1 - - channel_y1
lassign [microns [$beam_inst(2) getBBox]] - channel_y2
lassign [microns [$beam_inst(5) getBBox]] - - east_x2
foreach {x1 x2} [list $core_x $west_x1 $east_x2 $core_ux] {
  create_blockage -soft -region [list $x1 $core_y $x2 [expr {$channel_y1 - $gap_logic_reach}]]
  create_blockage -soft -region [list $x1 [expr {$channel_y2 + $gap_logic_reach}] $x2 $core_uy]
}

# Beyond the port cells, the middle channel beside the columns is kept for the routes of the
# ingress and output buses and of the write data pins of beams 1, 2, 5 and 6, so the ingress FIFO
# and the writer go to the spine.
lassign [microns [$beam_inst(1) getBBox]] - - west_column_x2
lassign [microns [$beam_inst(5) getBBox]] east_column_x1
create_blockage -soft -region [list [expr {$core_x + $port_logic_reach}] $channel_y1 $west_column_x2 $channel_y2]
create_blockage -soft -region [list $east_column_x1 $channel_y1 [expr {$core_ux - $port_logic_reach}] $channel_y2]

# taps, with one at each row end and the rows stopping at the macro halos
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# The channels beside the schedule memory carry the routes of its ports, the ring ports and the
# write data of beams 3 and 7 to the north edge. Their rows go, with the taps in them, so that no
# repair buffer and no rail via takes their tracks.
set removed 0
foreach {x1 x2} [list $column_x1 $sched_x1 $sched_x2 $column_x2] {
  set x1 [expr {round($x1 * $dbu)}]
  set x2 [expr {round($x2 * $dbu)}]
  set y1 [expr {round(($sched_y1 - $macro_halo) * $dbu)}]
  set row_boxes {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1} {
      lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbRow_destroy $row
      incr removed
    }
  }

  # only the taps of removed rows go; the full rows above the memories keep theirs
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach row_box $row_boxes {
      lassign $row_box row_x1 row_y1 row_x2 row_y2
      if {[$box xMin] >= $row_x1 && [$box xMax] <= $row_x2 && [$box yMin] >= $row_y1 && [$box yMax] <= $row_y2} {
        odb::dbInst_destroy $inst
        break
      }
    }
  }
}
puts "$removed rows removed beside the schedule memory"

# utilization over the rows that the macros and halos leave free
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
puts [format "die %.2f x %.2f um (%.0f um2), spine %.1f um, schedule memory side channels %.1f and %.1f um" \
  $die_width $die_height [expr {$die_width * $die_height}] $spine $sched_west_channel $sched_east_channel]
puts [format "core %.0f um2, free of macros and halos %.0f um2" \
  [expr {($core_ux - $core_x) * ($core_uy - $core_y)}] $free_area]
puts [format "utilization %.1f %% (target %.1f %%)" [expr {100.0 * $placed_area / $free_area}] \
  [expr {100.0 * $target_utilization}]]

write_db $results/$design.odb
write_def $results/$design.def
