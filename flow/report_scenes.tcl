# Figures of a stage with clock trees: area, slack per clock and scene, clock arrival per clock

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
array set master_count {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master isFiller]} {
    continue
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set figures [list \
  [list level $level] \
  [list cells $cells] \
  [list cell_area_um2 [format %.1f $cell_area]] \
  [list utilization_pct [format %.2f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]] \
  [list overflow $::overflow]]

# Slack by scene and clock, in ps
set timing_report $out_dir/reports/timing.rpt
close [open $timing_report w]
foreach scene $scene_names {
  set_mode $scene
  foreach clock [lsort [lmap clock_object [all_clocks] {get_name $clock_object}]] {
    set worst_setup [find_timing_paths -scene $scene -path_group $clock -path_delay max \
      -group_path_count 1 -endpoint_path_count 1]
    set worst_hold [find_timing_paths -scene $scene -path_group $clock -path_delay min \
      -group_path_count 1 -endpoint_path_count 1]
    set failing [find_timing_paths -scene $scene -path_group $clock -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set failing_hold [find_timing_paths -scene $scene -path_group $clock -path_delay min \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path $failing {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    set setup [expr {[llength $worst_setup] ? [format %.1f [get_property [lindex $worst_setup 0] slack]] : "none"}]
    set hold [expr {[llength $worst_hold] ? [format %.1f [get_property [lindex $worst_hold 0] slack]] : "none"}]
    lappend figures [list $scene.$clock.setup_ps $setup] [list $scene.$clock.tns_ps [format %.1f $tns]] \
      [list $scene.$clock.setup_failing [llength $failing]] [list $scene.$clock.hold_ps $hold] \
      [list $scene.$clock.hold_failing [llength $failing_hold]]
  }
  foreach group {max min} {
    report_checks -scene $scene -path_delay $group -group_path_count 3 -endpoint_path_count 1 \
      -fields {fanout capacitance slew} -digits 1 >> $timing_report
  }
}
set_mode func_slow

# Clock insertion and the spread of arrivals at register clock pins per corner, in ps
foreach scene {func_slow func_fast} {
  set_mode $scene
  foreach clock [lsort [lmap clock_object [all_clocks] {get_name $clock_object}]] {
    with_output_to_variable text [list report_clock_latency -scenes $scene -clocks $clock -digits 1]
    if {[regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+)\s+latency\n\s*([-\d.]+)\s+skew} $text -> low high spread]} {
      lappend figures [list $scene.$clock.latency_min_ps $low] [list $scene.$clock.latency_max_ps $high] \
        [list $scene.$clock.spread_ps $spread]
    }
  }
}
file delete $out_dir/reports/clock_skew.rpt $out_dir/reports/clock_latency.rpt
foreach scene $scene_names {
  set_mode $scene
  report_clock_skew -scenes $scene -digits 1 >> $out_dir/reports/clock_skew.rpt
  report_clock_latency -scenes $scene -digits 1 >> $out_dir/reports/clock_latency.rpt
}
set_mode func_slow

report_cell_usage > $out_dir/reports/cell_usage.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/electrical.rpt
run_hook report

set figure_file [open $out_dir/reports/figures.tsv w]
foreach figure $figures {
  puts $figure_file [join $figure \t]
  puts [format "Figure %-40s %s" {*}$figure]
}
close $figure_file
