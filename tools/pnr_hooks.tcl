# estimates from the extraction rules of one corner
proc use_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# clock trees with a skew limit, and with the given buffers alone where a list is given
proc build_clock_trees {max_skew cluster_size {buffers {}}} {
  if {[llength $buffers] > 0} {
    clock_tree_synthesis -max_skew $max_skew -sink_clustering_size $cluster_size -buf_list $buffers
  } else {
    clock_tree_synthesis -max_skew $max_skew -sink_clustering_size $cluster_size
  }
}

# a tree below one net alone, the rest left as it stands
proc build_clock_tree_below {net max_skew} {
  clock_tree_synthesis -clk_nets $net -max_skew $max_skew
}

# slew, load and fanout repair that also takes in ports held by case analysis
proc repair_design_with_constant_ports {} {
  repair_design -case_ports
}

# routing faults counted on the standing routes, without routing
proc check_routes {report} {
  detailed_route -check_only -output_drc $report
}

# setup, hold, slew and load repair on extracted parasitics, routed and extracted again each round;
# the slew repair takes in the scan enable's nets, which case analysis holds constant, and keeps the
# given percent of each slew and load limit in hand
proc repair_routed {setup_margin hold_margin rules bottom_layer top_layer {design_margin 0}} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -design_args [list -case_ports -slew_margin $design_margin -cap_margin $design_margin] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

# an edit session on the routed design, which route_net_edits closes
proc begin_net_edits {} {
  follow_edits
}

# the edited cells placed, their nets routed globally and in detail, and the session closed
proc route_net_edits {rules bottom_layer top_layer} {
  set result [follow_edits -detailed -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer] \
    -extract_args [list -ext_model_file $rules]]
  global_route -end_incremental
  puts "edits routed: $result"
}

# tracks of overflow that a global route leaves, from the total line of its congestion report
proc global_route_overflow {log} {
  if {![regexp -line {^Total\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+[0-9]+\s*/\s*[0-9]+\s*/\s*([0-9]+)\s*$} $log -> tracks]} {
    utl::error FLW 71 "the global router's log holds no congestion total"
  }
  return $tracks
}
