source $::env(FLOW_SETTINGS)

# libraries and the patched layout
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PATCHED_DEF)
set block [ord::get_db_block]
set work $::env(ECO_WORK)

# touched nets
set touched [dict create]
set stream [open $::env(TOUCHED_NETS)]
gets $stream header
if {$header ne "net\trole"} {
  utl::error FLW 140 "$::env(TOUCHED_NETS): header is '$header'"
}
while {[gets $stream line] >= 0} {
  if {[llength [split $line \t]] != 2} {
    utl::error FLW 141 "$::env(TOUCHED_NETS): line not read: $line"
  }
  lassign [split $line \t] name role
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] ne "NULL"} {
    utl::error FLW 142 "touched net $name is missing, special or still wired"
  }
  dict set touched $name $role
}
close $stream
if {[dict size $touched] == 0} {
  utl::error FLW 143 "$::env(TOUCHED_NETS) lists no net"
}

# The router moves neighbours and clock trunks, whatever their wire type or dont_touch, so every
# other net is held as special wiring, which the routers take as fixed shapes.
set held {}
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    set walk [odb::dbWireShapeItr]
    $walk begin $wire
    while {[$walk next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held $net
}
puts "eco route: [llength $held] nets held with $shapes shapes, [dict size $touched] to route"

# The flow's clock layers serve only clock nets that reach no register clock pin, so a leaf routes
# on the signal layers there too.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_route -verbose

# A call that leaves a violation or two among the spares' pins is followed by another, which goes on
# from its wires.
for {set call 1} {$call <= 3} {incr call} {
  file delete $work/route_drc.rpt
  detailed_route -output_drc $work/route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer
  if {![file exists $work/route_drc.rpt] || [file size $work/route_drc.rpt] == 0} {
    break
  }
  puts "eco route: detailed routing call $call leaves violations"
}
if {[file exists $work/route_drc.rpt] && [file size $work/route_drc.rpt] > 0} {
  utl::error FLW 144 "detailed routing leaves violations after three calls, see $work/route_drc.rpt"
}

# every touched net wired
dict for {name role} $touched {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 145 "touched net $name has no wire after routing"
  }
  set layers [dict create]
  set walk [odb::dbWireShapeItr]
  $walk begin [$net getWire]
  while {[$walk next $shape]} {
    if {![$shape isVia]} {
      dict incr layers [[$shape getTechLayer] getName]
    }
  }
  puts [format "eco route: %-10s %s, %.1f um on %s" $role $name \
    [expr {[[$net getWire] getLength] / double([$block getDbUnitsPerMicron])}] [lsort [dict keys $layers]]]
}

# antenna ratios of the new wires
set antennas 0
dict for {name role} $touched {
  incr antennas [check_antennas -net $name]
}
if {$antennas > 0} {
  utl::error FLW 146 "the touched nets have $antennas antenna violations"
}

# The held nets leave without wires, since the splice takes only the touched nets from here, and a
# patch of a held wire can be too small for a special path in DEF.
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $work/routed.def
