# malimbe-pra

malimbe-pra is the ODUC2 hitless protection realigner of a coherent line-card framer, built on
ASAP7 at a 1.0 GHz core clock. It receives one protection group as four 100G FlexO members, two
working (W0, W1) and two protect (P0, P1), each on four 27.95 Gb/s lanes. Every member is framed
in a hardened partition (`member_rx`, placed four times), written by frame position into a deskew
buffer of two 256x256 SRAMs, and the four buffers are read in lockstep under a two-channel DPLL. A
hitless 2:1 selector sends the chosen group on as one 256-bit stream at 223.6 Gb/s. The top level
is `realigner`.

![realigner, routed](doc/images/realigner_small.png)

## Releases

| release | commit | what it is | sign-off |
|---|---|---|---|
| 1.0 | ed83ef5 (tag `v1.0`) | both levels built from RTL to GDS | SIGNOFF PASS at both levels with the release bars, on a fresh clone (runs/signoff_closure.rst) |
| 1.1 | 9d1b0b1 (tag `v1.1`) | release 1.0 with a functional ECO of the partition: a marker set split by a reset counts no deskew error | partition SIGNOFF PASS; top SIGNOFF OPEN on one check that the command can't run on an unchanged layout (runs/eco_release_1_1.rst) |
| 1.2 | e02ebe7 (tag `v1.2`); its candidate a8423b7 is tag `v1.2-rc1` | release 1.1's function with clock gates, rebuilt from RTL to GDS: 44% less power in the partition, 8.5% less in the top's own logic | SIGNOFF PASS at both levels with the release bars, on a clean clone of e02ebe7 (runs/power_release_1_2.rst) |
| 1.3 | 8737e1d (tag `v1.3`); its first candidate e8a23f3 with its record dfa5ebe is tag `v1.3-rc1` | release 1.2's RTL on new base layers: spare cells in both levels, the partition's core derived again at 62%, the prefetch registers beside their SRAMs, 39% fewer hold cells and 30% fewer repair buffers at the top | SIGNOFF PASS at both levels with the release bars, on a clean clone of 8737e1d (runs/release_1_3.rst) |

Release 1.3 is the latest signed-off release. It keeps release 1.2's RTL, benches and mutant draw
and builds both layouts again. Each level carries clusters of spare cells for fixes in metal alone
(Specification, Spare cells): 352 in the partition, every logic cell within 11.9 um of one, and
363 at the top, every logic cell within 36.5 um of one. They took the partition's core to four
rows more (99.36 x 59.94 um, the same width, every pin in its place along the edge). The top keeps
its outline and pins. Neither global placement buffers for timing any more, the prefetch registers
are drawn back beside their SRAMs' read pins, and the top's ECO gives RVT to the cells with setup
to spare. The top's routed hold is aimed at 10 ps with 30 ps kept at the input ports that the flat
reading needs, in place of 20 ps everywhere. The flat timing of both levels keeps +16.1 ps of
setup and +9.5 ps of hold. The top has 3,257 hold cells in place of 5,322, 53 over the goal of
3,204, and its own logic takes 6.030 mW, inside the sign-off goal of 6.099 mW but 0.157 mW over
release 1.2 (Open points). The run record "Release 1.3: base layers with spare cells" gives the
causes, every attempt and the tables against release 1.2, and the integration notes list the views
that changed.

Release 1.2 is release 1.1's function built from its own RTL, with no ECO. Registers that hold
their value in most cycles (the deskew slots, the lane FIFO entries, the header capture, the error
counters, the core-side settings, the fill monitor's records and two DPLL registers) are clocked
through clock gates, and the partition gives setup slack to smaller cells after its clock trees.
The Specification (Clock gating) lists every gate, and the run records "Power of release 1.1, by
unit and class" and "Release 1.2: power recovery" give the breakdown and every attempt. Commit
e02ebe7 builds the same layouts as its candidate a8423b7 and adds the benches' corner cases, with
which the top's own bench meets the mutant bar.

### Building releases 1.0 and 1.1

Release 1.0 is commit ed83ef5. There, `make signoff SIGNOFF_FLAGS=--release` builds both levels
from `rtl/` to GDS in `build/member_rx/final` and `build/realigner/final`, signs off each level
into `build/signoff/LEVEL`, and runs our own checks, the view check and `make handoff`, which
writes the hand-off to `build/handoff`. Release 1.1 is commit 9d1b0b1. There, `make signoff`
first builds release 1.0 in the same way, then `make eco-member_rx eco-realigner` applies
`eco/release_1_1.patch` to a copy in `build/eco/src` and builds the mended layouts under
`build/eco`. It proves them equal to their RTL, signs off all four configurations
(`member_rx_eco` and `realigner_eco` among them) and runs the checks and the hand-off a second
time on `build/eco`, so release 1.1's hand-off lands in `build/eco/handoff`. Check out the tag or
commit into a clone of its own (`git checkout v1.1`), with `build/` empty, since a stage is redone
only when its inputs' content changes.

## Targets and results

Release 1.3 (commit 8737e1d) is the latest signed-off release. Its figures come from its release
run, `make signoff SIGNOFF_FLAGS=--release` on a clean clone of 8737e1d beside the locked limits
(34 min 0 s), which built both levels from RTL to GDS and in which both levels gave SIGNOFF PASS, our
own checks passed 9 of 9, the hand-off has 42 files and the view check passed. A second run of the
same kind on another clean clone of 8737e1d (38 min 11 s) gave the same verdicts and figures; the
rows for core_clk's tree and for IR drop are read from it. Release 1.2's
figures come from its own release run on a clean clone of e02ebe7 (runs/power_release_1_2.rst).
Timing is at the SS corner (0.63 V, 100 C) with 5% OCV, and hold also at FF. The SRAM view is
typical only, so every figure that rests on it is an estimate. Every run of the flow is in
[runs/README.rst](runs/README.rst).

| target | limit | release 1.2 | release 1.3 | status in 1.3 |
|---|---|---|---|---|
| partition power (estimate) | at most 7.71 mW, and within 2% of release 1.2 | 4.814 mW | 4.685 mW, 0.5 uW of it in the spares | at most 7.71 mW met; 2.7% lower, outside a 2% band on the low side |
| top's own logic power (estimate) | at most 6.099 mW, and below release 1.2's 5.873 mW | 5.873 mW | 6.030 mW, 0.5 uW of it in the spares | 6.099 mW met; 0.157 mW over release 1.2, missed |
| top power (estimate) | at most 132.29 mW | 120.145 mW | 119.684 mW | met |
| member throughput (partition workload run) | 111.7 Gb/s or more | 111.81 Gb/s | 111.81 Gb/s | met |
| output throughput (top workload run) | 223.4 Gb/s or more | 223.65 Gb/s | 223.65 Gb/s | met |
| partition bench, coverage | all runs pass, 90% of lines and branches | 12 of 12, 99.5%, 99.3% | 12 of 12, 99.5%, 99.3% | met |
| top bench, coverage | all runs pass, 90% of lines and branches | 12 of 12, 98.4%, 96.8% | 12 of 12, 98.4%, 96.8% | met |
| partition mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | met |
| top mutants | 85% of 30, 70% of 20 in control | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 | met |
| partition size (logic cells) | at most 1.5 x 52,000 | 17,041 | 17,041 | met |
| top size, own logic | at most 1.5 x 32,000 | 16,739 | 16,739 | met |
| partition setup and hold, both modes, SS/TT/FF | no negative slack | +96.8 ps (func, SS), +9.4 ps (shift, FF) | +91.7 ps (func, SS), +9.2 ps (shift, FF) | met |
| top setup and hold | no negative slack | +18.3 ps (func, SS), +13.3 ps (shift, FF) | +22.2 ps (func, SS), +7.4 ps (shift, FF) | met |
| flat timing across both levels | +10 ps setup at SS, +5 ps hold at FF in both modes | +2.0 ps, +2.9 ps (func), +7.6 ps (shift) | +16.1 ps, +13.7 ps (func), +9.5 ps (shift) | met |
| top's hold cells | at most 3,204 | 5,322 | 3,257 | missed by 53 |
| top's repair buffers | those that no timing or slew need calls for removed | 15,291 | 10,638 | 4,653 fewer; the `scan_en` tree keeps 459 |
| spare cells | about 2% of the logic cells, every logic cell within 20 um (partition) or 40 um (top) | none | 352 and 363, within 11.9 and 36.5 um | met |
| top timed with the partition's models against the flat run | within 10 ps, or explained | within 4.1 ps, one class explained | within 4.0 ps, one class explained | met |
| core_clk skew, insertion over both levels | 100 ps, 595 ps | 58.8 ps, 465.7 ps (SS) | 64.7 ps, 500.8 ps (SS); 57.1 ps, 332.2 ps (FF) | met |
| lane clocks skew, insertion | 80 ps, 350 ps | 61.0 ps, 210.5 ps (SS) | 54.5 ps, 202.7 ps (SS); 35.4 ps, 127.9 ps (FF) | met |
| Gray pointer buses, end to end and skew | 800 ps, 200 ps | 242.3 ps, 16.8 ps (SS) | 207.0 ps, 24.3 ps (SS); 97.8 ps, 11.5 ps (FF) | met |
| SLVT share | 25% at each level | 1.68%, 5.38% | 1.13%, 4.32% | met |
| partition utilization | 61 to 63% (62% planned) | 62.4% | 61.6% | met |
| outline (locked goal) | at most 6,363 um2 partition, 81,969 um2 top | 5,848.3 um2, 81,968 um2 | 5,955.6 um2, 81,968 um2 | met |
| static IR drop | 0.3% partition, 1.7% top | 0.16%, 0.46% | 0.16%, 0.55% | met |
| DRC, LVS, routing | no marker | clean | clean at both levels, on the deck's sampled windows | met |
| sign-off verdict | SIGNOFF PASS at both levels | PASS at both levels with the release bars | PASS at both levels with the release bars | signed off |

Power is sign-off's figure on each level's workload run at SS, from activity without cell
delays, so glitch power is left out. The top's figure counts each partition with its own run's
power and the SRAMs by their typical view with 9 mW each, so it is an estimate. The top's own
logic fell from 6.662 mW in the first release run of release 1.3 to 6.030 mW. There the prefetch
registers of P0's and P1's second SRAMs stood up to 260 um from their SRAM, and 784 repair buffers
on the SRAM read data took 0.51 mW; now no buffer drives the read data. Threshold recovery after
the ECO took the own logic's leakage from 0.546 to 0.328 mW. The top's power is 119.684 mW.

## Release

Chip integration takes `build/handoff`, from `make handoff` (as `make signoff` runs it): GDS, LEF
abstract, netlists, Liberty per corner with the arcs of both modes, SPEF per corner, SDC per mode
and corner, the clock-tree and Gray-bus reports and a manifest, for both levels. The notes for
chip integration, with what releases 1.2 and 1.3 change, are in
[doc/integration.rst](doc/integration.rst). The hand-off of the release 1.3 run has 42 files and
its view check passed (within 4.0 ps, one class explained).
CI (`.ci/run`, which runs `make ci`) passed all 10 steps on a clean clone of commit 73a0bfb with
an empty HOME in 9 min 23 s, inside its aim of 20 minutes, while a release run of 8737e1d ran
beside it. Later commits change only documents.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command, as CI runs it: model and script tests, synthesis, the partition's placement with its floorplan check and equivalence proof, bench, coverage, mutant and trace checks of both levels, and the early sign-off runs |
| `make synth` | synthesis of both levels, then `make equiv` proves each netlist equal to its RTL |
| `make back-end-member_rx`, `make back-end-realigner` | each level from synthesis to GDS and hand-off views |
| `make sim-member_rx`, `make sim-realigner` | every bench run in the simulator |
| `make own-checks` | four-state run, scan shift, floorplan targets of the final layouts, Gray pointer buses and clock trees at both corners in both modes, flat timing, SLVT share |
| `make handoff` | the hand-off folder `build/handoff`: GDS, LEF, netlists, Liberty per corner with both modes, SPEF, SDC per mode and corner, the clock-tree and Gray-bus reports, and a manifest |
| `make check-views` | the top timed with the partition's models against the flat run of both levels |
| `make report-worst-paths` | the ten worst setup paths of each clock, with their nets' lengths and layers |
| `make report-repair-buffers` | the top's repair buffers by cause, with their power when `REPAIR_BUFFERS_POWER` names a sign-off run's `power/instances.tsv` |
| `python3 scripts/power_breakdown.py build/signoff/LEVEL` | a sign-off power run broken down by unit and class |
| `make function-eco ECO_PATCH=... ECO_REGISTERS=...` | the functional ECO stage for a later change: a patch to a copy of the RTL and benches, its synthesis, the changed registers' cones copied into the routed partition, final views and GDS, under `build/eco` |
| `make signoff` | both levels to GDS, then the sign-off command on each level beside our own checks, the hand-off and its check (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make routed-images small-images spares-images` | the layout pictures of both levels, drawn from the final layouts, and each level's spare cells alone with its macros |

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
| `tests/` | the tests of the model and scripts, and the inputs that they read |
| `model/` | the Python reference model and the trace checker, tested by `tests/test_model.py` |
| `constraints/` | SDC per level and mode |
| `flow/` | the layout stages (floorplan, pins, macros, power grid, scan, placement with the spare cells, clock trees, routing, ECO, views, GDS), and the functional ECO stage with its cone and chain scripts |
| `tools/` | everything that names the team's tools: make includes, synthesis script, hooks |
| `scripts/` | our own checks, the power breakdown and the repair-buffer breakdown |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `doc/` | specification, interface, integration notes and the review table |
| `runs/` | the run table and a record of each run that decided something |

## Open points

- The top's own bench catches 26 of the 30 mutants that release 1.2's RTL draws, exactly the bar.
  The survivors are argued in the Specification (Verification), among them a clock gate's test
  enable stuck at 1 on deskew slot 16 of P1's lane 0. That one loses a held word only when a lane
  holds 18 words, which needs more skew than the 18.32 ns tolerance. The sign-off command's own
  analysis of such test-pin mutants did not end in its time at the top's size.
- The last deskew entry of a lane takes an 18th word, which in simulation arrives only at skews
  above 18.46 ns, beyond the tolerance, whatever the lane frequencies (Specification, Deskew
  tolerance). In silicon a synchronizer that resolves late can bring it at any skew. The
  partition's tolerance runs write the last entry in one lane each, one word beyond the
  tolerance, so a last-slot enable that never opens in another lane passes every run.
- The runs of each bench take about 60 s together in Verilator, over the 40 s that the sign-off
  command asks for, which slows its mutant and netlist checks. Most of it is in the runs that
  release the lanes and the core next to the markers.
- Release 1.3's top takes 6.030 mW in its own logic, inside the sign-off goal of 6.099 mW but
  0.157 mW over release 1.2's 5.873 mW, a goal that stays listed as missed. Its registers take
  0.29 mW more than in release 1.2, which was not traced further since release 1.2's per-cell power
  was not kept. The prefetch registers alone take 0.94 mW, mostly at their data pins, which the
  SRAM read data toggle with every read.
- The top has 3,257 hold cells, 53 over the goal of 3,204. The cause left is the skew between the
  gated and free branches of the top's `core_clk` tree; evening them out after the tree took the
  count to 1,200 to 1,400 in release 1.3's earlier attempts, but crowded the routes at the foot of
  the selector's channel so that the ECO could not close hold (run record, Attempts).
- The `scan_en` tree is planned in three levels with its upper nets on M6 and M7, but the
  placement's and the trees' design repair cut its long wires by a length taken from the lower
  layers, and 459 repair buffers hang below it. Why this layout needs fewer than the first release
  run (1,078) was not traced.
- The partition's power is 2.7% below release 1.2's, outside a 2% band on the low side, because
  its placement no longer buffers for timing (633 rebuffered cells down to 20).
- The flat timing of both levels keeps +16.1 ps of setup at SS and +9.5 ps of hold at FF, but the
  top's own hold in sign-off's reading is +7.4 ps (shift, FF), against +13.3 ps in release 1.2.
- The top's lane pins moved east with the partitions' lane pins, by 1 to 16 um; its outline, its
  other pins and their order are unchanged. The chip's lane routes must follow.
- `beat_data` and `odu_data` are undefined while their valid is low. An empty deskew slot now
  keeps a stale word, so a lane of `beat_data` shows other words than release 1.1 there.
- The repair's own power recovery takes back every change that saves no area, so the threshold
  recovery after the top's ECO is a step of our own. It leaves the clock trees in SLVT (116 uW of
  leakage), gives up a batch of 25 cells that misses as a whole, and keeps the 92 cells that feed
  the partitions' reset pins, whose bound the top reads at the pin and the flat reading about
  130 ps later.
- The functional ECO stage is kept for the next ECO but was not run in release 1.2, which has no
  patch.
- Release 1.1's weaknesses stand: the settling rule drops the first overflowing marker set after
  each release or regain of lock (E1 in the design review), and the read sequencer's prime after a
  reload of `p_r` shows at no port.
- DRC runs on the windows that sign-off draws, and ASAP7 has no LVS deck, so lvs traces metal and
  vias to the cells' pins and extracts no device.
- Every figure that rests on the SRAM's typical-only view is an estimate, power among them.
