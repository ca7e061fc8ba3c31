# Timing scenes from the clock trees on: both modes at the slow and the fast corner
#
# common.tcl has read the slow libraries. The fast ones join them here, and each mode reads its
# own constraints, so that repairs see the shift paths of the chains beside the functional ones.

set slow_libraries [corner_libraries SS]
set fast_libraries [corner_libraries FF]
foreach lib $fast_libraries {
  read_liberty $lib
}

# The SRAM has a typical view only, which serves both corners.
if {[info exists sram_master]} {
  lappend slow_libraries $platform/lib/NLDM/$sram_master.lib
  lappend fast_libraries $platform/lib/NLDM/$sram_master.lib
}
if {[info exists partition_master]} {
  lappend slow_libraries $::env(PARTITION_VIEWS)/${partition_master}_slow.lib
  read_liberty $::env(PARTITION_VIEWS)/${partition_master}_fast.lib
  lappend fast_libraries $::env(PARTITION_VIEWS)/${partition_master}_fast.lib
}

# Constraints of each scene, stopped on any warning as at placement. The fast SIMPLE library
# draws the XOR and XNOR arcs apart from the slow one, which the timer reports (STA-1122) when it
# first links the scenes; that is no fault of the constraints.
proc read_mode {mode path} {
  tee -variable messages [list read_sdc -mode $mode $path]
  set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $messages]
  set warnings [lsearch -all -inline -not $warnings {*STA-1122*}]
  # In shift the functional clocks are held low at the partition pins, which the partition's
  # timing view can't follow inside (STA-3793); the partition's own run times that mode.
  set warnings [lsearch -all -inline -not $warnings {*STA-3793*}]
  if {[llength $warnings]} {
    stop_flow "$mode constraints with warnings:\n[join $warnings \n]"
  }
}

# Each scene has a mode of its own, named as the scene, so that the port references that the
# constraints take from the mean clock arrival are those of its own corner, as in sign-off.
set scene_names {func_slow func_fast shift_slow shift_fast}

proc scene_constraints {scene} {
  if {[string match func_* $scene]} {
    return $::env(LAYOUT_SDC)
  }
  return $::env(LAYOUT_SHIFT_SDC)
}

proc define_scenes {} {
  global slow_libraries fast_libraries scene_names
  foreach scene $scene_names {
    read_mode $scene [scene_constraints $scene]
    set libraries [expr {[string match *_slow $scene] ? $slow_libraries : $fast_libraries}]
    define_scene $scene -mode $scene -liberty $libraries
  }
  derate_sram
}

# The SRAM's typical view takes twice the derate, in every scene.
proc derate_sram {} {
  global sram_master scene_names
  if {![info exists sram_master]} {
    return
  }
  foreach scene $scene_names {
    set_mode $scene
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$sram_master]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$sram_master]
  }
  set_mode func_slow
}

# Constraints again once the trees stand: the port budgets then follow the mean clock arrival.
# The reference register is chosen from every scene whose clocks reach the registers, so while
# one corner's constraints are read, the clock ports of the other corner's scene of that mode
# are held. With both corners seen, the choice had read up to 17 ps late at FF.
proc reread_modes {} {
  set ::clock_tree_built 1
  foreach kind {func shift} {
    if {$kind eq "func"} {
      set clock_ports [get_ports -quiet {core_clk apb_clk rx_lane_clk_*}]
    } else {
      set clock_ports [get_ports test_clk]
    }
    set_mode ${kind}_fast
    set_case_analysis 0 $clock_ports
    read_mode ${kind}_slow [scene_constraints ${kind}_slow]
    set_mode ${kind}_slow
    set_case_analysis 0 $clock_ports
    set_mode ${kind}_fast
    unset_case_analysis $clock_ports
    read_mode ${kind}_fast [scene_constraints ${kind}_fast]
    set_mode ${kind}_slow
    unset_case_analysis $clock_ports
  }
  derate_sram
}

# Propagated clocks in every scene
proc propagate_clocks {} {
  global scene_names
  foreach scene $scene_names {
    set_mode $scene
    set_propagated_clock [all_clocks]
  }
  set_mode func_slow
}

# Latest arrival of the rising edge at a pin in one scene, in ps
proc late_arrival {scene pin} {
  with_output_to_variable text [list report_arrival -scene $scene $pin]
  if {![regexp {\^\) r [-\d.]+:([-\d.]+)} $text - late]} {
    stop_flow "no arrival at $pin in $scene"
  }
  return $late
}

# Partition clock pins
# The top's tree left the partitions' registers about 50 ps ahead of the top's own once routed.
# Delay cells ahead of each partition's core_clk pin bring its registers, at the pin's arrival
# plus the partition's own mean insertion, to the mean arrival of the top's registers. They are
# kept from later repairs.
proc match_partition_clocks {wires} {
  global partition_clock_match
  set block [ord::get_db_block]
  if {[info exists partition_clock_match]} {
    lassign $partition_clock_match master_name pin_name clock_name inside delay_cell
    set_mode func_slow
    set top_mean [mean_clock_arrival $clock_name func_slow]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master_name} {
        continue
      }
      set name [$inst getName]
      set added 0
      while {[late_arrival func_slow [get_pins $name/$pin_name]] + $inside < $top_mean - 10 && $added < 8} {
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name/$pin_name] \
          -buffer_name partition_clock_delay
        estimate_parasitics $wires
        incr added
      }
      puts [format "Partition clock: %s/%s at %.1f ps, registers inside at about %.1f ps against %.1f ps, %d delay cells" \
        $name $pin_name [late_arrival func_slow [get_pins $name/$pin_name]] \
        [expr {[late_arrival func_slow [get_pins $name/$pin_name]] + $inside}] $top_mean $added]
    }
  }
  set_mode func_slow
  set delay_cells [get_cells -quiet {test_clock_delay* partition_clock_delay*}]
  if {[llength $delay_cells]} {
    set_dont_touch $delay_cells
  }
}

# Tree root of a clock net: the net driven by a clock-root mux, reached back through the tree's
# buffers, inverters and clock gates, or empty
proc clock_root_of {net} {
  global clock_root_pattern clock_root_cache
  set name [$net getName]
  if {[info exists clock_root_cache($name)]} {
    return $clock_root_cache($name)
  }
  set root ""
  if {[string match $clock_root_pattern $name]} {
    set root $name
  } else {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master_name [[$inst getMaster] getName]
      set input ""
      if {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
        set input [$inst findITerm A]
      } elseif {[string match ICG* $master_name]} {
        set input [$inst findITerm CLK]
      }
      if {$input ne "" && $input ne "NULL" && [$input getNet] ne "NULL"} {
        set root [clock_root_of [$input getNet]]
      }
    }
  }
  set clock_root_cache($name) $root
  return $root
}

# test_clk into the trees
# In shift test_clk drives every tree through its root mux, and each partition's registers
# through its test_clk pin. Trees that test_clk reaches at different times turn the paths
# between them into hold cells, 60 ps on each path from the apb_clk tree into the core_clk tree
# in the first routed top. Delay cells ahead of each root mux's test_clk inputs and each
# partition's test_clk pin bring the mean arrival of every tree's registers in shift (slow
# corner) to one level, less the advance that the level sets for a tree and plus the lag that it
# sets for the partitions. A partition's registers count at its pin's arrival plus its own mean
# insertion in shift. The level is the lowest that needs no tree to be faster than it is.
proc balance_test_clock {wires} {
  global clock_root_pattern shift_clock_match
  if {![info exists clock_root_pattern]} {
    return
  }
  array unset ::clock_root_cache
  set block [ord::get_db_block]
  set_mode shift_slow

  # Mean arrival of each tree's registers
  array set sum {}
  array set count {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
      continue
    }
    set root [clock_root_of [$clock_iterm getNet]]
    if {$root eq ""} {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    set sum($root) [expr {[info exists sum($root)] ? $sum($root) + $arrival : $arrival}]
    incr count($root)
  }
  set means {}
  foreach root [array names sum] {
    dict set means $root [expr {$sum($root) / $count($root)}]
  }
  set partitions {}
  set lag 0
  if {[info exists shift_clock_match]} {
    lassign $shift_clock_match master_name test_pin inside lag
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master_name} {
        set pin [get_pins [$inst getName]/$test_pin]
        dict set partitions $pin [expr {[late_arrival shift_slow $pin] + $inside}]
      }
    }
  }
  set advances [expr {[info exists ::shift_tree_advance] ? $::shift_tree_advance : {}}]
  set levels {}
  dict for {root mean} $means {
    if {[dict exists $advances $root]} {
      lappend levels [expr {$mean + [dict get $advances $root]}]
    } else {
      lappend levels $mean
    }
  }
  foreach registers [dict values $partitions] {
    lappend levels [expr {$registers - $lag}]
  }
  set target [tcl::mathfunc::max {*}$levels]

  # Delay cells ahead of each root mux's test_clk inputs
  dict for {root mean} $means {
    set mux [[[$block findNet $root] getFirstOutput] getInst]
    set mux_name [$mux getName]
    set output [get_pins $mux_name/[[[[$block findNet $root] getFirstOutput] getMTerm] getName]]
    set test_pins {}
    foreach iterm [$mux getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins $mux_name/[[$iterm getMTerm] getName]]
      with_output_to_variable text [list report_arrival -scene shift_slow $pin]
      if {[string match "*(test_clk ^)*" $text]} {
        lappend test_pins $pin
      }
    }
    set tree_target $target
    if {[dict exists $advances $root]} {
      set tree_target [expr {$target - [dict get $advances $root]}]
    }
    set start [late_arrival shift_slow $output]
    set added 0
    while {$mean + [late_arrival shift_slow $output] - $start < $tree_target - 10 && $added < 16} {
      insert_buffer -buffer_cell $::test_clock_delay_cell -load_pins $test_pins -buffer_name test_clock_delay
      estimate_parasitics $wires
      incr added
    }
    puts [format "Shift clock: tree %s (%d registers) at %.1f ps against %.1f ps, %d delay cells on %d inputs" $root       $count($root) [expr {$mean + [late_arrival shift_slow $output] - $start}] $tree_target $added [llength $test_pins]]
  }

  # Delay cells ahead of each partition's test_clk pin
  dict for {pin registers} $partitions {
    set added 0
    while {[late_arrival shift_slow $pin] + $inside < $target + $lag - 10 && $added < 16} {
      insert_buffer -buffer_cell $::test_clock_delay_cell -load_pins $pin -buffer_name test_clock_delay
      estimate_parasitics $wires
      incr added
    }
    puts [format "Shift clock: %s at %.1f ps, registers inside at about %.1f ps against %.1f ps, %d delay cells" \
      [get_full_name $pin] [late_arrival shift_slow $pin] [expr {[late_arrival shift_slow $pin] + $inside}] \
      [expr {$target + $lag}] $added]
  }
  set_mode func_slow
  set delay_cells [get_cells -quiet test_clock_delay*]
  if {[llength $delay_cells]} {
    set_dont_touch $delay_cells
  }
}
