# member_rx: one FlexO member receive partition, placed four times in realigner
kind = "block"
kit = "asap7"
# twice the planned 26,000 logic cells
cells = 52000

# Gray pointer buses, 800 ps end to end
[timing]
max_delay_ns = 0.8

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
# 873.5 MHz +100 ppm
name = "rx_lane_clk_*"
modes = ["func"]
period_ns = 1.144
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# partition share of the 2% per rail
[limits]
ir_drop_pct = 0.3

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"

# workload run prints FIGURE member_gbps
[[goal]]
figure = "bench_member_gbps"
min = 111.7

# outline at RTL freeze: 103.356 x 61.56 um, sized for 62% utilization
[[goal]]
figure = "die_area_um2"
max = 6363
