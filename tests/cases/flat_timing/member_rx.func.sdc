# The partition's functional constraints with 700 ps of setup uncertainty on core_clk, which no
# core_clk path can meet
source constraints/member_rx.func.sdc
set_clock_uncertainty -setup 700 [get_clocks core_clk]
