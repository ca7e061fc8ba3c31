# Platform, libraries and level settings shared by every stage

set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LAYOUT_LEVEL)
set out_dir $::env(LAYOUT_OUT)
file mkdir $out_dir/reports
source $flow_dir/$level/settings.tcl
set_thread_count $::env(LAYOUT_THREADS)

proc has_hook {name} {
  expr {[llength [info procs ::hook_$name]] > 0}
}

proc run_hook {name args} {
  if {[has_hook $name]} {
    ::hook_$name {*}$args
  }
}

proc stop_flow {message} {
  puts "FLOW-FAIL: $message"
  exit 1
}

if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[info exists sram_master]} {
  read_lef $platform/lef/$sram_master.lef
}
if {[info exists partition_master]} {
  read_lef $::env(PARTITION_VIEWS)/$partition_master.lef
}

# Timing views of one corner, the slow one unless the stage names another (SS, TT or FF)
# The platform's releases of each group; the folder holds a later fast SIMPLE release too, which
# the platform's corner lists leave out.
proc corner_libraries {corner} {
  global platform
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
  }
  return $files
}

set timing_corner [expr {[info exists ::env(LAYOUT_CORNER)] ? $::env(LAYOUT_CORNER) : "SS"}]
foreach lib [corner_libraries $timing_corner] {
  read_liberty $lib
}
if {[info exists sram_master]} {
  read_liberty $platform/lib/NLDM/$sram_master.lib
}
if {[info exists partition_master]} {
  read_liberty $::env(PARTITION_VIEWS)/${partition_master}_[dict get {SS slow TT typical FF fast} $timing_corner].lib
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# Hold repair, with the level's delay cells allowed for it alone. The platform bars every cell of
# fractional drive, the delay cells among them, and a plain buffer gives a third of their delay.
proc repair_hold {margin} {
  global hold_delay_cells
  if {[info exists hold_delay_cells]} {
    unset_dont_use $hold_delay_cells
  }
  repair_timing -hold -hold_margin $margin
  if {[info exists hold_delay_cells]} {
    set_dont_use $hold_delay_cells
  }
}

# Static nets on the upper layers
# The upper levels of the scan_en tree span the level, and on the lower layers their wires broke
# the slew limit every few tens of microns, which design repair then mended with chains of buffers.
proc route_static_nets {} {
  global static_net_layers static_net_patterns
  if {![info exists static_net_layers]} {
    return
  }
  set nets [get_nets -quiet $static_net_patterns]
  if {[llength $nets] && [has_hook static_net_layers]} {
    run_hook static_net_layers $nets $static_net_layers
    puts "Static nets: [llength $nets] on $static_net_layers"
  } else {
    puts "Static nets: [llength $nets], no layers given"
  }
}
