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

# Constraints of each mode, stopped on any warning as at placement. The fast SIMPLE library
# draws the XOR and XNOR arcs apart from the slow one, which the timer reports (STA-1122) when it
# first links the scenes; that is no fault of the constraints.
proc read_mode {mode path} {
  tee -variable messages [list read_sdc -mode $mode $path]
  set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $messages]
  set warnings [lsearch -all -inline -not $warnings {*STA-1122*}]
  # The mean clock arrival is read in every scene of the mode, and the timer notes that a
  # command without a scene takes the first (STA-1556).
  set warnings [lsearch -all -inline -not $warnings {*STA-1556*}]
  # In shift the functional clocks are held low at the partition pins, which the partition's
  # timing view can't follow inside (STA-3793); the partition's own run times that mode.
  set warnings [lsearch -all -inline -not $warnings {*STA-3793*}]
  if {[llength $warnings]} {
    stop_flow "$mode constraints with warnings:\n[join $warnings \n]"
  }
}

proc define_scenes {} {
  global slow_libraries fast_libraries
  read_mode func $::env(LAYOUT_SDC)
  read_mode shift $::env(LAYOUT_SHIFT_SDC)
  define_scene func_slow -mode func -liberty $slow_libraries
  define_scene func_fast -mode func -liberty $fast_libraries
  define_scene shift_slow -mode shift -liberty $slow_libraries
  define_scene shift_fast -mode shift -liberty $fast_libraries
  derate_sram
}

# The SRAM's typical view takes twice the derate, in every scene.
proc derate_sram {} {
  global sram_master
  if {![info exists sram_master]} {
    return
  }
  foreach mode {func shift} {
    set_mode $mode
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$sram_master]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$sram_master]
  }
  set_mode func
}

# Constraints again once the trees stand: the port budgets then follow the mean clock arrival.
proc reread_modes {} {
  set ::clock_tree_built 1
  read_mode func $::env(LAYOUT_SDC)
  read_mode shift $::env(LAYOUT_SHIFT_SDC)
  derate_sram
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
# plus the partition's own mean insertion, to the mean arrival of the top's registers.
# In shift each partition's registers take test_clk through its test_clk pin, which the test_clk
# tree reaches earlier than the core_clk tree reaches its core_clk pin in the functional mode,
# while the top's own registers take test_clk through their core_clk tree. The partition's timing
# view has no arc from test_clk, so only a flat run sees the hold that this costs between the
# levels in shift. Delay cells ahead of each partition's test_clk pin bring it to the functional
# arrival of its core_clk pin. Both kinds of delay cell are kept from later repairs.
proc match_partition_clocks {wires} {
  global partition_clock_match shift_clock_match
  set block [ord::get_db_block]
  if {[info exists partition_clock_match]} {
    lassign $partition_clock_match master_name pin_name clock_name inside delay_cell
    set_mode func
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
  if {[info exists shift_clock_match]} {
    lassign $shift_clock_match master_name test_pin reference_pin delay_cell
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master_name} {
        continue
      }
      set name [$inst getName]
      set_mode func
      set target [late_arrival func_slow [get_pins $name/$reference_pin]]
      set_mode shift
      set added 0
      while {[late_arrival shift_slow [get_pins $name/$test_pin]] < $target - 10 && $added < 16} {
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name/$test_pin] \
          -buffer_name test_clock_delay
        estimate_parasitics $wires
        incr added
      }
      puts [format "Shift clock: %s/%s at %.1f ps against %.1f ps at %s, %d delay cells" $name $test_pin \
        [late_arrival shift_slow [get_pins $name/$test_pin]] $target $reference_pin $added]
    }
  }
  set_mode func
  set delay_cells [get_cells -quiet {test_clock_delay* partition_clock_delay*}]
  if {[llength $delay_cells]} {
    set_dont_touch $delay_cells
  }
}
