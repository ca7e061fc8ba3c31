# member_rx, release 1.1: the functional ECO on release 1.0's routed partition
include = "signoff/member_rx.limits.toml"
design = "designs/member_rx_eco.json"

[files]
synth = "build/eco/member_rx/synth/member_rx.v"
def = "build/eco/member_rx/final/member_rx.def"
gds = "build/eco/member_rx/final/member_rx.gds"

[[mode]]
name = "func"
sdc = ["constraints/member_rx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/member_rx.shift.sdc"]

# partition budgets, the top's own ones less the wiring between the levels
[[timing.port]]
name = ["rx_lane_data_*", "rx_lane_valid_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
against = "pin"

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["beat_*", "stat_*", "oh_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["*u_lane_fifo.write_gray[*", "*u_lane_fifo.read_gray[*"]
reason = "lane FIFO pointers in Gray code, one bit changing per step, a synchronizer a bit"

[[crossing]]
scheme = "qualified"
from = ["*u_lane_fifo.entries[*"]
reason = "lane FIFO entries, read in core_clk only once the write pointer that covers them has crossed"

[[crossing]]
scheme = "synchroniser"
from = ["*u_lane_fifo.lane_request*", "*u_lane_fifo.lane_ack*", "*u_lane_fifo.core_request*", "*u_lane_fifo.core_ack*"]
reason = "lane FIFO reset requests and acknowledges, levels that hold until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["*u_lane_align.locked*"]
reason = "marker lock of each lane, a level read in core_clk for the status"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_lane_rst_n_*"]
modes = ["func"]
reason = "resets are asynchronous at the port and enter each domain through its reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_lane_rst_n_*"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the resets act on the next test_clk edge"

[[crossing]]
scheme = "static"
from = ["scan_mode"]
reason = "scan_mode is a strap that changes only while every clock is stopped"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones and the chains are stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another, transparent while the launching clock is low"

# The ECO against release 1.0's routed partition
[frozen]
start = "build/member_rx/final/member_rx.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = [
  # the new settling flop, a sink of the error flop's clock leaf
  "u_lane_deskew.settling*",
  # gates of the error flop's old next-state logic that drove nothing else, swept as dead
  "_34295_",
  "_34813_",
]
reason = "the new settling flop joins the error flop's clock leaf, and two gates of the error flop's old logic are removed as dead"

# Goals of the ECO, set from the patched synthesis: 76 cone cells and one flop; 122 nets, which
# are the cone's 76 inner nets, its 42 inputs, the new flop's clock, scan input and scan enable,
# and the error flop's old data net, with 10% more for the nets of swept gates and for neighbours
# that the router moves. No start cell moves.
[[goal]]
figure = "cells_added"
max = 77

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 134

# Timing no more than 5 ps worse than release 1.0's sign-off run, in each mode at each corner
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.2253

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.0359

[[goal]]
figure = "setup_slack_func_TT_ns"
min = 0.3003

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.0172

[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.3337

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0097

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 4.4450

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.0359

[[goal]]
figure = "setup_slack_shift_TT_ns"
min = 4.5257

[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.0172

[[goal]]
figure = "setup_slack_shift_FF_ns"
min = 4.5691

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0076
