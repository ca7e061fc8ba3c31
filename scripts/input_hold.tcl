# Ten worst hold paths from the inputs at one corner and mode, as one session of one corner reads
# them, written to CHECK_OUT

# Timing views of blocks that the top reads as cells, ahead of its link
foreach library [expr {[info exists ::env(INPUT_HOLD_LIBERTY)] ? $::env(INPUT_HOLD_LIBERTY) : {}}] {
  if {![file exists $library]} {
    puts "CHECK-FAIL no library $library"
    exit 1
  }
  read_liberty $library
}

source [file dirname [info script]]/check_design.tcl

report_checks -from [all_inputs] -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -format end -digits 1 > [check_env CHECK_OUT]
puts "CHECK-DONE input hold"
