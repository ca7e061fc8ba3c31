# Placement figures: utilization, cells, slack per clock and worst paths

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

set figures [list \
  [list level $level] \
  [list die_width_um [expr {double([[$block getDieArea] dx]) / $dbu}]] \
  [list die_height_um [expr {double([[$block getDieArea] dy]) / $dbu}]] \
  [list core_width_um [expr {double([$core dx]) / $dbu}]] \
  [list core_height_um [expr {double([$core dy]) / $dbu}]] \
  [list core_area_um2 $core_area] \
  [list cells $cells] \
  [list cell_area_um2 $cell_area] \
  [list tap_area_um2 $tap_area] \
  [list macro_area_um2 $macro_area] \
  [list utilization_pct $utilization] \
  [list overflow $::overflow]]

# Slack by clock, in ns
set timing_report $out_dir/reports/timing.rpt
close [open $timing_report w]
foreach clock [lsort [lmap clock_object [all_clocks] {get_name $clock_object}]] {
  set failing [find_timing_paths -path_group $clock -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set worst_setup [find_timing_paths -path_group $clock -path_delay max \
    -group_path_count 1 -endpoint_path_count 1]
  set worst_hold [find_timing_paths -path_group $clock -path_delay min \
    -group_path_count 1 -endpoint_path_count 1]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set setup [expr {[llength $worst_setup] ? [get_property [lindex $worst_setup 0] slack] : "none"}]
  set hold [expr {[llength $worst_hold] ? [get_property [lindex $worst_hold 0] slack] : "none"}]
  lappend figures [list $clock.setup_slack_ps $setup] [list $clock.tns_ps $tns] \
    [list $clock.failing_endpoints [llength $failing]] [list $clock.hold_slack_ps $hold]
  report_checks -path_group $clock -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 3 >> $timing_report
}

report_design_area
report_cell_usage > $out_dir/reports/cell_usage.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/electrical.rpt
run_hook report

set figure_file [open $out_dir/reports/figures.tsv w]
foreach figure $figures {
  puts $figure_file [join $figure \t]
  puts [format "Figure %-32s %s" {*}$figure]
}
close $figure_file
