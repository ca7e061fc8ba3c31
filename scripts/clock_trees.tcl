# Clock arrival at every sink of every clock of one corner and mode, written to CHECK_OUT

source [file dirname [info script]]/check_design.tcl

if {!$::clock_tree_built} {
  check_fail "no clock tree buffers in $top"
}

set out [open [check_env CHECK_OUT] w]
puts $out [join {clock kind pin net driver arrival_ps} \t]
set sinks 0
array set drivers {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]

  # Rising-edge registers and macro clock pins. Clock gates are nodes of the tree, and lockup
  # latches only pass the chains on, so neither counts.
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    set kind [expr {[string match fakeram* $master] ? "macro" : "register"}]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      check_fail "no clock arrival at [get_full_name $pin]"
    }
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    if {![info exists drivers($net_name)]} {
      set drivers($net_name) port
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set drivers($net_name) [get_property [get_cells -of_objects $driver] ref_name]
      }
    }
    puts $out [join [list $clock_name $kind [get_full_name $pin] $net_name $drivers($net_name) \
      [format %.2f $arrival]] \t]
    incr sinks
  }
}
close $out
puts "CHECK-DONE $sinks clock sinks"
