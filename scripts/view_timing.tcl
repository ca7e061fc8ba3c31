# Worst setup and hold of each clock at the top's own endpoints, from the partitions' outputs and
# into their inputs, at one corner and mode, written to CHECK_OUT, with those paths in
# CHECK_REPORT. The partitions are either read flat from their netlist or stand as their timing
# model (CHECK_LIBERTY).

# Partition timing model, ahead of the link. It is in the kit's units (ps, fF), so reading it
# before the kit's libraries changes no unit.
foreach library [expr {[info exists ::env(CHECK_LIBERTY)] ? $::env(CHECK_LIBERTY) : {}}] {
  if {![file exists $library]} {
    puts "CHECK-FAIL no library $library"
    exit 1
  }
  read_liberty $library
}

# Port budgets against given reference registers
# The constraints take each budget from the register nearest the mean clock arrival. With the
# partitions flat their registers count too, so the flat run would pick another register than the
# model run, which sees the top's own registers as sign-off does. CHECK_REFERENCES (clock and pin
# pairs from the model run) replaces that choice, and the flat run's own is printed beside it.
if {[info exists ::env(CHECK_REFERENCES)] && $::env(CHECK_REFERENCES) ne ""} {
  rename source ::check_source
  proc source {args} {
    set result [uplevel 1 [list ::check_source {*}$args]]
    if {[file tail [lindex $args end]] eq "sdc.tcl" && [info commands ::at_mean_arrival] ne ""} {
      if {[info commands ::check_own_mean_arrival] ne ""} {
        rename ::check_own_mean_arrival {}
      }
      rename ::at_mean_arrival ::check_own_mean_arrival
      proc ::at_mean_arrival {clock} {
        set own [::check_own_mean_arrival $clock]
        set references [dict create {*}$::env(CHECK_REFERENCES)]
        if {[llength $own] != 4 || ![dict exists $references $clock]} {
          check_fail "no reference register of $clock from the model run, or no clock tree"
        }
        puts "CHECK-REFERENCE $clock [dict get $references $clock] own [get_full_name [lindex $own end]]"
        return [list -clock $clock -reference_pin [get_pins [dict get $references $clock]]]
      }
    }
    return $result
  }
}

source [file dirname [info script]]/check_design.tcl

if {[array exists ::clock_arrival::chosen] && ![info exists ::env(CHECK_REFERENCES)]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set comma [string first , $key]
    puts "CHECK-REFERENCE [string range $key 0 [expr {$comma - 1}]] [string range $key [expr {$comma + 1}] end]"
  }
}

# Path classes
# A path into a partition ends at its input pin in the model and at a register inside when flat,
# so the flat run finds those paths through the pin. Paths out of a partition pass its output pins
# in both.
set partitions [get_cells -quiet u_member_*]
if {[llength $partitions] != 4} {
  check_fail "found [llength $partitions] partitions, expected 4"
}
set partition_inputs {}
set partition_outputs {}
foreach partition $partitions {
  lappend partition_inputs {*}[get_pins -of_objects $partition -filter "direction == input"]
  lappend partition_outputs {*}[get_pins -of_objects $partition -filter "direction == output"]
}
set top_cells {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] ne "member_rx"} {
    lappend top_cells $cell
  }
}
set model [expr {[info exists ::env(CHECK_LIBERTY)] && $::env(CHECK_LIBERTY) ne ""}]
set classes [dict create \
  top [list -to [concat $top_cells [all_outputs]]] \
  from_partitions [list -through $partition_outputs] \
  into_partitions [list [expr {$model ? "-to" : "-through"}] $partition_inputs]]
puts "CHECK-CLASSES [llength $top_cells] top cells, [llength $partition_inputs] partition inputs,\
  [llength $partition_outputs] partition outputs, partitions [expr {$model ? "as model" : "flat"}]"

# The first search prints its warnings here, so that the reports hold paths alone
report_worst_slack -max -digits 1

# One path per path group, which is one per capture clock, and one for the paths that
# set_max_delay bounds
set out [open [check_env CHECK_OUT] w]
puts $out [join {class group side worst_ps endpoint} \t]
set report [check_env CHECK_REPORT]
close [open $report w]
dict for {class filter} $classes {
  foreach side {max min} {
    foreach path [find_timing_paths {*}$filter -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set clock [get_property $path endpoint_clock]
      set group [expr {$clock eq "" || $clock eq "NULL" ? "unclocked" : [get_name $clock]}]
      if {[$path is_path_delay]} {
        set group "$group/max_delay"
      }
      set pin [get_full_name [get_property $path endpoint]]
      puts $out [join [list $class $group $side [format %.2f [get_property $path slack]] $pin] \t]
    }
    set heading [open $report a]
    puts $heading "== $class, [expr {$side eq "max" ? "setup" : "hold"}]"
    close $heading
    report_checks {*}$filter -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
      -fields {slew cap input_pin} -digits 2 >> $report
  }
}
close $out
puts "CHECK-DONE [llength [all_clocks]] clocks"
