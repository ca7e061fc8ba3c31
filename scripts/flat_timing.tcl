# Setup and hold at the endpoints of every clock at one corner and mode, written to CHECK_OUT, with
# the worst paths in CHECK_REPORT

source [file dirname [info script]]/check_design.tcl

report_worst_slack -max -digits 1
set out [open [check_env CHECK_OUT] w]
puts $out [join {clock side worst_ps tns_ps failing} \t]
foreach clock [lsort [lmap clock_object [all_clocks] {get_name $clock_object}]] {
  foreach side {max min} {
    set worst [find_timing_paths -to [get_clocks $clock] -path_delay $side -group_path_count 1 \
      -endpoint_path_count 1]
    if {![llength $worst]} {
      puts $out [join [list $clock $side none 0.0 0] \t]
      continue
    }
    set worst_slack [tcl::mathfunc::min {*}[lmap path $worst {get_property $path slack}]]
    set failing [find_timing_paths -to [get_clocks $clock] -path_delay $side -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path $failing {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    puts $out [join [list $clock $side [format %.2f $worst_slack] [format %.2f $tns] [llength $failing]] \t]
  }
}
close $out

set report [check_env CHECK_REPORT]
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 -fields {slew cap} \
    -digits 1 >> $report
}
puts "CHECK-DONE [llength [all_clocks]] clocks"
