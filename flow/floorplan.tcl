# Floorplan: outline, macros, pins, taps and power grid

source [file dirname [info script]]/common.tcl
source $flow_dir/checks.tcl

read_verilog $::env(LAYOUT_NETLIST)
link_design $level
source $flow_dir/constraints.tcl

# Outline
# The core starts a whole number of rows and sites from the die's corner, so the platform's
# tracks, which count from the die's corner, stay in step with the rows.
set site_width 0.054
set row_height 0.270
if {![info exists core_sites]} {
  set core_sites [expr {int(floor(($die_width - 2 * $core_space) / $site_width))}]
  set core_rows [expr {int(floor(($die_height - 2 * $core_space) / $row_height))}]
}
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
if {![info exists die_width]} {
  set die_width [expr {$core_width + 2 * $core_space}]
  set die_height [expr {$core_height + 2 * $core_space}]
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_space $core_space [expr {$core_space + $core_width}] [expr {$core_space + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um (%d sites, %d rows)" \
  $die_width $die_height $core_width $core_height $core_sites $core_rows]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Macros
proc write_table {path header rows} {
  set file [open $path w]
  puts $file [join $header \t]
  foreach row $rows {
    puts $file [join $row \t]
  }
  close $file
}

set macro_rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macro_rows [list [$inst getName] [$master getName] \
      [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
  }
}
if {[llength $macro_rows]} {
  write_table $out_dir/macros.tsv {instance master width height} $macro_rows
  exec python3 $flow_dir/macros.py --settings $flow_dir/$level/settings.tcl \
    --macros $out_dir/macros.tsv --die $die_width $die_height --core-space $core_space \
    --out $out_dir/macros.tcl >@ stdout
  source $out_dir/macros.tcl
}

# Keep-outs over the partitions
# The partitions route up to M6 themselves, so the top keeps M1 to M6 over them free and
# crosses them on M7 only.
if {[info exists partition_master]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      set box [$inst getBBox]
      set llx [expr {double([$box xMin]) / $dbu}]
      set lly [expr {double([$box yMin]) / $dbu}]
      set urx [expr {double([$box xMax]) / $dbu}]
      set ury [expr {double([$box yMax]) / $dbu}]
      foreach layer $partition_blocked_layers {
        create_obstruction -region [list $llx $lly $urx $ury] -layer $layer
      }
    }
  }
}

# Output registers
# The output registers are held to the middle of the channel between the partitions and the
# SRAMs. Left free, they climb the gaps between the SRAMs towards their pins, away from the
# selector that feeds them, though the output budget has room for the wire over the macros.
if {[info exists output_register_pattern]} {
  set partition_top 0
  set sram_bottom [[$block getCoreArea] yMax]
  set partition_edges {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq $partition_master} {
      set partition_top [expr {max($partition_top, [$box yMax])}]
      lappend partition_edges [list [$box xMin] [$box xMax]]
    } elseif {[[$inst getMaster] getName] eq $sram_master} {
      set sram_bottom [expr {min($sram_bottom, [$box yMin])}]
    }
  }
  set partition_edges [lsort -integer -index 0 $partition_edges]
  set middle [expr {[llength $partition_edges] / 2}]
  set centre [expr {([lindex $partition_edges [expr {$middle - 1}] 1] + [lindex $partition_edges $middle 0]) / 2}]
  set half_width [expr {int($output_register_span * $dbu / 2)}]
  set region [odb::dbRegion_create $block output_registers]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {$centre - $half_width}] $partition_top [expr {$centre + $half_width}] $sram_bottom
  set group [odb::dbGroup_create $region output_registers]
  set registers 0
  foreach inst [$block getInsts] {
    if {[string match $output_register_pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      $group addInst $inst
      incr registers
    }
  }
  if {!$registers} {
    stop_flow "no register matches $output_register_pattern"
  }
  puts [format "Output registers: %d held within %.1f um of x = %.1f um" \
    $registers [expr {$output_register_span / 2}] [expr {double($centre) / $dbu}]]
}

# Pins
set port_rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend port_rows [list [$bterm getName] [$bterm getIoType]]
  }
}
write_table $out_dir/ports.tsv {port direction} $port_rows
set pin_arguments [list --settings $flow_dir/$level/settings.tcl --ports $out_dir/ports.tsv \
  --die $die_width $die_height --out $out_dir/pins.tcl]
if {[info exists partition_master]} {
  set placed_rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      lassign [$inst getOrigin] x y
      lappend placed_rows [list [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
    }
  }
  write_table $out_dir/partitions.tsv {instance x y orient} $placed_rows
  lappend pin_arguments --partitions $out_dir/partitions.tsv \
    --partition-lef $::env(PARTITION_VIEWS)/$partition_master.lef
}
exec python3 $flow_dir/pins.py {*}$pin_arguments >@ stdout
source $out_dir/pins.tcl

# Taps
# Row pieces narrower than row_min_width are dropped, since a short row beside a macro can end
# up with no tap. This empties the channels between the partitions.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $row_min_width

# Power grid
source $flow_dir/pdn_$level.tcl

check_macros
check_supplies floorplan

write_db $out_dir/$level.odb
write_def $out_dir/$level.def
puts "Floorplan written to $out_dir"
