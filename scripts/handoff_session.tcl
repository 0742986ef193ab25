proc fail {message} {
  puts "$::check_name: FAIL $message"
  exit 1
}

proc need_files {args} {
  foreach file $args {
    if {![file readable $file]} {
      fail "cannot read $file"
    }
  }
}

# The timer only warns about an object that matches nothing or a parasitic net that it passes by,
# so a step fails on every warning or error that it prints.
proc run_clean {label command} {
  utl::teeStringBegin
  set stopped [catch {uplevel 1 $command} result]
  set log [utl::teeStringEnd]
  if {$stopped} {
    fail "$label stopped: $result"
  }
  set messages [regexp -all -inline -line {^.*\m(WARNING|ERROR|Warning|Error)\M.*$} $log]
  if {[llength $messages] > 0} {
    foreach message [lrange $messages 0 19] {
      puts "$::check_name: $message"
    }
    fail "$label printed [llength $messages] warnings or errors"
  }
}

# ports of the top module of a netlist as written by the router: direction, name, msb, lsb
proc netlist_ports {file design} {
  set channel [open $file]
  set ports {}
  set header {}
  set state before
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    switch $state {
      before {
        if {[regexp "^module\\s+$design\\s*\\((.*)\$" $line -> rest]} {
          append header $rest
          set state header
          if {[string match *)\;* $line]} {
            set state body
          }
        }
      }
      header {
        append header " $line"
        if {[string match *)\;* $line]} {
          set state body
        }
      }
      body {
        if {[regexp {^\s*endmodule} $line]} {
          set state done
          break
        }
        if {![regexp {^\s*(input|output|inout)\M} $line]} {
          continue
        }
        if {[regexp {^\s*(input|output|inout)\s+\[(\d+):(\d+)\]\s*([A-Za-z_][A-Za-z0-9_]*)\s*;\s*$} $line \
               -> direction msb lsb name]} {
          lappend ports [list $direction $name $msb $lsb]
        } elseif {[regexp {^\s*(input|output|inout)\s+([A-Za-z_][A-Za-z0-9_]*)\s*;\s*$} $line -> direction name]} {
          lappend ports [list $direction $name - -]
        } else {
          close $channel
          fail "$file:$number cannot be read: $line"
        }
      }
    }
  }
  close $channel
  if {$state ne "done"} {
    fail "$file holds no complete module $design"
  }
  set listed [lsort [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} [string map {) " " ; " "} $header]]]
  set declared [lsort [lmap port $ports {lindex $port 1}]]
  if {$listed ne $declared || [llength $ports] == 0} {
    fail "$file: the ports of module $design and their declarations differ"
  }
  return $ports
}

# every bit of the ports, as the abstract and the timer name them
proc port_bits {ports} {
  set bits {}
  foreach port $ports {
    lassign $port direction name msb lsb
    if {$msb eq "-"} {
      dict set bits $name $direction
      continue
    }
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
      dict set bits "$name\[$bit\]" $direction
    }
  }
  return $bits
}

# cells and memories of one corner alone
# With several corners loaded, a fast view took the slow corner's clock-to-output.
proc read_corner_libraries {corner} {
  set tags {ss_100C_1v60 ss tt_025C_1v80 tt ff_n40C_1v95 ff}
  if {![dict exists $tags $corner]} {
    fail "no corner $corner, only [dict keys $tags]"
  }
  set kit $::env(PDK_ROOT)/sky130A/libs.ref
  set tech_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
  set cell_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
  set cell_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  set macro_lefs $::env(MACRO_LEFS)
  set macro_libs [lsearch -all -inline $::env(MACRO_LIBS) *_[dict get $tags $corner].lib]
  if {[llength $macro_lefs] == 0 || [llength $macro_libs] != [llength $macro_lefs]} {
    fail "the memories have [llength $macro_lefs] LEF views and [llength $macro_libs] timing views at $corner"
  }
  need_files $tech_lef $cell_lef $cell_lib {*}$macro_lefs {*}$macro_libs
  run_clean "reading the libraries of $corner" {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
      read_lef $lef
    }
    read_liberty $cell_lib
    foreach lib $macro_libs {
      read_liberty $lib
    }
  }
}
