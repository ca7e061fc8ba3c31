# gatesyn script: one level to an ASAP7 netlist at the slow corner
#
# gatesyn tools/synthesis.tcl TOP OUT_DIR SDC THREADS [NAME=VALUE ..] [-blackbox MODULE ..] -- FILES..

set split [lsearch -exact $argv --]
set files [lrange $argv [expr {$split + 1}] end]
lassign [lrange $argv 0 3] top out_dir sdc threads
set options [lrange $argv 4 [expr {$split - 1}]]
file mkdir $out_dir

# libraries
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $lib_dir/fakeram7_256x256.lib

# DFFHQx4, DFFLQx4 and DFFASRHQNx1 have no scan twin, scan flops come only from the scan step,
# and latches are not wanted. The small *xp* cells are barred for pin access, as the platform does.
set_dont_use {
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* DHL* DLL*
    *x1p*_ASAP7* *xp*_ASAP7*
}

# registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

# sources
set read_options {}
foreach option $options {
    if {[string match *=* $option]} {
        lappend read_options -parameter $option
    } else {
        lappend read_options $option
    }
}
read_rtl -top $top {*}$read_options $files
link_design

# constraints
read_sdc -read_dir /opt/signoff $sdc

# Clock gates and clock-root muxes keep the form that the RTL instantiates, even where
# an enable is held on.
set clock_cells [get_cells -hierarchical -quiet {*u_icg *clock_mux*}]
if {[llength $clock_cells]} {
    set_dont_touch $clock_cells
}

# build
synthesize -stages $out_dir/stages -removed $out_dir/removed.txt

# reports
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 20 > $out_dir/estimate.txt
foreach clock [get_clocks *] {
    set name [get_name $clock]
    report_checks -path_delay max -to [get_clocks $name] -path_count 5 -digits 1 > $out_dir/setup_$name.txt
}
report_worst_slack -max -digits 1 > $out_dir/worst_slack.txt
write_register_record $out_dir/registers.tsv

write_netlist $out_dir/$top.v

# threshold mix, held to the specification's SLVT share
array set flavour_count {R 0 L 0 SL 0}
set standard_cells 0
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavour]} {
        incr flavour_count($flavour)
        incr standard_cells
    }
}
set slvt_share [expr {100.0 * $flavour_count(SL) / max($standard_cells, 1)}]
set share_file [open $out_dir/vt_share.txt w]
puts $share_file [format "%s: %d standard cells, RVT %d, LVT %d, SLVT %d (%.1f%%)" $top $standard_cells \
    $flavour_count(R) $flavour_count(L) $flavour_count(SL) $slvt_share]
close $share_file
if {$standard_cells == 0 || $slvt_share > 25.0} {
    error [format "SLVT share %.1f%% of %d cells is above 25%%" $slvt_share $standard_cells]
}
