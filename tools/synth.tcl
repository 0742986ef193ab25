lassign $argv out_dir sdc memory_libs
set rtl_files [lrange $argv 3 end]
if {$out_dir eq "" || $sdc eq "" || $memory_libs eq "" || ![llength $rtl_files]} {
  error "usage: gatesyn tools/synth.tcl OUT_DIR SDC MEMORY_LIB,MEMORY_LIB.. RTL_FILES.."
}
file mkdir $out_dir
set_thread_count 8

# libraries, memories last
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty {*}[split $memory_libs ,]
read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# cells left out
# probe cells carry metal on every layer
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*}
# these need a second supply or an isolation domain, which the block lacks
set_dont_use {sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__macro_sparecell}
# delay cells stay for hold repair in layout
set_dont_use {sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s* sky130_fd_sc_hd__clkdlybuf4s*}
# the block has no three-state bus
set_dont_use {sky130_fd_sc_hd__ebufn_* sky130_fd_sc_hd__einvn_* sky130_fd_sc_hd__einvp_*}
# the block has no latch, so one built by mistake stops synthesis here
set_dont_use {sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*}
# Layout swaps every flop for sdfxtp, whose plain form is dfxtp, so flops
# with set, reset, enable, inverted output or scan are left out.
set_dont_use {sky130_fd_sc_hd__dfb* sky130_fd_sc_hd__dfr* sky130_fd_sc_hd__dfs* sky130_fd_sc_hd__dfxbp_*}
set_dont_use {sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*}

# registers
# Registers stay as the RTL names and stores them, also those equal or
# constant from reset on, so that the netlist pairs with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules are kept only to name their cells. Logic is optimised across
# them, and the netlist is written flat.
set_keep_hierarchy -all -across

# clock gates
# Every register group of two bits or more that shares a load enable gets an integrated gate, its test
# enable tied low here and joined to scan_en in layout. Left out: synchronizer and reset synchronizer
# stages, the groups that the workload loads in nearly every cycle (the writer's copy of the loop's
# count, the output's next beam), where a gate costs more than it saves, and the state loop, whose
# registers are already behind the pipeline gate, where a second gate's branch came 0.6 ns late.
# The gates stay off unless asked for, until the layout meets its clock targets with them.
if {[info exists ::env(SYNTH_CLOCK_GATES)] && $::env(SYNTH_CLOCK_GATES)} {
  set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_4 -min_bits 2 -max_bits 32 -except {
    u_ingress_fifo/u_*_sync/* u_ring_node/u_*_sync/* u_rst_*/*
    u_writer/*consumed_seen* u_output/next_beam* u_regs/running_seen* u_state_loop/*
  }
}

read_rtl -top swa {*}$rtl_files
link_design swa

# module of each instance, for the counts
set modules [dict create]
foreach instance [get_cells -hierarchical -filter "is_hierarchical == 1"] {
  regsub {__[0-9a-f]+$} [get_property $instance ref_name] {} module
  dict set modules [get_full_name $instance] $module
}

# the constraints take the memories' derate by corner
set ::env(SIGNOFF_CORNER) ss_100C_1v60
set ::env(SIGNOFF_ROLE) slow
read_sdc -read_dir /opt/signoff $sdc

# a late derate 5% above the constraints', as room for what layout loses
set_timing_derate -late -cell_delay 1.10

synthesize -stages $out_dir/stages

report_results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 4 > $out_dir/paths.txt
report_check_types -violators > $out_dir/limits.txt
report_self_check > $out_dir/self_check.txt

write_netlist -flat -paths $out_dir/swa.v
write_reference -findings $out_dir/reference.found $out_dir/reference.v
write_register_record -flat $out_dir/registers.tsv

# names of flattened arrays
# The sign-off's RTL reader makes each of these arrays one vector, first element in the top bits, where
# synthesis names a bit by all its indexes. Their registers and output nets are renamed to the vector's
# bits (partial_i[245] for partial_i[0][0][0]) in the netlist, the record and the equivalence hints, so
# that they pair with the RTL by name. Every one of them is declared with rising ranges ([0:7]).
set flattened_arrays {
  u_cordic.x_in u_cordic.y_in u_cordic.z_in
  u_farrow.partial_i u_farrow.partial_q u_farrow.branch_i u_farrow.branch_q
  u_farrow.product_i u_farrow.product_q u_farrow.mu_first u_farrow.mu_second
}
set indexed_name {^(.*[^]])((?:\[[0-9]+\])+)$}

# index ranges, from every bit of the record, removed ones too
set channel [open $out_dir/registers.tsv]
set record [split [string trimright [read $channel] \n] \n]
close $channel
set ranges [dict create]
foreach line $record {
  set source [string map {/ .} [lindex [split $line \t] 0]]
  if {![regexp $indexed_name $source -> array indexes] || $array ni $flattened_arrays} {
    continue
  }
  set indexes [regexp -all -inline {[0-9]+} $indexes]
  if {![dict exists $ranges $array]} {
    dict set ranges $array [lmap index $indexes { list $index $index }]
  }
  if {[llength $indexes] != [llength [dict get $ranges $array]]} {
    error "$source has another number of indexes than the other bits of $array"
  }
  dict set ranges $array [lmap index $indexes range [dict get $ranges $array] {
    list [expr {min($index, [lindex $range 0])}] [expr {max($index, [lindex $range 1])}]
  }]
}
foreach array $flattened_arrays {
  if {![dict exists $ranges $array]} {
    error "no register of $array is left to rename"
  }
}

# vector bit of each register, the last element lowest
set flat_names [dict create]
foreach line $record {
  regsub {\$.*} [lindex [split $line \t] 2] {} name
  if {![regexp $indexed_name $name -> array indexes] || ![dict exists $ranges $array]} {
    continue
  }
  set indexes [regexp -all -inline {[0-9]+} $indexes]
  set bit [lindex $indexes end]
  set stride [expr {[lindex [dict get $ranges $array] end 1] + 1}]
  for {set level [expr {[llength $indexes] - 2}]} {$level >= 0} {incr level -1} {
    lassign [lindex [dict get $ranges $array] $level] low high
    incr bit [expr {($high - [lindex $indexes $level]) * $stride}]
    set stride [expr {$stride * ($high - $low + 1)}]
  }
  dict set flat_names $name $array\[$bit\]
}
if {[llength [lsort -unique [dict values $flat_names]]] != [dict size $flat_names]} {
  error "two registers of the flattened arrays take one name"
}

# netlist
set escaped_name "\\\\((?:[join [lmap array $flattened_arrays { string map {. \\.} $array }] |])(?:\\\[\[0-9\]+\\\])+)\[$ \]"
set input [open $out_dir/swa.v]
set output [open $out_dir/swa.v.renamed w]
while {[gets $input line] >= 0} {
  set places {}
  foreach {match place} [regexp -all -inline -indices $escaped_name $line] {
    set places [linsert $places 0 $place]
  }
  foreach place $places {
    set name [string range $line {*}$place]
    if {[dict exists $flat_names $name]} {
      set line [string replace $line {*}$place [dict get $flat_names $name]]
    } elseif {[regexp {^[^[]*\[[0-9]+\]$} $name]} {
      error "the netlist already has a net or cell $name"
    }
  }
  puts $output $line
}
close $input
close $output
file rename -force $out_dir/swa.v.renamed $out_dir/swa.v

# record and hints, whose instances are named with . and / between levels
proc rename_instances {path separator flat_names} {
  set channel [open $path]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set channel [open $path.renamed w]
  foreach line $lines {
    set fields [split $line \t]
    regexp {^([^$]*)(.*)$} [lindex $fields 2] -> name tag
    set name [string map [list $separator .] $name]
    if {[llength $fields] > 2 && [dict exists $flat_names $name]} {
      lset fields 2 [string map [list . $separator] [dict get $flat_names $name]]$tag
    }
    puts $channel [join $fields \t]
  }
  close $channel
  file rename -force $path.renamed $path
}
rename_instances $out_dir/registers.tsv . $flat_names
rename_instances $out_dir/stages/ladder.txt / $flat_names

write_cell_counts -netlist $out_dir/swa.v -top swa $out_dir/cell_counts.txt

# cells by module, each module's own cells without those of modules below it
set tally [dict create]
foreach cell [get_cells -hierarchical] {
  set owner [file dirname [get_full_name $cell]]
  while {$owner ne "." && ![dict exists $modules $owner]} { set owner [file dirname $owner] }
  set module [expr {$owner eq "." ? "swa" : [dict get $modules $owner]}]
  set register [string match sky130_fd_sc_hd__dfxtp_* [get_property $cell ref_name]]
  dict incr tally $module,cells
  dict incr tally $module,registers $register
  if {![dict exists $tally $module,area]} { dict set tally $module,area 0.0 }
  dict set tally $module,area [expr {[dict get $tally $module,area] + [get_property $cell area]}]
  dict set tally $module,owners $owner 1
}
set total_cells 0
set total_registers 0
set lines {}
foreach module [lsort -unique [lmap key [dict keys $tally *,cells] { lindex [split $key ,] 0 }]] {
  set cells [dict get $tally $module,cells]
  set registers [dict get $tally $module,registers]
  incr total_cells $cells
  incr total_registers $registers
  lappend lines [format "%-18s %9d %9d %9d %14.1f" $module [dict size [dict get $tally $module,owners]] \
    $cells $registers [dict get $tally $module,area]]
}
set counts [open $out_dir/counts.txt w]
puts $counts "# cells by module, written by tools/synth.tcl from the synthesized netlist"
puts $counts [format "%-18s %9s %9s %9s %14s" module instances cells registers area_um2]
puts $counts [join $lines \n]
puts $counts [format "%-18s %9s %9d %9d" total "" $total_cells $total_registers]
close $counts
