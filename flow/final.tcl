# Final views of the routed level: DEF, netlist, constraints per mode, parasitics per corner

source [file dirname [info script]]/common.tcl
source $flow_dir/checks.tcl
source $flow_dir/scenes.tcl

read_db $::env(LAYOUT_IN)
define_scenes
source $platform/setRC.tcl
reread_modes
propagate_clocks

# Layout and netlist, written ahead of extraction
check_supplies place
write_db $out_dir/$level.odb
write_def $out_dir/$level.def
write_verilog $out_dir/$level.v
write_verilog -include_pwr_gnd $out_dir/$level.pg.v
# The mode's file is that of its slow scene. The fast scene's names other reference registers for
# the port budgets, and nothing else differs.
foreach scene $scene_names {
  write_sdc -mode $scene $out_dir/$level.$scene.sdc
}
foreach kind {func shift} {
  file copy -force $out_dir/$level.${kind}_slow.sdc $out_dir/$level.$kind.sdc
}

# Parasitics
# The platform has one set of extraction rules, so every corner's SPEF holds the same values.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/$level.slow.spef
foreach corner {typical fast} {
  file copy -force $out_dir/$level.slow.spef $out_dir/$level.$corner.spef
}
read_spef $out_dir/$level.slow.spef

# The ten worst hold paths from the inputs in shift at FF, to set beside sign-off's own reading
set_mode shift_fast
report_checks -scene shift_fast -from [all_inputs] -path_delay min -group_path_count 10 \
  -endpoint_path_count 1 -format end -digits 1 > $out_dir/reports/shift_input_hold.rpt
set_mode func_slow

set overflow 0
source $flow_dir/report_scenes.tcl
puts "Final views written to $out_dir"
