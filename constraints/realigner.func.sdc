# realigner, functional mode (ps, fF)

# core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# lane clocks, fastest lane at 873.5 MHz +100 ppm
set lane_clocks {}
for {set lane 0} {$lane < 16} {incr lane} {
    create_clock -name rx_lane_clk_$lane -period 1144 [get_ports rx_lane_clk_$lane]
    set_clock_uncertainty -setup 35 [get_clocks rx_lane_clk_$lane]
    set_clock_uncertainty -hold 10 [get_clocks rx_lane_clk_$lane]
    lappend lane_clocks -group rx_lane_clk_$lane
}

# APB clock
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks apb_clk]

# Every lane clock comes from its own CDR, and apb_clk from the control plane, so none is
# related to core_clk. The groups keep -allow_paths so that the set_max_delay bounds on the
# crossings below stay in force.
set_clock_groups -asynchronous -allow_paths -name free_running \
    -group core_clk -group apb_clk {*}$lane_clocks

# scan_mode is a static strap that is low in this mode, so the clock roots select the functional clocks
set_case_analysis 0 [get_ports scan_mode]
# scan_en is held low outside shift, so the chains carry no data and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# scan_in is held low outside shift. With scan_en low it reaches no register, but a partition's
# timing view has no case analysis of its own to show that.
set_case_analysis 0 [get_ports scan_in*]
# The test controller holds test_clk low outside shift. The clock-root muxes are built free of
# glitches, which leaves an arc from test_clk open unless it is held.
set_case_analysis 0 [get_ports test_clk]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so it takes twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# lane inputs, against the lane clock pin since the PHY forwards the clock with the data
for {set lane 0} {$lane < 16} {incr lane} {
    set lane_inputs [get_ports [list rx_lane_data_${lane}\[*\] rx_lane_valid_$lane]]
    set_input_delay -clock rx_lane_clk_$lane -min 0 $lane_inputs
    set_input_delay -clock rx_lane_clk_$lane -max 400 $lane_inputs
}

# signal fail and output bus, against the mean core_clk arrival
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set_input_delay {*}$core_reference -min 0 [get_ports signal_fail*]
set_input_delay {*}$core_reference -max 450 [get_ports signal_fail*]
set_output_delay {*}$core_reference -min 0 [get_ports odu_*]
set_output_delay {*}$core_reference -max 500 [get_ports odu_*]

# APB, against the mean apb_clk arrival
set apb_reference [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_reference -min 0 $apb_inputs
set_input_delay {*}$apb_reference -max 4000 $apb_inputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs
set_output_delay {*}$apb_reference -max 4500 $apb_outputs

# Each scan output carries the core_clk register that ends its chain, the top's own or a
# partition's. Nothing outside samples it in this mode, so it keeps 100 ps outside and the rest of
# the cycle inside, since the chains of u_member_p1 cross the whole die to the west edge.
set_output_delay {*}$core_reference -min 0 [get_ports scan_out*]
set_output_delay {*}$core_reference -max 100 [get_ports scan_out*]

# Scan data pins of the top's own flops, from the scan step on. With scan_en held at 0 every scan
# flop takes its D pin, so no path into an SI pin changes a register in this mode, and the shift
# mode times them. The placed-netlist equivalence run proves it: with scan_en at 0 the stitched
# netlist matches the synthesized one. Where a lockup latch passes a chain from another clock
# into core_clk, the path is still a crossing and keeps the bound of the others.
set scan_data_pins [get_pins -quiet -hierarchical */SI]
if {[llength $scan_data_pins]} {
    set_max_delay 800 -ignore_clock_latency -to $scan_data_pins
    set_false_path -hold -to $scan_data_pins
}

# Resets are asynchronous at the port and reach only the first stage of their reset
# synchronizers while scan_mode is low. The bound keeps the release within one cycle of the
# fastest clock, at the top's own synchronizers and at the partition pins.
set reset_ports [get_ports {core_rst_n apb_presetn}]
set partition_resets [get_pins {u_member_*/core_rst_n u_member_*/rx_lane_rst_n_*}]
set_max_delay 800 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
set_max_delay 800 -ignore_clock_latency -to $partition_resets
set_false_path -hold -to $partition_resets

# settings transfer
set transfer_register [get_cells -hierarchical *u_settings_transfer.transfer_q*]
set settings_in_force [get_cells -hierarchical *u_settings_transfer.settings_q*]
# The transfer register loads one apb_clk cycle ahead of the request toggle and holds until the
# acknowledge returns, so it has been stable for that cycle and two core_clk stages when taken.
set_max_delay 800 -ignore_clock_latency -from $transfer_register -to $settings_in_force
set_false_path -hold -from $transfer_register -to $settings_in_force

# status snapshot
set core_snapshot [get_cells -hierarchical *u_status_snapshot.core_snapshot_q*]
set apb_snapshot [get_cells -hierarchical *u_status_snapshot.apb_snapshot_q*]
# The APB side copies the core snapshot only after the returned toggle has crossed, and the core
# captures again only on the next request, so the snapshot is stable when copied.
set_max_delay 800 -ignore_clock_latency -from $core_snapshot -to $apb_snapshot
set_false_path -hold -from $core_snapshot -to $apb_snapshot

# handshake toggles
set toggle_stage1 [get_pins -hierarchical {*u_settings_transfer.u_*_sync.stage1*/D *u_status_snapshot.u_*_sync.stage1*/D}]
# Requests, acknowledges and the APB reset are levels or toggles that hold for many cycles of
# either clock, each into its own synchronizer. The bound keeps the first stage clear of a long wire.
set_max_delay 800 -ignore_clock_latency -to $toggle_stage1
set_false_path -hold -to $toggle_stage1
