# Final views of the routed level: DEF, netlist, constraints per mode, parasitics per corner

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

# Layout and netlist, written ahead of extraction
check_supplies place
write_db $out_dir/$level.odb
write_def $out_dir/$level.def
write_verilog $out_dir/$level.v
write_verilog -include_pwr_gnd $out_dir/$level.pg.v
foreach mode {func shift} {
  write_sdc -mode $mode $out_dir/$level.$mode.sdc
}

# Parasitics
# The platform has one set of extraction rules, so every corner's SPEF holds the same values.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/$level.slow.spef
foreach corner {typical fast} {
  file copy -force $out_dir/$level.slow.spef $out_dir/$level.$corner.spef
}
read_spef $out_dir/$level.slow.spef

set overflow 0
source $flow_dir/report_scenes.tcl
puts "Final views written to $out_dir"
