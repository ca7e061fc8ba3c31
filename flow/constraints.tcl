# Constraints, derates and wire values

# Every warning while the SDC is read stops the flow, so that a constraint that matches nothing
# can't pass unnoticed.
tee -variable sdc_messages [list read_sdc $::env(LAYOUT_SDC)]
set sdc_warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $sdc_messages]
if {[llength $sdc_warnings]} {
  stop_flow "constraints with warnings:\n[join $sdc_warnings \n]"
}

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so it takes twice the derate.
if {[info exists sram_master]} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$sram_master]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$sram_master]
}

source $platform/setRC.tcl

tee -variable setup_messages {check_setup -unconstrained_endpoints -verbose}
# check_setup also lists the first stage behind an unclocked input whose only bound is a
# set_max_delay. Such an endpoint is timed, so an endpoint counts as unconstrained only when no
# path reaches it.
set unconstrained {}
set listed 0
foreach line [split $setup_messages \n] {
  if {![regexp {^\s+(\S+)$} $line - endpoint]} {
    continue
  }
  incr listed
  set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $endpoint]
  set object [get_pins -quiet $pattern]
  if {![llength $object]} {
    set object [get_ports -quiet $pattern]
  }
  if {![llength $object] || ![llength [find_timing_paths -to $object -path_delay max]]} {
    lappend unconstrained $endpoint
  }
}
if {[regexp {There are (\d+) unconstrained endpoints} $setup_messages - count] && $count != $listed} {
  stop_flow "check_setup counted $count unconstrained endpoints and listed $listed"
}

if {[llength $unconstrained]} {
  stop_flow "unconstrained endpoints:\n[join $unconstrained \n]"
}

run_hook after_constraints
