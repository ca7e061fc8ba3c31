# laypnr's own commands at the flow's hooks

proc hook_report {} {
  report_failing_paths -format tsv -max_count 200 -file $::out_dir/reports/failing_paths.tsv
}

# Last timing repair on the routed and extracted database: repair, reroute and extract again,
# with rounds that make things worse taken back.
proc hook_routed_repair {} {
  set design_args {}
  if {[info exists ::routed_design_args]} {
    set design_args $::routed_design_args
  }
  set hold_margin [expr {[info exists ::eco_hold_margin] ? $::eco_hold_margin : 0}]
  set setup_margin [expr {[info exists ::eco_setup_margin] ? $::eco_setup_margin : 0}]
  set options {}
  if {[info exists ::routed_hold] && !$::routed_hold} {
    lappend options -skip_hold
  }
  if {[info exists ::routed_skip_design] && $::routed_skip_design} {
    lappend options -skip_design
  }
  repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin -design_args $design_args \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] {*}$options
}

# Small edits on the routed database: the first call opens the session before the edits, the
# second places and routes what changed and extracts again.
proc hook_edits_begin {} {
  follow_edits
}

proc hook_edits_end {} {
  set result [follow_edits -detailed -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]]
  global_route -end_incremental
  return $result
}

# Setup repair on the global routes, on the cells of failing paths alone
proc hook_route_setup_repair {} {
  repair_timing -setup -setup_margin $::setup_margin -few_cells
}

# Places, routes and times the edits made since the last call, within the session of edits_begin
proc hook_edits_follow {} {
  follow_edits
}

# Routing layers of the static nets, which the router and the repairs keep to
proc hook_static_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}
