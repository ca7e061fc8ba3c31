include = "signoff/realigner.limits.toml"
design = "designs/realigner.json"

[files]
synth = "build/realigner/synth/realigner.v"
def = "build/realigner/final/realigner.def"
gds = "build/realigner/final/realigner.gds"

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
lef = "build/member_rx/views/member_rx.lef"
gds = "build/member_rx/final/member_rx.gds"
lib = { slow = "build/member_rx/views/member_rx_slow.lib", typical = "build/member_rx/views/member_rx_typical.lib", fast = "build/member_rx/views/member_rx_fast.lib" }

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

# Power of release 1.2, on the locked workload at SS. Release 1.1's top gave power_mw 135.738 with
# macro_power_mw 129.318 (the four partitions at 8.571 mW each and the eight SRAMs), so its own
# logic took 6.420 mW (sign-off of realigner in the release run of release 1.1, commit 9d1b0b1).
# The own logic must fall by 5%, and power_mw by at least four times the partition's saving of
# 0.861 mW.
[[goal]]
figure = "own_logic_power_mw"
value = "power_mw - macro_power_mw"
max = 6.099

[[goal]]
figure = "power_mw"
max = 132.29
