# realigner, scan shift mode (ps, fF)

# test clock
create_clock -name test_clk -period 10000 [get_ports test_clk]
set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 10 [get_clocks test_clk]

# scan_mode is a static strap that is high in this mode, so every clock root selects test_clk
# and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports scan_mode]
# The functional clocks are held low while the chains shift. The clock-root muxes are built
# free of glitches, which leaves an arc from each functional clock open unless it is held.
set_case_analysis 0 [get_ports {core_clk apb_clk rx_lane_clk_*}]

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

# Every port but the clocks and scan_mode is timed on test_clk, the resets too, since the
# bypassed synchronizers let them act on the next test_clk edge.
source /opt/signoff/sdc.tcl
set test_reference [at_mean_arrival test_clk]
set test_inputs [get_ports {rx_lane_rst_n_* rx_lane_data_* rx_lane_valid_* signal_fail* core_rst_n
    apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_en scan_in*}]
set test_outputs [all_outputs]
set_input_delay {*}$test_reference -min 0 $test_inputs
set_input_delay {*}$test_reference -max 4000 $test_inputs
set_output_delay {*}$test_reference -min 0 $test_outputs
set_output_delay {*}$test_reference -max 4000 $test_outputs
