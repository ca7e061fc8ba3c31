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
| 1.4 | 375d862 (tag `v1.4`) | release 1.3's flow with five defects of its function mended: a lane reset just before the marker, the raise at the other group's upper guard, a relock with no group selected, a governing member that stops delivering beats, and a constraint's reason | SIGNOFF PASS at both levels with the release bars, on a clean clone of 375d862 (runs/release_1_4.rst) |

Release 1.4 is the latest signed-off release. It mends five defects of release 1.3's function
at their causes, each with a test in its level's bench that fails on release 1.3's RTL and passes
on release 1.4's, and builds both levels again from RTL with release 1.3's flow (run record
"Release 1.4: five defects of release 1.3's function"):

- A lane reset just before the end of the lane's marker cost the relock a frame. The lane
  aligner's marker window is now cleared by the lane reset.
- After a raise of the setpoint held at the other group's upper guard, that group left its band
  and traffic was lost. The upper-guard rules now judge where the other group will settle.
- A member that regained lock while no group was selected reloaded `p_r` although its group lay
  inside the band. Group lock now waits until the member's new fill has passed the pipeline.
- A governing member that stopped delivering beats moved the other group's fill. The error kept
  for the hand-over now comes from the last cycle with current fills.
- The partition's constraints gave a false reason for the `scan_out` budget, now corrected.

The outlines, pins, register map and reset values are release 1.3's. The ECO stage now also
splits a wire that the repair leaves over a slew limit. The top's own logic takes 5.931 mW and the
partition 4.748 mW. The top's `core_clk` skew over both levels rose to 96.7 ps of the 100 ps
allowed, and its hold cells to 5,339 (Open points).

Release 1.3 is release 1.2's RTL on new base layers, with spare cells in both levels (Specification,
Spare cells), and release 1.2 is release 1.1's function with clock gates. Their run records are
"Release 1.3: base layers with spare cells" and "Release 1.2: power recovery".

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

Release 1.4 (commit 375d862) is the latest signed-off release. Its figures come from its release
run, `make signoff SIGNOFF_FLAGS=--release` on a clean clone of 375d862 beside the locked limits
(46 min 34 s), which built both levels from RTL to GDS and in which both levels gave SIGNOFF PASS, our
own checks passed 9 of 9, the hand-off has 42 files and the view check passed. Release 1.3's
figures come from its release runs on clean clones of 8737e1d (runs/release_1_3.rst). Timing is
at the SS corner (0.63 V, 100 C) with 5% OCV, and hold also at FF. The SRAM view is typical only,
so every figure that rests on it is an estimate. Every run of the flow is in
[runs/README.rst](runs/README.rst).

| target | limit | release 1.3 | release 1.4 | status in 1.4 |
|---|---|---|---|---|
| partition power (estimate) | at most 7.71 mW | 4.685 mW | 4.748 mW | met |
| top's own logic power (estimate) | at most 6.099 mW | 6.030 mW | 5.931 mW | met |
| top power (estimate) | at most 132.29 mW | 119.684 mW | 119.823 mW | met |
| member throughput (partition workload run) | 111.7 Gb/s or more | 111.81 Gb/s | 111.81 Gb/s | met |
| output throughput (top workload run) | 223.4 Gb/s or more | 223.65 Gb/s | 223.65 Gb/s | met |
| partition bench, coverage | all runs pass, 90% of lines and branches | 12 of 12, 99.5%, 99.3% | 12 of 12, 99.5%, 99.3% | met |
| top bench, coverage | all runs pass, 90% of lines and branches | 12 of 12, 98.4%, 96.8% | 12 of 12, 98.5%, 96.9% | met |
| partition mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | met |
| top mutants | 85% of 30, 70% of 20 in control | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 | met, no spare |
| partition size (logic cells) | at most 1.5 x 52,000 | 17,041 | 17,054 | met |
| top size, own logic | at most 1.5 x 32,000 | 16,739 | 17,156 | met |
| partition setup and hold, both modes, SS/TT/FF | no negative slack | +91.7 ps (func, SS), +9.2 ps (shift, FF) | +95.3 ps (func, SS), +9.9 ps (shift, FF) | met |
| top setup and hold | no negative slack | +22.2 ps (func, SS), +7.4 ps (shift, FF) | +20.5 ps (func, SS), +6.6 ps | met |
| flat timing across both levels | +10 ps setup at SS, +5 ps hold at FF in both modes | +16.1 ps, +13.7 ps (func), +9.5 ps (shift) | +19.0 ps, +11.0 ps (func), +10.1 ps (shift) | met |
| top's hold cells | at most 3,204 (release 1.3's goal) | 3,257 | 5,339 | missed, not traced |
| top's repair buffers | those that no timing or slew need calls for removed | 10,638 | 8,050 | fewer |
| spare cells | about 2% of the logic cells, every logic cell within 20 um (partition) or 40 um (top) | 352 and 363, within 11.9 and 36.5 um | 352 and 374, within 11.9 and 37.0 um | met |
| top timed with the partition's models against the flat run | within 10 ps, or explained | within 4.0 ps, one class explained | within 3.8 ps, one class explained | met |
| core_clk skew, insertion over both levels | 100 ps, 595 ps | 64.7 ps, 500.8 ps (SS); 57.1 ps, 332.2 ps (FF) | 96.7 ps, 503.2 ps (SS); 90.2 ps, 347.7 ps (FF) | met, 3.3 ps to spare |
| lane clocks skew, insertion | 80 ps, 350 ps | 54.5 ps, 202.7 ps (SS); 35.4 ps, 127.9 ps (FF) | 58.8 ps, 205.3 ps (SS); 37.9 ps, 129.6 ps (FF) | met |
| Gray pointer buses, end to end and skew | 800 ps, 200 ps | 207.0 ps, 24.3 ps (SS); 97.8 ps, 11.5 ps (FF) | 212.3 ps, 19.1 ps (SS); 100.8 ps, 9.6 ps (FF) | met |
| SLVT share | 25% at each level | 1.13%, 4.32% | 1.43%, 3.76% | met |
| partition utilization | 61 to 63% (62% planned) | 61.6% | 61.6% | met |
| outline (locked goal) | at most 6,363 um2 partition, 81,969 um2 top | 5,955.6 um2, 81,968 um2 | 5,955.6 um2, 81,968 um2 | met |
| static IR drop | 0.3% partition, 1.7% top | 0.16%, 0.55% | 0.15%, 0.40% | met |
| DRC, LVS, routing | no marker | clean at both levels, on the deck's sampled windows | clean at both levels, on the deck's sampled windows | met |
| sign-off verdict | SIGNOFF PASS at both levels | PASS at both levels with the release bars | PASS at both levels with the release bars | signed off |

Power is sign-off's figure on each level's workload run at SS, from activity without cell
delays, so glitch power is left out. The top's figure counts each partition with its own run's
power and the SRAMs by their typical view with 9 mW each, so it is an estimate. Release 1.3's
goals on power against release 1.2 (the partition within 2% of 4.814 mW, the top's own logic below
5.873 mW) now read -1.4%, met, and 5.931 mW, 0.058 mW over, missed.

## Release

Chip integration takes `build/handoff`, from `make handoff` (as `make signoff` runs it): GDS, LEF
abstract, netlists, Liberty per corner with the arcs of both modes, SPEF per corner, SDC per mode
and corner, the clock-tree and Gray-bus reports and a manifest, for both levels. The notes for
chip integration, with what releases 1.2 to 1.4 change, are in
[doc/integration.rst](doc/integration.rst). The hand-off of the release 1.4 run has 42 files and
its view check passed (within 3.8 ps, one class explained).
CI (`.ci/run`, which runs `make ci`) passed all 10 steps on a clean clone of commit 375d862 with
an empty HOME in 11 min 19 s, inside its aim of 20 minutes, while the release run of 375d862 ran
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

- The top's own bench catches 26 of the 30 mutants that release 1.4's RTL draws, exactly the bar.
  The survivors are argued in the Specification (Verification), among them a clock gate's test
  enable stuck at 1 on deskew slot 16 of P1's lane 0, which loses a held word only beyond the
  18.32 ns tolerance. The case that catches the inverted settle flag of the read rate control
  catches it only for P failing one or two cycles after W0's fail clears, so a change of a cycle in
  the reload's latency can leave that mutant uncaught while the case still passes.
- The partition's test of a lane reset just before the marker fails on release 1.3's RTL only at
  rotations 0 to 2. At the other rotations of its traffic the stale word and the first new word
  never form a marker, so those points pass on release 1.3 as well.
- The top's rate-control cases read fills and `SELECTED` from status snapshots read about every
  0.7 us, so a one-cycle excursion shows only through its effect at the output. The case of a
  governing member that stops delivering stops one lane's valid, not its clock.
- The runs of the top's bench take 51.7 s together in Verilator (`make bench-time-realigner` on
  375d862, on a quiet machine), over the 40 s that the sign-off command asks for, which slows its
  mutant and netlist checks. The partition's take 30.9 s. The
  raise at the upper guard alone takes about 7 s, since the rise and the fill's overshoot take
  about 90 us at the default settings.
- The top's `core_clk` skew over both levels is 96.7 ps at SS against 100 ps (64.7 ps in release
  1.3): the top's own registers spread from 424.9 to 503.2 ps on the routed wires, and the
  partitions' registers sit at 406.6 to 423.8 ps. The top's hold cells rose to 5,339 (3,257 in
  release 1.3, against release 1.3's goal of 3,204). Neither was traced further in this release.
- The top's own logic takes 5.931 mW, 0.058 mW over release 1.2's 5.873 mW. The prefetch
  registers take about 0.94 mW (release 1.3's breakdown), mostly at their data pins, which the
  SRAM read data toggle with every read.
- The `scan_en` tree is planned in three levels with its upper nets on M6 and M7, but the
  placement's and the trees' design repair cut its long wires by a length taken from the lower
  layers, and repair buffers hang below it.
- The top's own hold in sign-off's reading is +6.6 ps, against +13.3 ps in release 1.2.
- The top's lane pins moved east with the partitions' lane pins in release 1.3, by 1 to 16 um; its
  outline, its other pins and their order are unchanged since. The chip's lane routes must follow.
- `beat_data` and `odu_data` are undefined while their valid is low. An empty deskew slot keeps a
  stale word, so a lane of `beat_data` shows other words than release 1.1 there.
- The repair's own power recovery takes back every change that saves no area, so the threshold
  recovery after the top's ECO is a step of our own. It leaves the clock trees in SLVT, gives up a
  batch of 25 cells that misses as a whole, and keeps the cells that feed the partitions' reset
  pins, whose bound the top reads at the pin and the flat reading about 130 ps later.
- The functional ECO stage is kept for a later ECO but was not run in releases 1.2 to 1.4, which
  have no patch. Release 1.1's ECO scripts and patch run at its commit 9d1b0b1.
- Release 1.1's weaknesses stand: the settling rule drops the first overflowing marker set after
  each release or regain of lock (E1 in the design review), and the read sequencer's prime after a
  reload of `p_r` shows at no port.
- DRC runs on the windows that sign-off draws, and ASAP7 has no LVS deck, so lvs traces metal and
  vias to the cells' pins and extracts no device.
- Every figure that rests on the SRAM's typical-only view is an estimate, power among them.
