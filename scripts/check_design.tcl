# One corner and one mode of a level, or of the top with its partitions, for the project's timing
# checks: in sta from netlists and parasitics, or in openroad from a DEF. The check's Python driver
# passes the inputs in CHECK_* variables.

proc check_fail {message} {
  puts "CHECK-FAIL $message"
  exit 1
}

proc check_env {name} {
  if {![info exists ::env($name)]} {
    check_fail "$name is not set"
  }
  return $::env($name)
}

set platform [check_env FLOW_HOME]/platforms/asap7
set corner [check_env CHECK_CORNER]
if {$corner ni {SS FF}} {
  check_fail "corner $corner is neither SS nor FF"
}

# Libraries of the corner
# The releases are those that the layout flow reads. The folder also holds a later fast SIMPLE
# release, which the platform's own corner lists leave out.
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    set library $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    if {![file exists $library]} {
      check_fail "no library $library"
    }
    read_liberty $library
  }
}
# The SRAM has a typical view only, which serves both corners with the derate that the top's
# constraints give it.
set sram [expr {[info exists ::env(CHECK_SRAM)] && $::env(CHECK_SRAM)}]
if {$sram} {
  read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
}

# Design
set top [check_env CHECK_TOP]
if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  if {$sram} {
    read_lef $platform/lef/fakeram7_256x256.lef
  }
  foreach lef [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : {}}] {
    read_lef $lef
  }
  if {![file exists $::env(CHECK_DEF)]} {
    check_fail "no layout $::env(CHECK_DEF)"
  }
  read_def $::env(CHECK_DEF)
} else {
  foreach netlist [check_env CHECK_NETLISTS] {
    if {![file exists $netlist]} {
      check_fail "no netlist $netlist"
    }
    read_verilog $netlist
  }
  if {[catch {link_design $top} message]} {
    check_fail "$top does not link: $message"
  }
}

# Clock trees
# A design with tree buffers is timed with propagated clocks, and its port budgets follow the mean
# clock arrival as in sign-off.
set tree_buffers [llength [get_cells -quiet -hierarchical clkbuf_*]]
set ::clock_tree_built [expr {$tree_buffers > 0}]
set sdc [check_env CHECK_SDC]
if {![file exists $sdc]} {
  check_fail "no constraints $sdc"
}
read_sdc $sdc
foreach extra [expr {[info exists ::env(CHECK_EXTRA_SDC)] ? $::env(CHECK_EXTRA_SDC) : {}}] {
  if {![file exists $extra]} {
    check_fail "no constraints $extra"
  }
  read_sdc $extra
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Parasitics
set spefs [expr {[info exists ::env(CHECK_SPEFS)] ? $::env(CHECK_SPEFS) : {}}]
if {[llength $spefs] % 2} {
  check_fail "CHECK_SPEFS holds no pairs of file and instance path"
}
foreach {spef instance} $spefs {
  if {![file exists $spef]} {
    check_fail "no parasitics $spef"
  }
  if {$instance eq "" || $instance eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}
if {![llength $spefs]} {
  if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
  } else {
    check_fail "a netlist needs its parasitics"
  }
} else {
  set parasitics "[expr {[llength $spefs] / 2}] SPEF"
}
puts "CHECK-DESIGN top $top corner $corner sdc $sdc tree_buffers $tree_buffers parasitics {$parasitics}"

# A planted fault for the check's own failing case
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "CHECK-EDIT $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}
