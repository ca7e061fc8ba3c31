# Partition views for the top: abstract LEF and slow-corner timing model from the placement

source [file dirname [info script]]/common.tcl

read_db $::env(LAYOUT_IN)

# The view is written from the constraints without input drivers, since a driver on the clock
# port would count into every arc of the model.
set view_sdc $out_dir/$level.view.sdc
set source [open $::env(LAYOUT_SDC)]
set target [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell\y} $line]} {
    puts $target $line
  }
}
close $source
close $target
set ::env(LAYOUT_SDC) $view_sdc
source $flow_dir/constraints.tcl

estimate_parasitics -placement
write_timing_model -library_name ${level}_ss -cell_name $level $out_dir/$level.lib
write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
puts "Views written to $out_dir"
