# Functional ECO on a routed level: new fan-in cones from the changed RTL's synthesis, placed in
# free sites around fixed cells, and only the touched nets routed again
#
# The cones come from flow/eco_cones.py (ECO_CONES). Every cell of the start database keeps its
# place, except the dead cells that the sweep removes and the fill in the gaps that new cells take.

source [file dirname [info script]]/common.tcl
source $flow_dir/checks.tcl

read_db $::env(LAYOUT_IN)
source $platform/setRC.tcl
source $::env(ECO_CONES)
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# Start places
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getOrigin] [$inst getOrient] [[$inst getMaster] getName]]
}

# Fill comes out first, so that the new cells find free sites. Fill in the gaps that no new cell
# takes comes back with the same name, master and place.
remove_fillers
global_route -start_incremental

# Nets
# A cone input on a register output takes that output's net, and one on a port takes the net
# behind the port's input buffer, so the port keeps its buffer as its only load.
set new_insts {}
set touched_nets {}

proc output_net {inst_name pin} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    stop_flow "cone input $inst_name/$pin is not in the database"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block eco_net_[regsub -all {[^A-Za-z0-9_]} $inst_name _]_$pin]
    $iterm connect $net
  }
  return $net
}

proc port_net {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    stop_flow "cone input $port is no port"
  }
  set net [$bterm getNet]
  set sinks [$net getITerms]
  if {[llength $sinks] == 1} {
    set inst [[lindex $sinks 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc cone_net {reference} {
  global block
  lassign $reference kind a b c
  if {$kind eq "new"} {
    set net [$block findNet $a]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $a]
    }
    return $net
  }
  if {$a eq "register"} {
    return [output_net $b $c]
  }
  return [port_net $b]
}

# Cone cells
foreach cell $eco_cells {
  lassign $cell name master_name synthesized connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    stop_flow "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_insts $inst
}

# Registers: a changed one keeps its cell, place and scan wiring and takes the new cone on its
# inputs. A new one gets the scan twin of its synthesized cell, as the scan stage gives every flop.
proc scan_twin {master_name} {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    stop_flow "no scan twin for $master_name"
  }
  return SDFHx${drive}_ASAP7_75t_$vt
}

set swept_roots {}
foreach register $eco_registers {
  lassign $register name kind master_name connections
  if {$kind eq "new"} {
    set inst [odb::dbInst_create $block [$db findMaster [scan_twin $master_name]] $name]
    lappend new_insts $inst
  }
}
foreach register $eco_registers {
  lassign $register name kind master_name connections
  set inst [$block findInst $name]
  foreach connection $connections {
    set pin [lindex $connection 0]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $iterm disconnect
      lappend swept_roots $old
    }
    set net [cone_net [lrange $connection 1 end]]
    $iterm connect $net
    dict set touched_nets [$net getName] 1
  }
}
foreach cell $eco_cells {
  lassign $cell name master_name synthesized connections
  set inst [$block findInst $name]
  foreach connection $connections {
    set net [cone_net [lrange $connection 1 end]]
    [$inst findITerm [lindex $connection 0]] connect $net
    dict set touched_nets [$net getName] 1
  }
}

# Clock and scan of each new register
# It takes the clock net of the first changed register and joins the scan chain just ahead of
# it, so the chain keeps one clock there and needs no lockup latch.
set anchor_name ""
foreach register $eco_registers {
  lassign $register name kind
  if {$kind eq "changed"} {
    set anchor_name $name
    break
  }
}
set scan_inserts {}
foreach register $eco_registers {
  lassign $register name kind
  if {$kind ne "new"} {
    continue
  }
  if {$anchor_name eq ""} {
    stop_flow "no changed register to take the clock and chain of the new register $name"
  }
  set inst [$block findInst $name]
  set anchor [$block findInst $anchor_name]
  set clock_net [[$anchor findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock_net
  dict set touched_nets [$clock_net getName] 1

  set enable_net [[$anchor findITerm SE] getNet]
  set anchor_si [$anchor findITerm SI]
  set chain_net [$anchor_si getNet]
  if {$enable_net eq "NULL" || $chain_net eq "NULL"} {
    stop_flow "$anchor_name is on no scan chain"
  }
  $anchor_si disconnect
  [$inst findITerm SI] connect $chain_net
  [$inst findITerm SE] connect $enable_net
  set output [output_net $name QN]
  $anchor_si connect $output
  foreach net [list $enable_net $chain_net $output] {
    dict set touched_nets [$net getName] 1
  }
  lappend scan_inserts [list $name $anchor_name [$clock_net getName]]
  set anchor_name $name
}
set report [open $out_dir/scan_inserts.tsv w]
puts $report "instance\tahead_of\tclock_net"
foreach insert $scan_inserts {
  puts $report [join $insert \t]
}
close $report

# Sweep
# A cell whose outputs drive nothing is removed, and then the cells that fed only it.
set removed {}
set queue $swept_roots
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    dict set touched_nets [$net getName] 1
    continue
  }
  if {$driver ne "" && ![string match {*DFF*} [[$driver getMaster] getName]] &&
      ![string match {SDF*} [[$driver getMaster] getName]]} {
    set other_outputs 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set other_outputs 1
      }
    }
    if {!$other_outputs} {
      foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL"} {
          $iterm disconnect
          lappend queue $input
        }
      }
      lappend removed [$driver getName]
      odb::dbInst_destroy $driver
    }
  }
  dict unset touched_nets [$net getName]
  odb::dbNet_destroy $net
}
puts "ECO: [llength $new_insts] cells added, [llength $removed] dead cells removed"

# Placement
# Each new cell starts at the mean of the cells that it joins, and the detailed placer moves it
# to free sites while every other cell is locked.
proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set new_names {}
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
for {set round 0} {$round < 3} {incr round} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $new_names [$other_inst getName]] && $round == 0} {
          continue
        }
        lassign [pin_centre $other] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}
set statuses {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  } elseif {[$inst getPlacementStatus] ne "PLACED"} {
    stop_flow "new cell [$inst getName] has no connected neighbour to start from"
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name]} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}

# Fill and supplies
filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose -report_file_name $out_dir/reports/check_placement.rpt
check_supplies place

# Moved and removed start cells
set moved {}
set gone {}
foreach name [dict keys $start_places] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend gone $name
    continue
  }
  set now [list {*}[$inst getOrigin] [$inst getOrient] [[$inst getMaster] getName]]
  if {$now ne [dict get $start_places $name]} {
    lappend moved $name
  }
}
set report [open $out_dir/reports/eco_cells.txt w]
puts $report "added [llength $new_insts]"
foreach inst $new_insts {
  puts $report "  [$inst getName] [[$inst getMaster] getName] [$inst getOrigin]"
}
puts $report "removed by the sweep [llength $removed]"
foreach name $removed {
  puts $report "  $name"
}
set fill_changed 0
set other_changed {}
foreach name [concat $moved $gone] {
  if {[string match FILLER_* $name]} {
    incr fill_changed
  } elseif {[lsearch -exact $removed $name] < 0} {
    lappend other_changed $name
  }
}
puts $report "fill cells changed or gone [llength [lsearch -all -glob [concat $moved $gone] FILLER_*]]"
foreach name [lsearch -all -inline -glob [concat $moved $gone] FILLER_*] {
  puts $report "  $name"
}
close $report
if {[llength $other_changed]} {
  stop_flow "start cells moved or removed outside the sweep: [lrange $other_changed 0 19]"
}
puts "ECO: no start cell moved, [llength $removed] swept, $fill_changed fill cells changed"

# Routing of the touched nets
set rerouted {}
foreach name [lsort [dict keys $touched_nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
global_route -end_incremental
set report [open $out_dir/reports/eco_nets.txt w]
puts $report "routed [llength $rerouted]"
foreach name $rerouted {
  puts $report "  $name"
}
close $report

detailed_route -output_drc $out_dir/reports/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "ECO: detailed route, $violations violations"

write_db $out_dir/$level.odb
write_def $out_dir/$level.def
if {$violations > 0} {
  stop_flow "the ECO's route left $violations violations, see reports/route_drc.rpt"
}
puts "ECO written to $out_dir"
