source [file dirname [info script]]/load.tcl

# every plain flop becomes its scan twin. SCD is tied to the flop's own Q until the chains are stitched,
# which holds the flop in shift and keeps a net of thousands of loads out of the first placement.
set db [ord::get_db]
set scan_bterm [$block findBTerm $scan_enable_port]
set scan_enable [$scan_bterm getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $scan_enable_port]
  $scan_bterm connect $scan_enable
}
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__e?df[a-z]+_[0-9]+$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set swapped 0
foreach inst $flops {
  set master [$inst getMaster]
  regexp {^(sky130_fd_sc_hd__)(.*)$} [$master getName] -> prefix cell
  set scan_master [$db findMaster ${prefix}s$cell]
  if {$scan_master eq "NULL"} {
    utl::error FLW 40 "[$inst getName] ([$master getName]) has no scan twin"
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  if {![dict exists $nets Q]} {
    dict set nets Q [odb::dbNet_create $block ${name}_q]
    [$scan_inst findITerm Q] connect [dict get $nets Q]
  }
  [$scan_inst findITerm SCD] connect [dict get $nets Q]
  incr swapped
}
puts "$swapped flops swapped for scan flops"

# Synthesis ties the test enable of the clock gates that it infers low. Each takes scan_en, as the
# pipeline gate does, so that every gate is open in shift and the chains pass through gated registers.
set gates 0
set ties {}
foreach inst [$block getInsts] {
  # the pipeline gate is the RTL's, and takes scan_en there
  if {![string match $clock_gate_cells [[$inst getMaster] getName]] || [$inst getName] eq $pipeline_gate} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || ![string match sky130_fd_sc_hd__conb_* [[[$driver getInst] getMaster] getName]]
      || [[$driver getMTerm] getName] ne "LO"} {
    utl::error FLW 43 "clock gate [$inst getName] has its test enable neither on [$scan_enable getName] nor tied low"
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  lappend ties [$driver getInst]
  incr gates
}
# tie cells left driving nothing go
set removed 0
foreach tie [lsort -unique $ties] {
  set loads 0
  foreach iterm [$tie getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    foreach iterm [$tie getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $tie
    incr removed
  }
}
puts "$gates inferred clock gates take [$scan_enable getName] as their test enable; $removed tie cells left unloaded are removed"

global_connect
check_supplies

write_db $results/$design.odb
write_def $results/$design.def
