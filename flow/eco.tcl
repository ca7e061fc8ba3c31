# Timing ECO on the routed database: extracted wires, repair and reroute of what misses

source [file dirname [info script]]/common.tcl
source $flow_dir/checks.tcl
source $flow_dir/scenes.tcl

read_db $::env(LAYOUT_IN)
define_scenes
source $platform/setRC.tcl
reread_modes
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func

# ECO slew limit, where the level sets one below the libraries'
if {[info exists eco_slew_limit]} {
  foreach mode {func shift} {
    set_mode $mode
    set_max_transition $eco_slew_limit [current_design]
  }
  set_mode func
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
proc worst_slack {side} {
  sta::time_sta_ui [sta::worst_slack_cmd $side]
}

# Slew and load limits in both modes: the nets of the pins that break one
proc limit_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach mode {func shift} {
    set_mode $mode
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
    foreach line [split $text \n] {
      if {![regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line - pin_name]} {
        continue
      }
      if {[regexp {^(.*)/([^/]+)$} $pin_name - inst_name term_name] &&
          [set inst [$block findInst $inst_name]] ne "NULL"} {
        set net [[$inst findITerm $term_name] getNet]
      } elseif {[set bterm [$block findBTerm $pin_name]] ne "NULL"} {
        set net [$bterm getNet]
      } else {
        stop_flow "limit report names $pin_name, which is no pin or port"
      }
      if {$net ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  set_mode func
  return [dict values $nets]
}

set setup_before [worst_slack max]
set hold_before [worst_slack min]
set limit_nets_before [limit_nets]
puts [format "ECO: before, worst setup %.1f ps, worst hold %.1f ps, %d nets over a slew or load limit" \
  $setup_before $hold_before [llength $limit_nets_before]]

# Only a routed design that misses gets rounds of repair and rerouting. Design repair on routed
# wires also buffers every long net for sharper edges, 2,441 buffers at the top that the router
# could not place, so every net that keeps its limits is held while it runs. Nets of ports under
# case analysis in both modes (scan_mode) are repaired too.
if {$setup_before < 0 || $hold_before < 0 || [llength $limit_nets_before]} {
  set held {}
  if {[llength $limit_nets_before]} {
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && ![$net isDoNotTouch] && [lsearch -exact $limit_nets_before $net] < 0} {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
  }
  set ::routed_design_args {-case_ports}
  run_hook routed_repair
  foreach net $held {
    $net setDoNotTouch 0
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  puts [format "ECO: after, worst setup %.1f ps, worst hold %.1f ps, %d nets over a slew or load limit" \
    [worst_slack max] [worst_slack min] [llength [limit_nets]]]
  detailed_route -check_only -output_drc $out_dir/reports/route_drc.rpt
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    stop_flow "the ECO's route left $violations violations, see reports/route_drc.rpt"
  }
} else {
  puts "ECO: nothing misses, the routed database goes on as it is"
}

# Shift-mode inputs
# The inputs count from one test_clk register chosen for both corners at once, which the fast
# scene read 16.6 ps later than sign-off's own fast-corner choice. So every input path whose hold
# in shift at FF has less than eco_input_hold_margin in hand gets delay cells at its endpoint.
# The lane resets also reach the partitions' core-side registers, which in a flat reading of both
# levels take test_clk about 90 ps after the inputs' reference, through no arc of the partition's
# timing view. Each lane reset gets delay cells ahead of its partition pin until the way from its
# port takes eco_partition_reset_delay at FF.
proc earliest_arrival {scene pin} {
  with_output_to_variable text [list report_arrival -scene $scene $pin]
  if {![regexp {\^\) r ([-\d.]+):[-\d.]+ f ([-\d.]+):} $text - rise fall]} {
    stop_flow "no arrival at [get_full_name $pin] in $scene"
  }
  return [expr {min($rise, $fall)}]
}

proc reset_delay {port pin} {
  expr {[earliest_arrival shift_fast [get_pins $pin]] - [earliest_arrival shift_fast [get_ports $port]]}
}

set_mode shift
set endpoints {}
if {[info exists eco_input_hold_margin]} {
  foreach path [find_timing_paths -scene shift_fast -from [all_inputs] -path_delay min \
      -slack_max $eco_input_hold_margin -group_path_count 100000 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  puts "ECO: [llength $endpoints] shift inputs under $eco_input_hold_margin ps of hold at FF"
}
set short_resets {}
if {[info exists eco_partition_reset_delay]} {
  foreach member $partition_order {
    for {set lane 0} {$lane < 4} {incr lane} {
      set port rx_lane_rst_n_[expr {4 * [lsearch -exact $partition_order $member] + $lane}]
      set pin ${partition_prefix}${member}/rx_lane_rst_n_$lane
      if {[reset_delay $port $pin] < $eco_partition_reset_delay} {
        lappend short_resets [list $port $pin]
      }
    }
  }
  puts "ECO: [llength $short_resets] lane resets under $eco_partition_reset_delay ps to their partition pin at FF"
}
if {[llength $endpoints] || [llength $short_resets]} {
  run_hook edits_begin
  foreach endpoint $endpoints {
    set added 0
    while {$added < 4} {
      set worst [find_timing_paths -scene shift_fast -to [get_pins $endpoint] -path_delay min]
      if {[get_property [lindex $worst 0] slack] >= $eco_input_hold_margin} {
        break
      }
      insert_buffer -buffer_cell $eco_delay_cell -load_pins [get_pins $endpoint] -buffer_name input_hold
      estimate_parasitics -placement
      incr added
    }
    puts "ECO: $added delay cells ahead of $endpoint"
  }
  foreach pair $short_resets {
    lassign $pair port pin
    set added 0
    while {[reset_delay $port $pin] < $eco_partition_reset_delay && $added < 12} {
      insert_buffer -buffer_cell $eco_delay_cell -load_pins [get_pins $pin] -buffer_name reset_delay
      estimate_parasitics -placement
      incr added
    }
    puts [format "ECO: %d delay cells ahead of %s, %.1f ps from %s" $added $pin [reset_delay $port $pin] $port]
  }
  run_hook edits_end
  # The edits took every filler out, and the rows need them to carry the n-well to the taps.
  filler_placement $fill_cells
  global_connect
  detailed_route -check_only -output_drc $out_dir/reports/input_hold_drc.rpt
  if {[detailed_route_num_drvs] > 0} {
    stop_flow "the route after the delay cells left [detailed_route_num_drvs] violations"
  }
}
set_mode func
check_supplies place

write_db $out_dir/$level.odb
write_def $out_dir/$level.def
set overflow 0
source $flow_dir/report_scenes.tcl
puts "ECO written to $out_dir"
