# Clock trees, then setup and hold repair in both modes at both corners

source [file dirname [info script]]/common.tcl
source $flow_dir/checks.tcl
source $flow_dir/scenes.tcl

read_db $::env(LAYOUT_IN)
route_static_nets
define_scenes
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Clock wires run on M5 and above, whose resistance is far below the platform's estimate.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Design repair in both modes
# The placement repaired slew and load in the functional mode alone, where scan_en, the scan
# inputs and scan_mode are constant, so their nets kept whatever the placer left them. Here the
# shift scenes see them switch, and -case_ports takes the ports held in both modes too.
repair_design -case_ports
detailed_placement
estimate_parasitics -placement

proc centre_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Registers that the ports reach through at most two gates
proc port_registers {patterns} {
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched || [$bterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [list [$bterm getNet] 0]]
    while {[llength $nets]} {
      lassign [lindex $nets 0] net gates
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} {
          lappend registers $inst
        } elseif {![$master isSequential] && ![$master isBlock]} {
          set output [$inst findITerm Y]
          set counted [expr {$gates + ![string match BUF* [$master getName]]}]
          if {$output ne "NULL" && [$output getNet] ne "NULL" && $counted <= 2} {
            lappend nets [list [$output getNet] $counted]
          }
        }
      }
    }
  }
  return [lsort -unique $registers]
}

# First branch
# The lane input registers are timed against their own clock pin, so every picosecond of their
# clock insertion must be made up by hold cells. They come off the tree before it is built and
# hang on one buffer at the tree's root afterwards.
set first_branches {}
if {[info exists first_branch_ports]} {
  foreach inst [port_registers $first_branch_ports] {
    set clock_iterm [$inst findITerm CLK]
    dict lappend first_branches [[$clock_iterm getNet] getName] $clock_iterm
  }
  dict for {root_name iterms} $first_branches {
    foreach iterm $iterms {
      $iterm disconnect
    }
    puts "First branch: [llength $iterms] registers of $root_name"
  }
}

# Macro clock pins
# The tree builder would put the SRAMs on a tree of their own, clocked well before the registers
# around them. Their clock pins come off before the tree is built and hang on the register tree
# afterwards. The partitions stay on the tree, which balances them by the clock insertion that
# their timing views give.
set macro_clocks {}
if {[info exists late_clock_pins]} {
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $late_clock_pins $master_name]} {
      continue
    }
    set iterm [$inst findITerm [dict get $late_clock_pins $master_name]]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict lappend macro_clocks [$net getName] $iterm
      $iterm disconnect
    }
  }
  puts "Macro clock pins off the tree: [llength [concat {*}[dict values $macro_clocks]]]"
}

# Tree roots
# In the partition each tree starts at its clock-root mux. Left to itself the tree builder also
# buffers the short way from the port to the mux, which puts every register, the first branch
# too, two buffers later.
set tree_options {}
if {[info exists clock_trees_from_roots] && $clock_trees_from_roots} {
  set roots {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      set net [[$inst findITerm CLK] getNet]
      if {$net ne "NULL"} {
        lappend roots [$net getName]
      }
    }
  }
  set roots [lsort -unique $roots]
  puts "Clock trees from [llength $roots] roots: [join $roots {, }]"
  lappend tree_options -clk_nets [get_nets $roots]

  # The root muxes come from synthesis in the slow threshold. In the fastest one they take about
  # 17 ps off every register of the tree, which the lane inputs would otherwise pay in hold cells.
  foreach root $roots {
    set driver [[[$block findNet $root] getFirstOutput] getInst]
    set master_name [[$driver getMaster] getName]
    if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master_name -> stem]} {
      replace_cell [$driver getName] ${stem}SL
    }
  }
}

if {[info exists clock_max_sink_slew]} {
  lappend tree_options -max_sink_slew $clock_max_sink_slew
}

clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells -max_skew $clock_max_skew \
  -apply_ndr none {*}$tree_options
run_hook after_clock_tree

# First branches and macros back on their trees
# With first_branch_cell none the registers go straight onto the root net, one buffer earlier.
set branch 0
dict for {root_name iterms} $first_branches {
  set root [$block findNet $root_name]
  if {$first_branch_cell eq "none"} {
    foreach iterm $iterms {
      $iterm connect $root
    }
    continue
  }
  lassign [centre_of $iterms] x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $first_branch_cell] first_branch_$branch]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block first_branch_${branch}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  incr branch
}
# Each macro clock pin joins the nearest leaf net of its own register tree, one that a tree
# buffer drives, not a clock gate.
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set tree_nets {}
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      dict set tree_nets [$output getName] $inst
    }
  }
}
set leaf_drivers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    dict set leaf_drivers [$net getName] [$driver getInst]
  }
}
# Arrival of a clock net at the slow corner, from the pins that it drives
proc net_arrival {net} {
  set arrival ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin]} {
        set arrival [get_property $pin arrival_max_rise]
        break
      }
    }
  }
  return $arrival
}

# The SRAM holds its inputs 50 ps after its clock, and its write registers sit behind a clock
# gate whose branch is itself early. Each SRAM clock pin therefore gets a buffer of its own, fed
# from the earliest net of its tree whose driver stands within late_clock_reach of the pin and
# which is at least late_clock_advance ahead of the nearest leaf. That spares hold cells on every input and gives
# the read path the same time; the read data leave the SRAM late enough for hold.
if {[dict size $macro_clocks]} {
  estimate_parasitics -placement
  propagate_clocks
}
set sram_buffers {}
dict for {root_name iterms} $macro_clocks {
  set candidates {}
  dict for {net_name driver} $tree_nets {
    if {[tree_root [$block findNet $net_name]] eq $root_name} {
      lappend candidates $net_name $driver
    }
  }
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set nearest ""
    dict for {net_name driver} $leaf_drivers {
      if {[tree_root [$block findNet $net_name]] ne $root_name} {
        continue
      }
      lassign [$driver getLocation] x y
      set gap [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
      if {$nearest eq "" || $gap < $best} {
        set nearest $net_name
        set best $gap
      }
    }
    if {$nearest eq ""} {
      stop_flow "no leaf of the register tree for [[$iterm getInst] getName]"
    }
    set target [expr {[net_arrival [$block findNet $nearest]] - $late_clock_advance}]
    set chosen ""
    set closest ""
    foreach {net_name driver} $candidates {
      set arrival [net_arrival [$block findNet $net_name]]
      if {$arrival eq "" || $arrival > $target} {
        continue
      }
      lassign [$driver getLocation] x y
      set gap [expr {double(abs($x - [$box xCenter]) + abs($y - [$box yCenter])) / $dbu}]
      # The earliest net whose driver stands within reach, so that the new wire stays short
      if {$closest eq "" || $gap < $closest_gap} {
        set closest $net_name
        set closest_gap $gap
      }
      if {$gap > $late_clock_reach} {
        continue
      }
      set cost $arrival
      if {$chosen eq "" || $cost < $chosen_cost} {
        set chosen $net_name
        set chosen_cost $cost
      }
    }
    if {$chosen eq "" && $closest ne ""} {
      puts "Note: no early enough clock net within reach of [[$iterm getInst] getName], the closest one taken"
      set chosen $closest
    }
    if {$chosen eq ""} {
      stop_flow "no clock net is $late_clock_advance ps ahead of the leaf nearest [[$iterm getInst] getName]"
    }
    set name [string map {/ _ . _ \\ {} [ _ ] _} [[$iterm getInst] getName]]_clock
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $late_clock_cell] $name]
    $buffer setLocation [$box xCenter] [$box yCenter]
    $buffer setPlacementStatus PLACED
    set pin_net [odb::dbNet_create $block ${name}_net]
    $pin_net setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $chosen]
    [$buffer findITerm Y] connect $pin_net
    $iterm connect $pin_net
    lappend sram_buffers $name
    puts [format "Macro clock: %s from %s, %.1f ps before the nearest leaf" [[$iterm getInst] getName] $chosen \
      [expr {[net_arrival [$block findNet $nearest]] - [net_arrival [$block findNet $chosen]]}]]
  }
}
global_connect
detailed_placement
if {[llength $sram_buffers]} {
  set_dont_touch [get_cells $sram_buffers]
}

# Constraints again with the trees in place
reread_modes
propagate_clocks
estimate_parasitics -placement

# Partition clock pins, on the placement's wires
match_partition_clocks -placement
balance_test_clock -placement
detailed_placement
estimate_parasitics -placement
report_clock_latency > $out_dir/reports/clock_latency_before_repair.rpt
file delete $out_dir/reports/hold_before_repair.rpt
foreach scene $scene_names {
  set_mode $scene
  report_checks -scene $scene -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max 0 -format end >> $out_dir/reports/hold_before_repair.rpt
}
set_mode func_slow

# Repair
repair_timing -setup -setup_margin $setup_margin

# Power recovery
# Paths with more setup slack than the level keeps in hand get smaller cells and slower
# thresholds, ahead of hold repair, which then sees the final data delays.
if {[info exists power_recovery_margin]} {
  repair_timing -recover_power 100 -setup_margin $power_recovery_margin
}
repair_hold $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $out_dir/reports/check_placement.rpt
check_supplies place
run_hook after_repair

write_db $out_dir/$level.odb
write_def $out_dir/$level.def

estimate_parasitics -placement
set overflow none
source $flow_dir/report_scenes.tcl
puts "Clock trees written to $out_dir"
