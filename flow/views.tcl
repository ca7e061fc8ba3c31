# Partition views for the top at one corner and in one mode: Liberty timing model, and the
# abstract LEF
#
# Each corner is written in a session of its own with only that corner's libraries, since with
# several loaded the model takes the slow clock-to-output at every corner. Each mode is written
# from its own constraints, and flow/merge_liberty.py joins the two models of a corner.

source [file dirname [info script]]/common.tcl

read_db $::env(LAYOUT_IN)
source $platform/setRC.tcl

# The model is written from the constraints without input drivers, since a driver on the clock
# port would count into every arc of the model.
set view_sdc $out_dir/$level.$::env(LAYOUT_MODE).view.sdc
set source [open $::env(LAYOUT_SDC)]
set target [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell\y} $line]} {
    puts $target $line
  }
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)

set corner_name [dict get {SS slow TT typical FF fast} $timing_corner]
set mode $::env(LAYOUT_MODE)
write_timing_model -library_name ${level}_${mode}_$corner_name -cell_name $level \
  $out_dir/${level}_${mode}_$corner_name.lib
if {$timing_corner eq "SS" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}
puts "Views of the $corner_name corner in $mode written to $out_dir"
