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
| 1.2 | a8423b7 (tag `v1.2`); signed off with the release bars on e02ebe7 | release 1.1's function with clock gates, rebuilt from RTL to GDS: 44% less power in the partition, 8.5% less in the top's own logic | SIGNOFF PASS at both levels with the release bars, on a clean clone of e02ebe7, whose benches hold the top's corner cases and check the `oh_` fields in every cycle (runs/power_release_1_2.rst) |

Commit e02ebe7 builds the same layouts as release 1.2, bit for bit, and changes only the benches
and their records. The top's bench takes three cases that a corner bench had carried while the
benches were locked for the power measurements, and the partition's bench checks the `oh_` fields
in every cycle. With them the top's own bench meets the mutant bar, and release 1.2 is SIGNOFF
PASS at both levels with the release bars.

Release 1.2 is release 1.1's function built from its own RTL, with no ECO. Registers that hold
their value in most cycles (the deskew slots, the lane FIFO entries, the header capture, the error
counters, the core-side settings, the fill monitor's records and two DPLL registers) are now
clocked through clock gates, and the partition gives setup slack to smaller cells after its clock
trees. The gates took the hold multiplexers out, so the partition's outline was derived again at
62% utilization (99.36 x 58.86 um, same pin edges and order). The top keeps its outline, and its
pins keep their edges, layers and order, but its lane pins moved east with the partitions' lane
pins, by 1 to 16 um. The Specification (Clock gating) lists every gate, and the run records "Power of release 1.1, by
unit and class" and "Release 1.2: power recovery" give the breakdown and every attempt.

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

## Targets and results of release 1.2

Figures come from the release run, `make signoff SIGNOFF_FLAGS=--release` on a clean clone of
commit e02ebe7, which built both levels from RTL to GDS, signed off both with the release bars and
ran our own checks, the hand-off and the view check in 69 min 48 s (runs/power_release_1_2.rst).
Both levels gave SIGNOFF PASS, our own checks passed 9 of 9, the hand-off has 42 files and the
view check passed. That clone stood away from the locked limits, so `make signoff-runs
SIGNOFF_FLAGS=--release` judged the same build again from a clone beside them, and both levels
passed with the lock compared, in 41 min 26 s. The layouts are bit for bit those of the first release run of release
1.2 (commit c87eb99) and of every whole run since, and every figure below equals that run's but
the mutant counts and the top's run count. Timing is at the SS corner (0.63 V, 100 C) with 5% OCV,
and hold also at FF. The SRAM view is typical only, so every figure that rests on it is an
estimate. Every run of the flow is in [runs/README.rst](runs/README.rst).

| target | limit | release 1.1 | release 1.2 | status |
|---|---|---|---|---|
| partition power (estimate) | at most 7.71 mW, 10% below release 1.1 | 8.571 mW | 4.814 mW | met |
| top's own logic power (estimate) | at most 6.099 mW, 5% below release 1.1 | 6.420 mW | 5.873 mW | met |
| top power (estimate) | at most 132.29 mW, four times the partition's saving below release 1.1 | 135.738 mW | 120.145 mW | met |
| member throughput (partition workload run) | 111.7 Gb/s or more | 111.81 Gb/s | 111.81 Gb/s | met |
| output throughput (top workload run) | 223.4 Gb/s or more | 223.65 Gb/s | 223.65 Gb/s | met |
| partition bench, coverage | all runs pass, 90% of lines and branches | 12 of 12, 99.5%, 99.3% | 12 of 12, 99.5%, 99.3% | met |
| top bench, coverage | all runs pass, 90% of lines and branches | 11 of 11, 98.4%, 96.9% | 12 of 12, 98.4%, 96.8% | met |
| partition mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | 29 of 30, 19 of 20 | met |
| top mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | 26 of 30, 19 of 20 | met |
| partition size (logic cells) | at most 1.5 x 52,000 | 20,288 | 17,041 | met |
| top size, own logic | at most 1.5 x 32,000 | 16,946 | 16,739 | met |
| partition setup and hold, both modes, SS/TT/FF | no negative slack | +230.3 ps, +13.0 ps | +96.8 ps (func, SS), +9.4 ps (shift, FF) | met |
| top setup and hold | no negative slack | +33.2 ps, +10.1 ps | +18.3 ps (func, SS), +13.3 ps (shift, FF); shift setup +1.48 ns | met |
| flat timing across both levels | no negative slack | +23.3 ps, +12.1 ps | +2.0 ps (func, SS), +2.9 ps (func, FF), +7.6 ps (shift, FF) | met |
| top timed with the partition's models against the flat run | within 10 ps, or explained | within 4.7 ps | within 4.1 ps, one class explained | met |
| core_clk skew, insertion over both levels | 100 ps, 595 ps | 61.1 ps, 435.5 ps (SS) | 58.8 ps, 465.7 ps (SS); 56.7 ps, 322.9 ps (FF) | met |
| lane clocks skew, insertion | 80 ps, 350 ps | 41.5 ps, 173.2 ps (SS) | 61.0 ps, 210.5 ps (SS); 38.5 ps, 132.2 ps (FF) | met |
| Gray pointer buses, end to end and skew | 800 ps, 200 ps | 240.6 ps, 23.4 ps (SS) | 242.3 ps, 16.8 ps (SS); 115.1 ps, 8.1 ps (FF) | met |
| SLVT share | 25% at each level | 0.80%, 6.30% | 1.68%, 5.38% | met |
| partition utilization | 61 to 63% (62% planned) | 62.4% | 62.4% | met |
| outline (locked goal) | at most 6,363 um2 partition, 81,969 um2 top | 6,362.6 um2, 81,968 um2 | 5,848.3 um2, 81,968 um2 | met |
| static IR drop | 0.3% partition, 1.7% top | 0.21%, 0.53% | 0.16%, 0.46% | met |
| DRC, LVS, routing | no marker | clean | clean at both levels, on the deck's sampled windows | met |
| sign-off verdict | SIGNOFF PASS at both levels | partition PASS, top OPEN (`tool:` rows) | PASS at both levels with the release bars | met |

Power is sign-off's figure on each level's workload run at SS, from activity without cell
delays, so glitch power is left out. The top's figure counts each partition with its own run's
power and the SRAMs by their typical view with 9 mW each, so it is an estimate. Release 1.1's
figures come from its release run (commit 9d1b0b1). The partition's saving comes almost all from
the clock pins of registers that now sit behind clock gates (4.73 to 1.86 mW), and the top's own
logic lost 0.42 mW at its registers and 0.30 mW in repair buffers, against 52 uW more in hold
cells.

## Release

Chip integration takes `build/handoff`, from `make handoff` (as `make signoff` runs it): GDS, LEF
abstract, netlists, Liberty per corner with the arcs of both modes, SPEF per corner, SDC per mode
and corner, the clock-tree and Gray-bus reports and a manifest, for both levels. The notes for
chip integration, with what release 1.2 changes, are in [doc/integration.rst](doc/integration.rst).
CI (`.ci/run`, which runs `make ci`) passed all 10 steps on a clean clone of commit 3d7e772 with
an empty HOME in 14 min 43 s, on an otherwise idle machine, inside its aim of 20 minutes. The
function checks of both levels (bench, coverage and mutants) take 14.5 minutes of it, chained,
since each uses every core: 295 s for the partition and 577 s for the top. With the top's corner
bench beside its testbench, commit ddb643f had taken 19 min 48 s.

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
| `python3 scripts/power_breakdown.py build/signoff/LEVEL` | a sign-off power run broken down by unit and class |
| `make function-eco ECO_PATCH=... ECO_REGISTERS=...` | the functional ECO stage for a later change: a patch to a copy of the RTL and benches, its synthesis, the changed registers' cones copied into the routed partition, final views and GDS, under `build/eco` |
| `make signoff` | both levels to GDS, then the sign-off command on each level beside our own checks, the hand-off and its check (`SIGNOFF_FLAGS=--release` for the release bars) |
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
| `tests/` | the tests of the model and scripts, and the inputs that they read |
| `model/` | the Python reference model and the trace checker, tested by `tests/test_model.py` |
| `constraints/` | SDC per level and mode |
| `flow/` | the layout stages (floorplan, pins, macros, power grid, scan, placement, clock trees, routing, ECO, views, GDS), and the functional ECO stage with its cone and chain scripts |
| `tools/` | everything that names the team's tools: make includes, synthesis script, hooks |
| `scripts/` | our own checks, and the power breakdown |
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
- The flat timing of both levels passes with little to spare: +2.0 ps of setup at SS and +2.9 ps
  of hold at FF (release 1.1: +23.3 and +12.1 ps). The partition's registers now sit about 30 ps
  later behind their pins, since the tree also reaches the registers behind its gates, and the
  flat reading takes its port references among them. The top's routed hold is aimed at 20 ps for
  it, which put 5,322 hold cells into the top (3,204 in release 1.1, 52 uW more).
- The top's lane pins moved east with the partitions' lane pins, by 1 to 16 um; its outline, its
  other pins and their order are unchanged. The chip's lane routes must follow.
- `beat_data` and `odu_data` are undefined while their valid is low. An empty deskew slot now
  keeps a stale word, so a lane of `beat_data` shows other words than release 1.1 there.
- The power recovery on the routed top changed no cell, since the kit's Liberty gives no cell
  footprints, and SLVT cells still give three quarters of the top's leakage (0.32 mW).
- The functional ECO stage is kept for the next ECO but was not run in release 1.2, which has no
  patch.
- Release 1.1's weaknesses stand: the settling rule drops the first overflowing marker set after
  each release or regain of lock (E1 in the design review), and the read sequencer's prime after a
  reload of `p_r` shows at no port.
- DRC runs on the windows that sign-off draws, and ASAP7 has no LVS deck, so lvs traces metal and
  vias to the cells' pins and extracts no device.
- Every figure that rests on the SRAM's typical-only view is an estimate, power among them.
