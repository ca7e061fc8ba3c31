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

# Slew and load limits in both modes
proc limit_violations {} {
  set count 0
  foreach mode {func shift} {
    set_mode $mode
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
    incr count [regexp -all {\(VIOLATED\)} $text]
  }
  set_mode func
  return $count
}

set setup_before [worst_slack max]
set hold_before [worst_slack min]
set limits_before [limit_violations]
puts [format "ECO: before, worst setup %.1f ps, worst hold %.1f ps, %d limit violations" \
  $setup_before $hold_before $limits_before]

# Only a routed design that misses gets rounds of repair and rerouting. Nets of ports under case
# analysis in both modes (scan_mode, the scan inputs) are repaired too, since nothing earlier
# buffered their routed wires.
if {$setup_before < 0 || $hold_before < 0 || $limits_before > 0} {
  set ::routed_design_args {-case_ports}
  run_hook routed_repair
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  puts [format "ECO: after, worst setup %.1f ps, worst hold %.1f ps, %d limit violations" \
    [worst_slack max] [worst_slack min] [limit_violations]]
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
