# Routing: global route, repair on routed estimates, fill cells, detailed route

source [file dirname [info script]]/common.tcl
source $flow_dir/checks.tcl
source $flow_dir/scenes.tcl

read_db $::env(LAYOUT_IN)
route_static_nets
define_scenes
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
reread_modes
propagate_clocks
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set block [ord::get_db_block]

# Global route
# Detailed routing is only worth its time on a route without overflow, so an overflow stops the
# stage with the congestion report.
proc overflow_of {messages} {
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $messages - overflow]} {
    stop_flow "no overflow figure in the global route's report"
  }
  return $overflow
}
tee -variable route_messages [list global_route -allow_congestion -verbose \
  -congestion_report_file $out_dir/reports/congestion.rpt]
set overflow [overflow_of $route_messages]
puts "Global route: overflow $overflow"
if {$overflow > 0} {
  write_db $out_dir/${level}_congested.odb
  stop_flow "global route overflows by $overflow, see reports/congestion.rpt"
}

# Repair on the global routes
# No design repair here: on the routes it buffers every long net and every net over a partition
# for edges sharper than any limit asks, 20,870 buffers at the top, which cost 1.4 ns of setup
# and overflowed the route. Slew and load limits were repaired at placement.
estimate_parasitics -global_routing
global_route -start_incremental

# Partition clock pins, again on the routes, which slow the top's long tree more than the short
# ways to the partitions
match_partition_clocks -global_routing
balance_test_clock -global_routing
# Setup repair here changes the cells of failing paths alone where the hook allows it. Sizing
# every cell for slack on the routes sped up many paths that met, and hold then took 1,811 cells.
if {[has_hook route_setup_repair]} {
  run_hook route_setup_repair
} else {
  repair_timing -setup -setup_margin $setup_margin
}
file delete $out_dir/reports/hold_before_repair.rpt
foreach scene $scene_names {
  set_mode $scene
  report_checks -scene $scene -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $hold_margin -format end >> $out_dir/reports/hold_before_repair.rpt
}
set_mode func_slow
repair_hold $hold_margin
detailed_placement
global_route -end_incremental
tee -variable route_messages {global_route -allow_congestion -verbose}
set overflow [overflow_of $route_messages]
if {$overflow > 0} {
  stop_flow "global route after repair overflows by $overflow"
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Fill cells
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $out_dir/reports/check_placement.rpt
check_supplies place

# Detailed route
detailed_route -output_drc $out_dir/reports/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "Detailed route: $violations violations"
run_hook after_route

write_db $out_dir/$level.odb
write_def $out_dir/$level.def
if {$violations > 0} {
  stop_flow "detailed route left $violations violations, see reports/route_drc.rpt"
}

estimate_parasitics -global_routing
source $flow_dir/report_scenes.tcl
puts "Routing written to $out_dir"
