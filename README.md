# malimbe-pra

malimbe-pra is the ODUC2 hitless protection realigner of a coherent line-card framer, built on
ASAP7 at a 1.0 GHz core clock. It receives one protection group as four 100G FlexO members, two
working (W0, W1) and two protect (P0, P1), each on four 27.95 Gb/s lanes. Every member is framed
in a hardened partition (`member_rx`, placed four times), written by frame position into a deskew
buffer of two 256x256 SRAMs, and the four buffers are read in lockstep under a two-channel DPLL. A
hitless 2:1 selector sends the chosen group on as one 256-bit stream at 223.6 Gb/s. The top level
is `realigner`.

![realigner, routed](doc/images/realigner_small.png)

![member_rx, routed](doc/images/member_rx_small.png)

The design is not signed off. Both levels reach GDS, the partition has had a whole sign-off run
and the top a timing run, and every open item is listed in `signoff/pending` and in the table
below. The RTL is not frozen yet.

## Targets and results

Figures are from the sign-off runs on the layouts of commit 9f54cf2, and the clock tree, Gray bus,
flat timing and SLVT figures from our own checks on the layouts of commit 7b95969; both are
recorded in [runs/signoff_first.rst](runs/signoff_first.rst). Timing is at the SS corner (0.63 V,
100 C) with 5% OCV, and hold also at FF. The SRAM view is typical only, so every figure that rests
on it is an estimate. Every run of the flow is in [runs/README.rst](runs/README.rst).

| target | limit | measured | status |
|---|---|---|---|
| member throughput (partition workload run) | 111.7 Gb/s or more | 111.808 Gb/s | met |
| output throughput (top workload run) | 223.4 Gb/s or more | 223.65 Gb/s | met |
| partition bench, coverage | all runs pass, 90% of lines and branches | 12 of 12 runs, 99.0% lines, 98.6% branches | met |
| partition mutants | 85% of 30, 70% of 20 in control | 96.7%, 90% | met |
| top mutants | 85% of 30, 70% of 20 in control | 86.7%, 85% | met |
| partition size (logic cells) | at most 1.5 x 52,000 | 20,279 at `DESKEW_DEPTH` 16 | met |
| top size, own logic | at most 1.5 x 32,000 | 16,937 | met |
| partition setup and hold, both modes, SS/TT/FF | no negative slack | func setup -226 ps and hold -21 ps, both only on lockup latch to SI paths; shift +4.47 ns and +10 ps | open |
| top setup and hold | no negative slack | setup +34 ps (SS), hold -77.5 ps on a lockup latch to SI path | open |
| flat timing across both levels | no negative slack | setup +22.3 ps, hold -28.3 ps (shift, FF) | open |
| core_clk skew, insertion over both levels | 100 ps, 595 ps | 88.3 ps, 486.2 ps | met |
| lane clocks skew, insertion | 80 ps, 350 ps | 40.7 ps, 170.8 ps | met |
| Gray pointer buses, end to end and skew | 800 ps, 200 ps | 242.5 ps, 37.6 ps | met |
| SLVT share | 25% at each level | 1.20%, 7.93% | met |
| partition utilization | 62% | 62.05% placed, 64.3% after clock trees and hold cells | open |
| top channels | 8 um or less | 6.156 um | met |
| static IR drop | 0.3% partition, 1.7% top | 0.19% partition; top not analysed | open |
| DRC, LVS, routing | no marker | partition clean; top not run | open |
| sign-off verdict | SIGNOFF PASS at both levels | partition FAIL (slack, constrained, exceptions); top not run whole | open |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command, as CI runs it: model tests, synthesis, the partition's placement with its floorplan check and equivalence proof, bench, mutant and trace checks of both levels, and the early sign-off runs |
| `make synth` | synthesis of both levels, then `make equiv` proves each netlist equal to its RTL |
| `make back-end-member_rx`, `make back-end-realigner` | each level from synthesis to GDS and hand-off views |
| `make sim-member_rx`, `make sim-realigner` | every bench run in the simulator |
| `make own-checks` | four-state run, scan shift, Gray pointer buses, clock trees, flat timing, SLVT share |
| `make signoff` | both levels to GDS, the sign-off command on each, and our own checks |

Outputs go to `build/`, which can be a link to a cache folder. A stage is redone only when the
content of its inputs changes.

Needed tools: the `signoff` command, which is the project's sign-off (only SIGNOFF PASS counts as
signed off), the synthesis, place-and-route, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst), OpenROAD and OpenSTA, KLayout, Verilator,
Python 3 with pytest and NumPy, and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`).

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the testbenches `member_rx_tb` and `realigner_tb`, and simulation models for our own runs |
| `model/` | the Python reference model and the trace checker, tested by `tests/test_model.py` |
| `constraints/` | SDC per level and mode |
| `flow/` | the layout stages (floorplan, pins, macros, power grid, scan, placement, clock trees, routing, ECO, views, GDS) |
| `tools/` | everything that names the team's tools: make includes, synthesis script, hooks |
| `scripts/` | our own checks |
| `signoff/` | sign-off configurations, the specification's locked limits, and the pending list |
| `doc/` | specification, interface, integration notes and the review table |
| `runs/` | the run table and a record of each run that decided something |
