# Lane FIFO Gray pointer buses at one corner and mode: for each bit, the launching register's clock
# arrival and the data arrival at the first synchronizer stage, written to CHECK_OUT

source [file dirname [info script]]/check_design.tcl

set out [open [check_env CHECK_OUT] w]
puts $out [join {bus bit launch_pin launch_clock capture_clock launch_clock_ps arrival_ps startpoints} \t]

# Clocks of each register clock pin
array set clocks_at {}
foreach clock [all_clocks] {
  foreach clock_pin [all_registers -clock [get_name $clock] -clock_pins] {
    lappend clocks_at([get_full_name $clock_pin]) [get_name $clock]
  }
}
proc clocks_of {pin} {
  set name [get_full_name $pin]
  if {![info exists ::clocks_at($name)]} {
    return none
  }
  return [join [lsort $::clocks_at($name)] +]
}

# Both pointers cross through sync_cell, whose first stage is the only register named stage1 in a
# Gray synchronizer.
set stage1_pins [get_pins -quiet -hierarchical *gray_sync*stage1*/D]
if {![llength $stage1_pins]} {
  check_fail "no Gray synchronizer first stages in $top"
}
foreach pin $stage1_pins {
  set name [get_full_name $pin]
  if {![regexp {^(.*)g_gray_sync\[(\d+)\]\.(u_\w+_gray_sync)\.} $name -> prefix bit sync]} {
    check_fail "unexpected synchronizer name $name"
  }
  set bus $prefix$sync

  # The launching register is the only start point behind the first stage.
  set starts [get_fanin -to $pin -startpoints_only -flat]
  set registers [lsearch -all -inline -not [lmap start $starts {
    expr {[get_property $start is_register_clock] ? $start : ""}}] {}]
  set capture_clock none
  foreach cell_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $cell_pin is_register_clock]} {
      set capture_clock [clocks_of $cell_pin]
    }
  }
  if {[llength $registers] != 1} {
    puts $out [join [list $bus $bit - - $capture_clock - - [llength $starts]] \t]
    continue
  }
  set launch [lindex $registers 0]

  # Latest arrival of a rising launch at the clock pin and of the data at D, clock latency
  # included, so that their difference is the end-to-end delay and their spread the bus skew.
  # Before the trees the clocks are ideal, and the timer's arrival at a clock pin would still
  # carry the delay of the unbuffered clock net, which the data path does not see.
  if {$::clock_tree_built} {
    set launch_arrival [get_property $launch arrival_max_rise]
  } else {
    set launch_arrival 0.0
  }
  set paths [find_timing_paths -from $launch -to $pin -path_delay max -unconstrained]
  if {![llength $paths] || $launch_arrival eq ""} {
    check_fail "no timed path from [get_full_name $launch] to $name"
  }
  set points [get_property [lindex $paths 0] points]
  set arrival [get_property [lindex $points end] arrival]
  puts $out [join [list $bus $bit [get_full_name $launch] [clocks_of $launch] $capture_clock \
    [format %.2f $launch_arrival] [format %.2f $arrival] [llength $starts]] \t]
}
close $out
puts "CHECK-DONE [llength $stage1_pins] synchronizer bits"
