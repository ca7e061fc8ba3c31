# Shift clock of the case's netlist (ps, fF)
create_clock -name test_clk -period 10000 [get_ports test_clk]
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports {core_clk rx_lane_clk_0}]
