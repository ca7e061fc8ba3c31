# Timing ECO on the routed database: extracted wires, repair and reroute of what misses

source [file dirname [info script]]/common.tcl
source $flow_dir/checks.tcl
source $flow_dir/scenes.tcl

read_db $::env(LAYOUT_IN)
route_static_nets
define_scenes
source $platform/setRC.tcl
reread_modes
propagate_clocks

# ECO slew limit, where the level sets one below the libraries'
if {[info exists eco_slew_limit]} {
  foreach scene $scene_names {
    set_mode $scene
    set_max_transition $eco_slew_limit [current_design]
  }
  set_mode func_slow
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
proc worst_slack {side} {
  sta::time_sta_ui [sta::worst_slack_cmd $side]
}

# Slew and load limits in both modes: the nets of the pins that break one
proc limit_nets {} {
  global scene_names
  set block [ord::get_db_block]
  set nets {}
  foreach scene $scene_names {
    set_mode $scene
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
  set_mode func_slow
  return [dict values $nets]
}

# Input ports of the flat reading
# An input's delay counts from the register nearest the mean clock arrival. Read flat, with the
# partitions' registers among the candidates, that reference moves by the partitions' offset from
# the top's own registers, and the flat reading of both levels took the hold of the listed ports
# up to 17 ps worse than this level alone does (release 1.2). Each of them gets delay cells right
# behind it until its worst hold at FF, in every mode where it is timed, reaches port_hold_margin.
# Their paths have far more setup slack than the cells take.
proc port_hold_slack {port} {
  set worst ""
  foreach scene {func_fast shift_fast} {
    set_mode $scene
    foreach path [find_timing_paths -scene $scene -from [get_ports $port] -path_delay min \
        -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  set_mode func_slow
  return $worst
}
if {[info exists port_hold_ports]} {
  set block [ord::get_db_block]
  set short_ports {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $port_hold_ports {
      if {[string match $pattern $name]} {
        set slack [port_hold_slack $name]
        if {$slack ne "" && $slack < $port_hold_margin} {
          lappend short_ports $name
        }
        break
      }
    }
  }
  puts "ECO: [llength $short_ports] input ports under $port_hold_margin ps of hold at FF"
  if {[llength $short_ports]} {
    run_hook edits_begin
    set port_cells {}
    foreach port $short_ports {
      set added 0
      set slack [port_hold_slack $port]
      while {$slack < $port_hold_margin && $added < 6} {
        set net [[[$block findBTerm $port] getNet] getName]
        lappend port_cells [get_full_name [insert_buffer -buffer_cell $port_hold_cell -net $net \
          -buffer_name port_hold]]
        if {[has_hook edits_follow]} {
          run_hook edits_follow
        } else {
          estimate_parasitics -placement
        }
        set slack [port_hold_slack $port]
        incr added
      }
      puts [format "ECO: %d delay cells behind %s, worst hold at FF %.1f ps" $added $port $slack]
    }
    run_hook edits_end
    set_dont_touch [get_cells $port_cells]
    # The edits took fillers out where the cells went, and the rows need them to carry the n-well
    # to the taps.
    filler_placement $fill_cells
    global_connect
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  }
}

set setup_before [worst_slack max]
set hold_before [worst_slack min]
set limit_nets_before [limit_nets]
puts [format "ECO: before, worst setup %.1f ps, worst hold %.1f ps, %d nets over a slew or load limit" \
  $setup_before $hold_before [llength $limit_nets_before]]

# Only a routed design that misses gets rounds of repair and rerouting, in two steps.
# Slew and load first: design repair on routed wires also buffers every long net for sharper
# edges, 2,441 buffers at the top that the router could not place, so every net that keeps its
# limits is held while it runs. Nets of ports under case analysis in both modes (scan_mode) are
# repaired too. Setup and hold follow with no net held, since hold cells go on the nets that the
# first step holds; hold is aimed at the level's ECO margin.
set hold_target [expr {[info exists eco_hold_margin] ? $eco_hold_margin : 0}]
set repaired 0
if {[llength $limit_nets_before]} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && ![$net isDoNotTouch] && [lsearch -exact $limit_nets_before $net] < 0} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  set ::routed_design_args {-case_ports}
  set ::routed_hold 0
  set ::routed_skip_design 0
  run_hook routed_repair
  foreach net $held {
    $net setDoNotTouch 0
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  set repaired 1
}
set setup_target [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 0}]
if {[worst_slack max] < $setup_target || [worst_slack min] < $hold_target} {
  set ::routed_design_args {-case_ports}
  set ::routed_hold 1
  set ::routed_skip_design 1
  run_hook routed_repair
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  set repaired 1
}

# Long wires left over a slew limit
# The tree builder can take a clock gate far from the logic that drives its enable, and the repair
# on routed wires then buffers such a wire at its driver alone. Each load pin still over a slew limit
# that lies more than 40 um from its driver gets a buffer halfway along, and the edits are placed
# and routed at once. Two rounds at most.
set slew_split_cell BUFx4f_ASAP7_75t_R
set slew_split_reach 40
proc slew_pins {} {
  global scene_names
  set pins {}
  foreach scene $scene_names {
    set_mode $scene
    with_output_to_variable text {report_check_types -max_slew -violators}
    foreach line [split $text \n] {
      if {[regexp {^\s*(\S+/\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line - pin_name]} {
        dict set pins $pin_name 1
      }
    }
  }
  set_mode func_slow
  return [dict keys $pins]
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
for {set round 1} {$round <= 2} {incr round} {
  set splits {}
  foreach pin_name [slew_pins] {
    if {![regexp {^(.*)/([^/]+)$} $pin_name - inst_name term_name]
        || [set inst [$block findInst $inst_name]] eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm $term_name]
    if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"
        || [set driver [$net getFirstOutput]] eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    lassign [$inst getLocation] load_x load_y
    if {abs($load_x - $driver_x) + abs($load_y - $driver_y) > $slew_split_reach * $dbu} {
      lappend splits $pin_name [expr {($driver_x + $load_x) / 2.0 / $dbu}] \
        [expr {($driver_y + $load_y) / 2.0 / $dbu}]
    }
  }
  if {![llength $splits]} {
    break
  }
  run_hook edits_begin
  foreach {pin_name x y} $splits {
    insert_buffer -buffer_cell $slew_split_cell -load_pins [get_pins $pin_name] -location [list $x $y] \
      -buffer_name slew_split -net_name slew_split
    puts [format "ECO: slew round %d, buffer halfway to %s at (%.1f, %.1f)" $round $pin_name $x $y]
  }
  run_hook edits_end
  filler_placement $fill_cells
  global_connect
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  set repaired 1
}

if {$repaired} {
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

# Threshold recovery
# Cells off the clock trees with setup to spare in both modes at SS take the RVT twin of their
# LVT or SLVT cell, which has the same outline and pins, so the wires stay. A batch that takes
# either mode under the ECO's aim (or under its worst setup, where that is lower already) or adds a
# net over a limit is taken back and tried again in halves, down to 25 cells.
proc output_setup_slack {inst} {
  set worst ""
  foreach scene {func_slow shift_slow} {
    set_mode $scene
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getIoType] ne "OUTPUT" || [$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      set slack [get_property [get_pins [get_full_name [get_cells [$inst getName]]]/[$mterm getName]] slack_max]
      if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  set_mode func_slow
  return $worst
}

proc setup_kept {floors} {
  set kept 1
  foreach {scene floor} $floors {
    set_mode $scene
    if {[worst_slack max] < $floor} {
      set kept 0
    }
  }
  set_mode func_slow
  return $kept
}

proc swap_cells {batch column} {
  foreach item $batch {
    replace_cell [get_cells [get_full_name [get_cells [[lindex $item 0] getName]]]] [lindex $item $column]
  }
}

if {[info exists threshold_recovery_guard]} {
  set block [ord::get_db_block]
  set held_cells {}
  if {[info exists threshold_recovery_held_to]} {
    foreach cell [get_fanin -to [get_pins $threshold_recovery_held_to] -flat -only_cells] {
      dict set held_cells [get_full_name $cell] 1
    }
  }
  set candidates {}
  foreach inst [$block getInsts] {
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} [[$inst getMaster] getName] - stem]
        || [$inst isDoNotTouch] || [$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    set on_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set on_clock 1
      }
    }
    set twin [[ord::get_db] findMaster ${stem}R]
    if {$on_clock || $twin eq "NULL"
        || [dict exists $held_cells [get_full_name [get_cells [$inst getName]]]]} {
      continue
    }
    set slack [output_setup_slack $inst]
    if {$slack ne "" && $slack >= $setup_target + $threshold_recovery_guard} {
      lappend candidates [list $slack $inst [$twin getName] [[$inst getMaster] getName]]
    }
  }
  set queue [list [lmap item [lsort -real -decreasing -index 0 $candidates] {lrange $item 1 end}]]
  puts "ECO: [llength $candidates] LVT and SLVT cells with setup to spare, [dict size $held_cells] cells held"

  set floors {}
  foreach scene {func_slow shift_slow} {
    set_mode $scene
    lappend floors $scene [expr {min($setup_target, [worst_slack max])}]
  }
  set_mode func_slow
  set limit_count [llength [limit_nets]]
  set swapped 0
  while {[llength $queue]} {
    set batch [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[llength $batch] > 400} {
      lappend queue [lrange $batch 400 end]
      set batch [lrange $batch 0 399]
    }
    swap_cells $batch 1
    if {[setup_kept $floors] && [llength [limit_nets]] <= $limit_count} {
      incr swapped [llength $batch]
      continue
    }
    swap_cells $batch 2
    if {[llength $batch] > 25} {
      set half [expr {[llength $batch] / 2}]
      set queue [linsert $queue 0 [lrange $batch 0 [expr {$half - 1}]] [lrange $batch $half end]]
    }
  }

  # Fillers follow their neighbours' implant
  if {$swapped} {
    remove_fillers
    filler_placement $fill_cells
    global_connect
  }
  puts [format "ECO: %d cells to RVT, then worst setup %.1f ps, worst hold %.1f ps, %d nets over a slew or load limit" \
    $swapped [worst_slack max] [worst_slack min] [llength [limit_nets]]]
}

set_mode func_slow
check_supplies place

write_db $out_dir/$level.odb
write_def $out_dir/$level.def
set overflow 0
source $flow_dir/report_scenes.tcl
puts "ECO written to $out_dir"
