# Gates that stop a stage on an illegal macro or an unconnected supply

proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} {
      lappend faults "$name is not placed"
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $faults]} {
    stop_flow "illegal macros:\n[join $faults \n]"
  }
  puts "Macros: [llength $macros] placed legally"
}

proc check_supplies {stage} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    stop_flow "[llength $open] unconnected supply pins, first: [lrange $open 0 9]"
  }
  foreach net {VDD VSS} {
    if {$stage eq "floorplan"} {
      set ok [check_power_grid -net $net -floorplanning -error_file $::out_dir/reports/grid_$net.rpt]
    } else {
      set ok [check_power_grid -net $net -error_file $::out_dir/reports/grid_$net.rpt]
    }
    if {!$ok} {
      stop_flow "supply $net is not one connected grid, see reports/grid_$net.rpt"
    }
  }
  puts "Supplies: every supply pin on VDD or VSS, both grids connected"
}
