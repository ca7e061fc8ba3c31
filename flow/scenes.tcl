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
