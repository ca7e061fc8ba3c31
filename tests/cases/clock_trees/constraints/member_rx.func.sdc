# Functional clocks of the case's netlist (ps, fF)
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name rx_lane_clk_0 -period 1144 [get_ports rx_lane_clk_0]
set_clock_groups -asynchronous -group core_clk -group rx_lane_clk_0
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports test_clk]
