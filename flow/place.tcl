# Placement: timing-driven global placement, design and setup repair, legalization

source [file dirname [info script]]/common.tcl
source $flow_dir/checks.tcl
source $flow_dir/spares.tcl

read_db $::env(LAYOUT_IN)
route_static_nets
source $flow_dir/constraints.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
check_macros
check_supplies floorplan
set netlist_cells [spare_logic_cells [ord::get_db_block]]

# A level that sets place_routability also spreads cells where the estimated routes crowd.
set place_options {}
if {[info exists place_routability] && $place_routability} {
  lappend place_options -routability_driven
}
# Timing weights the nets, but the netlist is left to design and setup repair below, which buffer
# only where a limit or a path asks for it. The placer's own buffering added some 14,000 cells at
# the top and cost the partition 70 ps of setup.
global_placement -timing_driven {*}$place_options -density $place_density -keep_resize_below_overflow 0
check_macros

# Prefetch registers
# The read data toggle with every read, the prefetch registers' outputs only when a word is taken,
# so registers that global placement left far from their SRAM's read pins are drawn back to them.
if {[info exists prefetch_register_name]} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set reach [expr {round($prefetch_register_reach * $dbu)}]
  # 3 um from the pin edge, clear of the halo
  set offset [expr {round(3.0 * $dbu)}]
  set moved 0
  set registers 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    set flipped [expr {[$inst getOrient] in {MY R180}}]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] - pin_x pin_y
      foreach sink [$net getITerms] {
        set register [$sink getInst]
        if {$register eq $inst || ![[$register getMaster] isSequential]
            || [string first $prefetch_register_name [$register getName]] < 0} {
          continue
        }
        incr registers
        lassign [$register getLocation] x y
        if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} {
          set width [[$register getMaster] getWidth]
          $register setLocation [expr {$flipped ? $pin_x + $offset : $pin_x - $offset - $width}] $pin_y
          incr moved
        }
      }
    }
  }
  if {!$registers} {
    stop_flow "no register named *$prefetch_register_name* takes an SRAM's read data"
  }
  puts [format "Prefetch registers: %d of %d drawn back within %.1f um of their read data pins" \
    $moved $registers $prefetch_register_reach]
}
add_spare_cells $netlist_cells

estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair
# Design repair buffers long nets for slew alone, and those chains set most of the late paths,
# so they are sized and rebuilt for timing before the clock trees exist.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $out_dir/reports/check_placement.rpt
check_supplies place

run_hook after_placement

write_db $out_dir/$level.odb
write_def $out_dir/$level.def

# Congestion estimate from a global route, which is not kept
tee -variable route_messages [list global_route -allow_congestion -verbose \
  -congestion_report_file $out_dir/reports/congestion.rpt]
set overflow none
regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_messages - overflow

estimate_parasitics -placement
source $flow_dir/report.tcl
puts "Placement written to $out_dir"
