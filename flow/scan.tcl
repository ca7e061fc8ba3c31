# Scan: scan flops, a first global placement, chains stitched by location, scan_en tree

source [file dirname [info script]]/common.tcl
source $flow_dir/checks.tcl

read_db $::env(LAYOUT_IN)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    stop_flow "[$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    stop_flow "net $name exists already"
  }
  return $net
}

proc new_inst {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    stop_flow "no cell $master_name"
  }
  return [odb::dbInst_create [ord::get_db_block] $master $name]
}

proc place_at {inst x y} {
  set dbu [[ord::get_db_block] getDefUnits]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc write_rows {path header rows} {
  set file [open $path w]
  puts $file [join $header \t]
  foreach row $rows {
    puts $file [join $row \t]
  }
  close $file
}

proc read_rows {path} {
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  set header [split [lindex $lines 0] \t]
  set rows {}
  foreach line [lrange $lines 1 end] {
    set row {}
    foreach key $header value [split $line \t] {
      dict set row $key $value
    }
    lappend rows $row
  }
  return $rows
}

# Scan flops
# Each plain flop is replaced by the scan flop of the same drive and threshold. The instance keeps
# its name and its CLK, D and QN nets, so the netlist stays equal to synthesis in functional mode.
# Until the chains are stitched, SE and SI sit on the flop's own output, so that no scan pin is
# left open while the constraints are checked. scan_en is joined only after the first placement,
# whose timing-driven buffering would otherwise split the enable's fan-out its own way.
set enable_net [[$block findBTerm scan_en] getNet]
set scan_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    if {[[$inst getMaster] isSequential] && ![string match ICG* $master_name] && ![[$inst getMaster] isBlock]} {
      stop_flow "no scan twin for [$inst getName] ($master_name)"
    }
    continue
  }
  set name [$inst getName]
  set clock [net_of $inst CLK]
  set data [net_of $inst D]
  set output [net_of $inst QN]
  if {$output eq "NULL"} {
    set output [new_net "${name}_scan_q"]
  }
  # The scan flop joins the placement group of the flop that it replaces (the output registers'
  # region at the top), which the destroyed instance takes with it.
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [new_inst SDFHx${drive}_ASAP7_75t_$vt $name]
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  [$scan_inst findITerm CLK] connect $clock
  [$scan_inst findITerm D] connect $data
  [$scan_inst findITerm QN] connect $output
  [$scan_inst findITerm SE] connect $output
  [$scan_inst findITerm SI] connect $output
  lappend scan_flops $scan_inst
}
global_connect
puts "Scan: [llength $scan_flops] flops replaced by scan flops"

# Constraints, read once the flops have their final cells
source $flow_dir/constraints.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# Port buffers
# Every port that switches gets a buffer of its own at the level's edge. Inputs under case
# analysis (scan_mode, scan_en, scan_in) are left out here; scan_in and scan_en get theirs below.
# The clock ports are left out too and get one strong buffer each ahead of their root mux.
buffer_ports -inputs -outputs
foreach pattern $clock_ports {
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell $clock_port_cell \
        -buffer_name [$bterm getName]_port_buffer
    }
  }
}

# The scan inputs that already lead somewhere (at the top, the partitions' chains) are held by
# case analysis in the functional mode, so neither the port buffers nor the design repair take
# them. Each gets a buffer at the port and repeaters every scan_repeater_distance on the way to
# its pin, all kept from later steps. Their names keep no bracket of the port's, which the
# parasitics would not match.
set scan_repeaters {}
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*\]} [$bterm getName]] || [$bterm getNet] eq "NULL" ||
      ![llength [[$bterm getNet] getITerms]]} {
    continue
  }
  set stem [string map {[ _ ] {}} [$bterm getName]]
  set port_box [$bterm getBBox]
  foreach iterm [[$bterm getNet] getITerms] {
    set pin_box [$iterm getBBox]
    set load [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set x0 [expr {double([$port_box xCenter]) / $dbu}]
    set y0 [expr {double([$port_box yCenter]) / $dbu}]
    set x1 [expr {double([$pin_box xCenter]) / $dbu}]
    set y1 [expr {double([$pin_box yCenter]) / $dbu}]
    set steps [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $scan_repeater_distance))}]
    # From the pin back to the port, each repeater driving the one after it
    for {set step $steps} {$step >= 1} {incr step -1} {
      set share [expr {double($step - 1) / $steps}]
      set repeater [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $load \
        -location [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]] \
        -buffer_name ${stem}_repeater]
      lappend scan_repeaters $repeater
      set load [get_pins [get_full_name $repeater]/A]
    }
  }
}
if {[llength $scan_repeaters]} {
  set_dont_touch $scan_repeaters
  puts "Scan inputs: [llength $scan_repeaters] buffers and repeaters to the partitions"
}

# First global placement, for the chain order
# It leaves the netlist as it is. Its buffering for timing stayed in the netlist up to release 1.2,
# 13,000 buffers at the top that the placement then kept, although design and setup repair after
# the placement found no need for most of them.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# Clock tree of each flop
# A flop's tree is the net that its clock reaches through clock gates, which the tree builder
# balances as one tree. A chain that passes from one tree to another needs a lockup latch.
proc clock_root {net} {
  for {set step 0} {$step < 8} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {![string match ICG* $master_name]} {
      return $net
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  stop_flow "clock of [$net getName] passes through more than eight gates"
}

set flop_rows {}
foreach inst $scan_flops {
  set clock_net [net_of $inst CLK]
  set root [clock_root $clock_net]
  lassign [$inst getLocation] x y
  set stage1 [regexp {\.stage1(\$\S*)?$} [$inst getName]]
  lappend flop_rows [list [$inst getName] [$root getName] [$clock_net getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $stage1]
}
set scan_dir $out_dir
write_rows $scan_dir/flops.tsv {instance clock clock_net x y stage1} $flop_rows

set port_rows {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[\d+\]$|^scan_en$} [$bterm getName]]} {
    set box [$bterm getBBox]
    lappend port_rows [list [$bterm getName] [expr {double([$box xCenter]) / $dbu}] \
      [expr {double([$box yCenter]) / $dbu}]]
  }
}
write_rows $scan_dir/scan_ports.tsv {port x y} $port_rows

# scan_en loads: every SE pin, and whatever else hangs on the port
foreach inst $scan_flops {
  [$inst findITerm SE] connect $enable_net
}
set load_rows {}
foreach iterm [$enable_net getITerms] {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  }
  lappend load_rows [list "[$inst getName]/[[$iterm getMTerm] getName]" \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
write_rows $scan_dir/scan_en_pins.tsv {pin x y} $load_rows

exec python3 $flow_dir/scan.py --level $level --flops $scan_dir/flops.tsv \
  --ports $scan_dir/scan_ports.tsv --enable-loads $scan_dir/scan_en_pins.tsv \
  --chains $scan_chains --first-chain 0 --out-dir $scan_dir >@ stdout

# Stitching
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    stop_flow "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $name]
    $bterm connect $net
  }
  return $net
}

# The scan output is driven by a buffer behind a tie cell until now. The buffer stays as the
# port's buffer and takes the chain's last flop, and a tie that drives nothing more goes.
proc drive_scan_out {name net} {
  set port_net [port_net $name]
  set driver [$port_net getFirstOutput]
  if {$driver eq "NULL"} {
    stop_flow "$name has no driver"
  }
  set inst [$driver getInst]
  set master_name [[$inst getMaster] getName]
  if {[string match BUF* $master_name]} {
    set tie_net [[$inst findITerm A] getNet]
    [$inst findITerm A] connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      set tie [[$tie_net getFirstOutput] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }
  } elseif {[string match TIE* $master_name]} {
    $driver disconnect
    set buffer [new_inst BUFx2_ASAP7_75t_R ${name}_scan_buffer]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  } else {
    stop_flow "$name is driven by [$inst getName] ($master_name), not by a tie"
  }
}

set chains {}
foreach row [read_rows $scan_dir/chains.tsv] {
  dict lappend chains [dict get $row chain] $row
}
foreach chain [lsort -integer [dict keys $chains]] {
  set input_buffer [new_inst BUFx2_ASAP7_75t_R scan_in_${chain}_buffer]
  [$input_buffer findITerm A] connect [port_net "scan_in\[$chain\]"]
  set previous [new_net scan_in_${chain}_buffered]
  [$input_buffer findITerm Y] connect $previous
  foreach row [dict get $chains $chain] {
    set name [dict get $row instance]
    if {[dict get $row kind] eq "lockup"} {
      set latch [new_inst DLLx1_ASAP7_75t_R $name]
      set clock_net [$block findNet [dict get $row clock_net]]
      [$latch findITerm CLK] connect $clock_net
      [$latch findITerm D] connect $previous
      set previous [new_net ${name}_q]
      [$latch findITerm Q] connect $previous
      place_at $latch [dict get $row x] [dict get $row y]
    } else {
      set inst [$block findInst $name]
      [$inst findITerm SI] connect $previous
      set previous [net_of $inst QN]
    }
  }
  drive_scan_out "scan_out\[$chain\]" $previous
}

# scan_en tree
# The enable reaches every scan flop, so it is buffered by location like a clock: leaf buffers
# over clusters of about 32 pins, a level above them, and a root at the port.
foreach row [read_rows $scan_dir/scan_en_buffers.tsv] {
  set buffer [new_inst [dict get $row cell] [dict get $row name]]
  place_at $buffer [dict get $row x] [dict get $row y]
  set net [new_net [dict get $row name]_out]
  [$buffer findITerm Y] connect $net
  dict set tree_nets [dict get $row name] $net
}
foreach row [read_rows $scan_dir/scan_en_loads.tsv] {
  set net [dict get $tree_nets [dict get $row driver]]
  if {[dict get $row is_pin]} {
    regexp {^(.*)/([^/]+)$} [dict get $row load] -> inst_name pin_name
    [[$block findInst $inst_name] findITerm $pin_name] connect $net
  } else {
    [[$block findInst [dict get $row load]] findITerm A] connect $net
  }
}
[[$block findInst scan_en_tree_root] findITerm A] connect $enable_net
global_connect

# Every scan flop must now have both scan pins driven
foreach inst $scan_flops {
  foreach pin {SI SE} {
    if {[net_of $inst $pin] eq "NULL"} {
      stop_flow "[$inst getName]/$pin is left open"
    }
  }
}
check_supplies floorplan

# Functional constraints of the stitched netlist
# The committed constraints hold the chains too: in the functional mode an output delay on each
# scan output and a false path into the scan data pins, which scan_en at 0 leaves unselected.
file copy -force $::env(LAYOUT_SDC) $out_dir/$level.func.sdc

write_db $out_dir/$level.odb
write_def $out_dir/$level.def
puts "Scan written to $out_dir"
