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
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
proc worst_slack {side} {
  sta::time_sta_ui [sta::worst_slack_cmd $side]
}
set setup_before [worst_slack max]
set hold_before [worst_slack min]
puts [format "ECO: before, worst setup %.1f ps, worst hold %.1f ps" $setup_before $hold_before]

# Only a routed design that misses gets a round of repair and rerouting.
if {$setup_before < 0 || $hold_before < 0} {
  run_hook routed_repair
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  puts [format "ECO: after, worst setup %.1f ps, worst hold %.1f ps" [worst_slack max] [worst_slack min]]
  detailed_route -check_only -output_drc $out_dir/reports/route_drc.rpt
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    stop_flow "the ECO's route left $violations violations, see reports/route_drc.rpt"
  }
} else {
  puts "ECO: nothing misses, the routed database goes on as it is"
}
check_supplies place

write_db $out_dir/$level.odb
write_def $out_dir/$level.def
set overflow 0
source $flow_dir/report_scenes.tcl
puts "ECO written to $out_dir"
