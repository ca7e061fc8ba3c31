# member_rx, functional mode (ps, fF)

# core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# lane clocks, fastest lane at 873.5 MHz +100 ppm
foreach lane {0 1 2 3} {
    create_clock -name rx_lane_clk_$lane -period 1144 [get_ports rx_lane_clk_$lane]
    set_clock_uncertainty -setup 35 [get_clocks rx_lane_clk_$lane]
    set_clock_uncertainty -hold 10 [get_clocks rx_lane_clk_$lane]
}

# Each lane clock comes from its own CDR and runs free against core_clk. The groups keep
# -allow_paths so that the set_max_delay bounds on the crossings below stay in force.
set_clock_groups -asynchronous -allow_paths -name free_running \
    -group core_clk -group rx_lane_clk_0 -group rx_lane_clk_1 -group rx_lane_clk_2 -group rx_lane_clk_3

# scan_mode is a static strap that is low in this mode, so the clock roots select the functional clocks
set_case_analysis 0 [get_ports scan_mode]
# scan_en is held low outside shift, so the chains carry no data here
set_case_analysis 0 [get_ports scan_en]
# scan_in is held low outside shift, where scan_en already keeps it from every register
set_case_analysis 0 [get_ports scan_in*]
# The test controller holds test_clk low outside shift. The clock-root muxes are built free of
# glitches, which leaves an arc from test_clk open unless it is held.
set_case_analysis 0 [get_ports test_clk]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# lane inputs, against the lane clock pin since the PHY forwards the clock with the data
foreach lane {0 1 2 3} {
    set lane_inputs [get_ports [list rx_lane_data_${lane}* rx_lane_valid_$lane]]
    set_input_delay -clock rx_lane_clk_$lane -min 0 $lane_inputs
    set_input_delay -clock rx_lane_clk_$lane -max 450 $lane_inputs
}

# core-side ports, against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set core_inputs [get_ports cfg_*]
set core_outputs [get_ports {beat_* stat_* oh_*}]
set_input_delay {*}$core_reference -min 0 $core_inputs
set_input_delay {*}$core_reference -max 500 $core_inputs
set_output_delay {*}$core_reference -min 0 $core_outputs
set_output_delay {*}$core_reference -max 550 $core_outputs

# scan_out is tied low until the scan step stitches the chains. From then on each output carries
# the register that ends its chain, a core_clk register, and the top wires it straight to its own
# scan_out ports, which the top's constraints time in this mode. It gets the budget of the other
# core-side outputs.
set_output_delay {*}$core_reference -min 0 [get_ports scan_out*]
set_output_delay {*}$core_reference -max 550 [get_ports scan_out*]

# Scan data pins, from the scan step on. With scan_en held at 0 every scan flop takes its D pin, so
# no path into an SI pin changes a register in this mode, and the shift mode times them. The
# placed-netlist equivalence run proves it: with scan_en at 0 the stitched netlist matches the
# synthesized one. Where a lockup latch passes a chain from a lane clock into core_clk, the path
# is still a crossing and keeps the bound of the others.
set scan_data_pins [get_pins -quiet -hierarchical */SI]
if {[llength $scan_data_pins]} {
    set_max_delay 800 -ignore_clock_latency -to $scan_data_pins
    set_false_path -hold -to $scan_data_pins
}

# Resets are asynchronous at the port and reach only the first stage of their reset_sync while
# scan_mode is low. The bound keeps the release within one cycle of the fastest clock.
set reset_ports [get_ports {core_rst_n rx_lane_rst_n_*}]
set_max_delay 800 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# lane FIFO Gray pointers
set write_gray [get_cells -hierarchical *u_lane_fifo.write_gray*]
set write_gray_stage1 [get_pins -hierarchical *u_lane_fifo.g_gray_sync*.u_write_gray_sync.stage1*/D]
set read_gray [get_cells -hierarchical *u_lane_fifo.read_gray*]
set read_gray_stage1 [get_pins -hierarchical *u_lane_fifo.g_gray_sync*.u_read_gray_sync.stage1*/D]
# The write pointer crosses into core_clk and the read pointer back into its lane clock, one bit
# changing per step. The bound, free of clock latency, holds every bit of a bus to 800 ps end to end.
set_max_delay 800 -ignore_clock_latency -from $write_gray -to $write_gray_stage1
set_false_path -hold -from $write_gray -to $write_gray_stage1
set_max_delay 800 -ignore_clock_latency -from $read_gray -to $read_gray_stage1
set_false_path -hold -from $read_gray -to $read_gray_stage1

# lane FIFO entries
set fifo_entries [get_cells -hierarchical *u_lane_fifo.entries*]
# An entry is read only after the write pointer that covers it has passed both synchronizer
# stages, so it has been stable for two core_clk cycles when the read side takes it.
set_max_delay 800 -ignore_clock_latency -from $fifo_entries -to [get_clocks core_clk]
set_false_path -hold -from $fifo_entries -to [get_clocks core_clk]

# lane FIFO reset handshake and lane lock
set handshake_stage1 [get_pins -hierarchical {*u_lane_fifo.u_*_sync.stage1*/D *u_locked_sync.stage1*/D}]
# Requests, acknowledges and the lock are levels that hold for many cycles of either clock, each
# into its own synchronizer. The bound keeps the first stage clear of a long wire.
set_max_delay 800 -ignore_clock_latency -to $handshake_stage1
set_false_path -hold -to $handshake_stage1
