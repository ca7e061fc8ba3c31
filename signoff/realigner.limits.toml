# realigner: ODUC2 hitless protection realigner, top level over four member_rx partitions
kind = "block"
kit = "asap7"
# twice the planned 16,000 logic cells of the top itself
cells = 32000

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
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# lane inputs come with their forwarded clock from the adjacent PHY
[[timing.port]]
name = ["rx_lane_data_*", "rx_lane_valid_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
against = "pin"

[[timing.port]]
name = ["signal_fail*"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["odu_*"]
modes = ["func"]
output_ns = [0.0, 0.500]

# scan ports and anything else timed during shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# top share of the 2% per rail
[limits]
ir_drop_pct = 1.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram7_256x256 = 9.0

# workload run prints FIGURE output_gbps
[[goal]]
figure = "bench_output_gbps"
min = 223.4

# outline at RTL freeze: 498.5 x 164.43 um, four partitions in a row with channels of 8 um or less
[[goal]]
figure = "die_area_um2"
max = 81969
