# Spare cells
#
# Clusters of one fixed mix of unused cells, which a later fix in metal alone wires in. They are
# added after global placement: spares.py chooses the cluster centres over the rows of the core,
# so that every point where a logic cell can stand lies within the level's reach of a cluster.
# The cells stand in a small block about each centre, are legalized with the rest and then fixed.
# Every input is tied low through the cluster's tie cell and every output stays open. The flops'
# clocks are tied too, and the scan stage, which ran before, left them out of every chain.
# All of them are in the threshold with the least leakage (RVT).

# Cell kinds and counts of one cluster. The kit has no two-input multiplexer; AO22 with one of
# the inverters makes one.
set spare_mix {
  INVx2_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 1
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 1
  AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1
  XOR2x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_R 1
}
set spare_tie_cell TIELOx1_ASAP7_75t_R
# Share of the level's logic cells (those of the netlist ahead of placement) that the spares make
# up, unless the reach asks for more clusters, and the grid on which the centres are
# chosen, in um
set spare_share 0.02
set spare_step 2.0
# Width of one row of a cluster's block, in um
set spare_block_width 3.0

proc spare_logic_cells {block} {
  set count 0
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type in {CORE CORE_TIEHIGH CORE_TIELOW}} {
      incr count
    }
  }
  return $count
}

proc add_spare_cells {logic} {
  global spare_mix spare_tie_cell spare_share spare_step spare_block_width spare_reach spare_room
  global out_dir flow_dir
  if {![info exists spare_reach]} {
    return
  }
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]

  set mix_size 0
  foreach {master_name count} $spare_mix {
    if {[$db findMaster $master_name] eq "NULL"} {
      stop_flow "spare cell $master_name is not in the libraries"
    }
    incr mix_size $count
  }
  set wanted [expr {int(round($spare_share * $logic / $mix_size))}]

  # Rows of the core, for the choice of centres
  set input $out_dir/spares.in
  set handle [open $input w]
  puts $handle "reach $spare_reach\nroom $spare_room\nclusters $wanted\nstep $spare_step"
  set row_height 0
  set site_width 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    puts $handle [format "row %.4f %.4f %.4f %.4f" [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    set site_width [[$row getSite] getWidth]
  }
  close $handle
  set output $out_dir/spares.out
  if {[catch {exec python3 $flow_dir/spares.py $input $output} message]} {
    stop_flow "spare cell centres: $message"
  }
  puts $message
  set centres {}
  set handle [open $output]
  foreach line [split [read $handle] \n] {
    if {[regexp {^([-\d.]+) ([-\d.]+)$} $line - x y]} {
      lappend centres [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    }
  }
  close $handle

  # Each cluster: its tie cell, then the mix in a block of rows about the centre
  set tie_master [$db findMaster $spare_tie_cell]
  set block_width [expr {round($spare_block_width * $dbu)}]
  set spares {}
  set ties {}
  set tie_nets {}
  set cluster 0
  foreach {cx cy} $centres {
    set tie [odb::dbInst_create $block $tie_master spare_tie_$cluster]
    set net [odb::dbNet_create $block spare_tie_${cluster}_net]
    set tie_output ""
    foreach mterm [$tie_master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
        set tie_output [$mterm getName]
      }
    }
    [$tie findITerm $tie_output] connect $net
    lappend ties $tie
    lappend tie_nets $net
    set cells [list $tie]
    set index 0
    foreach {master_name count} $spare_mix {
      set master [$db findMaster $master_name]
      for {set copy 0} {$copy < $count} {incr copy} {
        set inst [odb::dbInst_create $block $master spare_${cluster}_$index]
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
            [$inst findITerm [$mterm getName]] connect $net
          }
        }
        lappend spares $inst
        lappend cells $inst
        incr index
      }
    }
    # The block: rows taken in turn above and below the centre's row, each up to the block width
    set x0 [expr {$cx - $block_width / 2}]
    set x $x0
    set row_index 0
    set row_offsets {0 1 -1 2 -2 3 -3 4 -4}
    foreach inst $cells {
      set width [[$inst getMaster] getWidth]
      if {$x + $width > $x0 + $block_width && $x > $x0} {
        incr row_index
        set x $x0
      }
      set y [expr {$cy + [lindex $row_offsets $row_index] * $row_height - $row_height / 2}]
      $inst setLocation [expr {$x - $x % $site_width}] $y
      $inst setPlacementStatus PLACED
      incr x $width
    }
    incr cluster
  }
  global_connect
  detailed_placement
  foreach inst [concat $spares $ties] {
    $inst setPlacementStatus FIRM
  }
  set names [lmap inst [concat $spares $ties] {$inst getName}]
  set_dont_touch [get_cells $names]
  set_dont_touch [get_nets [lmap net $tie_nets {$net getName}]]
  puts [format "Spares: %d clusters of %d cells, %d spare cells and %d tie cells for %d logic cells (%.2f %%)" \
    $cluster $mix_size [llength $spares] [llength $ties] $logic [expr {100.0 * [llength $spares] / $logic}]]
}
