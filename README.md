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

Both levels are signed off. The sign-off command gave SIGNOFF PASS on the partition, on the
layout of commit 866b396, which every later build reproduces bit for bit, and on the top, on the
layout of commit 301ca1a. All nine of our own checks pass on those layouts, and `signoff/pending`
is empty. `make signoff` on a fresh clone of commit 5af747f rebuilt both GDS files bit for bit
and passed every step. The margins are thin in places, and the open points are listed at the
end.

The RTL is frozen at commit a9c9a68, and the outline with it (top 498.5 x 164.43 um, partition
103.356 x 61.56 um). A later RTL change needs a reason from a report, a review or a failing test,
named in its commit.

## Targets and results

Figures come from the whole sign-off runs and our own checks on the layouts of commit 301ca1a,
recorded in [runs/signoff_whole.rst](runs/signoff_whole.rst). Timing is at the SS corner (0.63 V,
100 C) with 5% OCV, and hold also at FF. The SRAM view is typical only, so every figure that
rests on it is an estimate. Every run of the flow is in [runs/README.rst](runs/README.rst).

| target | limit | measured | status |
|---|---|---|---|
| member throughput (partition workload run) | 111.7 Gb/s or more | 111.81 Gb/s | met |
| output throughput (top workload run) | 223.4 Gb/s or more | 223.65 Gb/s | met |
| partition bench, coverage | all runs pass, 90% of lines and branches | 12 of 12 runs, 99.0% lines, 98.7% branches | met |
| top bench, coverage | all runs pass, 90% of lines and branches | 9 of 9 runs, 98.2% lines, 96.6% branches | met |
| partition mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | met |
| top mutants | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 (at the bar) | met |
| partition size (logic cells) | at most 1.5 x 52,000 | 20,279 at `DESKEW_DEPTH` 16 | met |
| top size, own logic | at most 1.5 x 32,000 | 17,179 | met |
| partition setup and hold, both modes, SS/TT/FF | no negative slack | setup +236 ps (func, SS), hold +13.0 ps (FF) | met |
| top setup and hold | no negative slack | setup +27.6 ps (func, SS), hold +12.1 ps (shift, FF); shift setup +1.43 ns | met |
| flat timing across both levels | no negative slack | setup +5.8 ps (func, SS), hold +3.9 ps (shift, FF) | met |
| core_clk skew, insertion over both levels | 100 ps, 595 ps | 61.8 ps, 472.7 ps (SS) | met |
| lane clocks skew, insertion | 80 ps, 350 ps | 41.5 ps, 171.5 ps | met |
| Gray pointer buses, end to end and skew | 800 ps, 200 ps | 241.1 ps, 28.3 ps | met |
| SLVT share | 25% at each level | 0.78% partition, 7.64% top | met |
| partition utilization | 62% | 62.3% on the final layout (59.8% placed) | met |
| top channels, outline aspect | 8 um or less, about 3:1 | 6.372 um, 3.03:1 | met |
| static IR drop | 0.3% partition, 1.7% top | 0.21% partition, 0.49% top | met |
| DRC, LVS, routing | no marker | clean at both levels, on the deck's sampled windows | met |
| sign-off verdict | SIGNOFF PASS at both levels | partition PASS, top PASS | met |

DRC ran on the windows that sign-off draws (36 of 77 on the partition, 170 of 850 on the top),
and markers of the rules that stock ASAP7 blocks break too are not judged. ASAP7 has no LVS deck:
sign-off traces the GDS's metal and vias to the cells' pins and extracts no device.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command, as CI runs it: model tests, synthesis, the partition's placement with its floorplan check and equivalence proof, bench, coverage, mutant and trace checks of both levels, and the early sign-off runs |
| `make synth` | synthesis of both levels, then `make equiv` proves each netlist equal to its RTL |
| `make back-end-member_rx`, `make back-end-realigner` | each level from synthesis to GDS and hand-off views |
| `make sim-member_rx`, `make sim-realigner` | every bench run in the simulator |
| `make own-checks` | four-state run, scan shift, floorplan targets of the final layouts, Gray pointer buses, clock trees, flat timing, SLVT share |
| `make signoff` | both levels to GDS, the sign-off command on each, and our own checks |
| `make routed-images small-images` | the layout pictures of both levels, drawn from the final layouts |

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

## Open points

- The margins are thin: the top's setup is +27.6 ps at SS in sign-off's run, and the flat run of
  both levels leaves +5.8 ps of setup and +3.9 ps of hold. The top's ECO stage spends 35 ps of
  setup on the nets that it buffers for slew.
- The top's mutant bar is met with no spare. Four mutants survive: a constant in
  `frame_sync`'s index clear, the reset of `read_sequencer`'s prime register, the saturation
  compare of the switch counter (it needs 65,535 switches), and the APB reset guard of the
  settings transfer, which no port shows (see the specification). The partition has one
  survivor in 30 and two in 20, all in `lane_align`.
- DRC runs on the windows that sign-off draws, 170 of the top's 850 and 36 of the partition's
  77, and ASAP7 has no LVS deck, so lvs traces metal and vias to the cells' pins and extracts no
  device.
- The flow times both corners in one session, and there the inputs' reference register reads up
  to 17 ps late at FF. The top's ECO stage pads the shift inputs for it, and the lane resets into
  the partitions for the clock that they take about 90 ps late in shift, which only a flat run
  shows.
- Every figure that rests on the SRAM's typical-only view is an estimate, power among them.
- `.ci/run`, which runs `make ci`, took 12 min 45 s on a clean clone of commit 4508b34 here, with
  nothing else running, and passed all ten steps.
