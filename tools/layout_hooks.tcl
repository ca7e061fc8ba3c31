# laypnr's own commands at the flow's hooks

proc hook_report {} {
  report_failing_paths -format tsv -max_count 200 -file $::out_dir/reports/failing_paths.tsv
}
