# realigner, release 1.1: release 1.0's layout with the mended partition
include = "signoff/realigner.limits.toml"
design = "designs/realigner_eco.json"

[files]
synth = "build/realigner/synth/realigner.v"
def = "build/eco/realigner/final/realigner.def"
gds = "build/eco/realigner/final/realigner.gds"

[[mode]]
name = "func"
sdc = ["constraints/realigner.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/realigner.shift.sdc"]

# macros
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "member_rx"
lef = "build/eco/member_rx/views/member_rx.lef"
gds = "build/eco/member_rx/final/member_rx.gds"
lib = { slow = "build/eco/member_rx/views/member_rx_slow.lib", typical = "build/eco/member_rx/views/member_rx_typical.lib", fast = "build/eco/member_rx/views/member_rx_fast.lib" }
report = "build/signoff/member_rx_eco/report.json"

# scan outputs in the functional mode, which nothing outside samples
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.100]

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["*u_settings_transfer.request_q*", "*u_settings_transfer.acknowledge_q*", "*u_settings_transfer.reload_request_q*", "*u_settings_transfer.reload_acknowledge_q*"]
reason = "settings request and acknowledge toggles and the reload handshake, each held until answered"

[[crossing]]
scheme = "qualified"
from = ["*u_settings_transfer.transfer_q*"]
reason = "settings transfer register, loaded only while no transfer is in flight and taken after the request toggle has crossed"

[[crossing]]
scheme = "synchroniser"
from = ["*u_status_snapshot.request_q*", "*u_status_snapshot.acknowledge_q*"]
reason = "status snapshot request and returned toggle"

[[crossing]]
scheme = "qualified"
from = ["*u_status_snapshot.core_snapshot_q*"]
reason = "status snapshot, copied in apb_clk through a clock gate that opens only after the returned toggle has crossed"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_lane_rst_n_*"]
to = ["u_member_*.core_rst_n", "u_member_*.rx_lane_rst_n_*"]
reason = "each partition takes its resets through its own reset synchronizers, which its own sign-off checks"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_presetn"]
modes = ["func"]
reason = "resets are asynchronous at the port and enter each domain through its reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_presetn"]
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
reason = "lockup latches where a scan chain passes from the apb_clk tree to the core_clk tree, transparent while the launching clock is low"

# The top's own layout is release 1.0's, unchanged in every respect
[frozen]
start = "build/realigner/final/realigner.def"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "release 1.1 changes only the partition's layout"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# Timing no more than 5 ps worse than release 1.0's sign-off run, in each mode at each corner
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0282

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.0518

[[goal]]
figure = "setup_slack_func_TT_ns"
min = 0.2024

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.0263

[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.2712

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0051

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 1.4894

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.0304

[[goal]]
figure = "setup_slack_shift_TT_ns"
min = 1.5588

[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.0161

[[goal]]
figure = "setup_slack_shift_FF_ns"
min = 1.5971

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0051
