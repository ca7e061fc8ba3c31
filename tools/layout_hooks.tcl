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
  repair_routed_timing -rounds 3 -setup_margin 0 -hold_margin 0 -design_args $design_args \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
}
