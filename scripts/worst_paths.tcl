# Worst setup paths of every clock at one corner and mode, one report per clock in CHECK_OUT

# Timing views of blocks that the top reads as cells, ahead of its link. They use the kit's units
# (ps, fF), so reading them before the kit's libraries changes no unit.
foreach library [expr {[info exists ::env(WORST_LIBERTY)] ? $::env(WORST_LIBERTY) : {}}] {
  if {![file exists $library]} {
    puts "CHECK-FAIL no library $library"
    exit 1
  }
  read_liberty $library
}

source [file dirname [info script]]/check_design.tcl

set count [check_env WORST_COUNT]
set out_dir [check_env CHECK_OUT]
file mkdir $out_dir

# The first search prints its warnings here, so that the reports hold paths alone. In the flat
# session every later search repeats the one that the lane clocks share no period with core_clk,
# which their clock groups make harmless, so it is kept out of the reports.
report_worst_slack -max -digits 1
suppress_msg 1010

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set listing [open $out_dir/clocks.txt w]
foreach clock $clocks {
  report_checks -to [get_clocks $clock] -path_delay max -group_path_count $count -endpoint_path_count 1 \
    -format full_clock_expanded -fields {input_pin net} -digits 2 -no_line_splits > $out_dir/$clock.rpt
  puts $listing $clock
}
close $listing
puts "CHECK-DONE [llength $clocks] clocks"
