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
| 1.1 | 9d1b0b1 (tag `v1.1`) | release 1.0 with a functional ECO of the partition: a marker set split by a reset counts no deskew error | partition SIGNOFF PASS; top SIGNOFF OPEN on one check that the command can't run on an unchanged layout, all other 29 checks passed (runs/eco_release_1_1.rst) |

Release 1.1 adds the settling rule of the Interface page (Lock and loss). On release 1.0 a
`core_rst_n` released while a member's lanes pass their markers counts one deskew error, which
software could take for a deskew alarm. Release 1.1 was made as an ECO on release 1.0's routed
partition: the patch in `eco/` is applied to a copy of the RTL and benches, the patched
synthesis gives the fan-in cones of the two changed registers, and a scripted stage copies them
into the routed database (77 cells added in free sites, 2 dead gates removed, no other cell moved,
130 nets rerouted). The top's layout is release 1.0's, bit for bit, with the mended partition
inside. Release 1.0's RTL, scripts and constraints are unchanged, and `make` still rebuilds it bit
for bit. `make signoff` builds both releases and signs off both, each level with its own
configuration (`signoff/LEVEL.toml` and `signoff/LEVEL_eco.toml`).

The RTL was frozen at commit a9c9a68 with the outline. One change has come since in release 1.0,
with its reason in the commit: the settings transfer no longer deadlocks when a core reset meets
the end of an APB reset (commit 2f581ef, after the bench run `reset_overlap` failed on it).

## Targets and results of release 1.1

Figures come from the release run, `make signoff` on a fresh clone of commit 9d1b0b1, which
rebuilt release 1.0 (both GDS files bit for bit as at its release) and release 1.1, signed off all
four levels and ran our own checks, the hand-off and the view check of both releases in 125 min 42 s
(runs/eco_release_1_1.rst). Timing is at the SS corner (0.63 V, 100 C) with 5% OCV,
and hold also at FF. The SRAM view is typical only, so every figure that rests on it is an
estimate. Every run of the flow is in [runs/README.rst](runs/README.rst).

| target | limit | measured | status |
|---|---|---|---|
| member throughput (partition workload run) | 111.7 Gb/s or more | 111.81 Gb/s | met |
| output throughput (top workload run) | 223.4 Gb/s or more | 223.65 Gb/s | met |
| partition bench, coverage | all runs pass, 90% of lines and branches | 12 of 12 runs, 99.5% lines, 99.3% branches | met |
| top bench, coverage | all runs pass, 90% of lines and branches | 11 of 11 runs, 98.4% lines, 96.9% branches | met |
| partition mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | met |
| top mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | met |
| partition size (logic cells) | at most 1.5 x 52,000 | 20,288 synthesized at `DESKEW_DEPTH` 16 | met |
| top size, own logic | at most 1.5 x 32,000 | 16,946 | met |
| partition setup and hold, both modes, SS/TT/FF | no negative slack | setup +230.3 ps (func, SS), hold +13.0 ps (shift, FF) | met |
| top setup and hold | no negative slack | setup +33.2 ps (func, SS), hold +10.1 ps (FF); shift setup +1.49 ns | met |
| ECO against release 1.0, each mode and corner | no slack more than 5 ps lower | partition: worst loss 4.8 ps (setup, func, FF); top: no figure moved | met |
| ECO, partition | at most 77 cells added, none moved, at most 134 nets rerouted | 77 added, 2 dead gates removed, 0 moved, 130 rerouted | met |
| ECO, top | nothing added, moved or rerouted; netlist, placement, clock tree, pins, outline and wiring frozen | DEF and netlists equal release 1.0's byte for byte (the build's own comparison); sign-off's frozen check refuses an unchanged layout | open (`tool:` row) |
| flat timing across both levels | no negative slack | setup +23.3 ps (func, SS), hold +12.1 ps (FF, both modes) | met |
| top timed with the partition's models against the flat run | within 10 ps, or explained | within 4.7 ps, one class explained | met |
| core_clk skew, insertion over both levels | 100 ps, 595 ps | 61.1 ps, 435.5 ps (SS); 44.6 ps, 288.1 ps (FF) | met |
| lane clocks skew, insertion | 80 ps, 350 ps | 41.5 ps, 173.2 ps (SS); 27.3 ps, 107.9 ps (FF) | met |
| Gray pointer buses, end to end and skew, both modes | 800 ps, 200 ps | 240.6 ps, 23.4 ps (SS); 113.4 ps, 7.9 ps (FF) | met |
| SLVT share | 25% at each level | 0.80% partition, 6.30% top | met |
| partition utilization | 62% | 62.4% on the final layout | met |
| outline (locked goal) | 6,363 um2 partition, 81,969 um2 top | 6,362.6 um2, 81,968 um2 | met |
| static IR drop | 0.3% partition, 1.7% top | 0.21% partition, 0.53% top | met |
| power (estimate) | none | partition 8.57 mW (release 1.0: 8.56 mW); top 135.7 mW (release 1.0: 135.7 mW) | reported |
| DRC, LVS, routing | no marker | clean at both levels, on the deck's sampled windows | met |
| sign-off verdict | SIGNOFF PASS at both levels | partition PASS; top OPEN on the frozen check and the three goals that take its figures, all `tool:` rows in `signoff/pending` | open |

Power is sign-off's figure on each level's workload run at SS, from activity without cell delays,
so glitch power is left out. The top's figure counts each partition with its own run's power and
the SRAMs by their typical view, so it is an estimate; the release 1.0 figures come from the
release run of that commit. The partition's RTL check proves all outputs and 5,636 of 5,714
registers' next states equal to the RTL (release 1.0: 5,635 of 5,713). The other 78 compare points,
the CRC partial sums of `u_oh_extract`, rest on 64 random runs of 20,000 cycles with no
difference, in both releases. DRC ran on the windows that sign-off draws (36 of 77 on the
partition, 170 of 850 on the top), and markers of the rules that stock ASAP7 blocks break too are
not judged. ASAP7 has no LVS deck: sign-off traces the GDS's metal and vias to the cells' pins and
extracts no device. The specification gives no figure for `test_clk`; its trees are reported per
domain in shift (runs/clock_tree_corners.rst).

## Release

Chip integration takes `build/handoff` for release 1.0 and `build/eco/handoff` for release 1.1,
from `make handoff` and `make handoff BUILD=build/eco ...` (as `make signoff` runs them): GDS, LEF
abstract, netlists, Liberty per corner with the arcs of both modes, SPEF per corner, SDC per mode
and corner, the clock-tree and Gray-bus reports and a manifest, for both levels. The notes for
chip integration, with what release 1.1 changes, are in
[doc/integration.rst](doc/integration.rst). CI (`.ci/run`, which runs `make ci`) passed all 13
steps on a clean clone of commit 9d1b0b1 with an empty HOME in 13 min 59 s, beside the release run.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command, as CI runs it: model tests, synthesis, the partition's placement with its floorplan check and equivalence proof, bench, coverage, mutant and trace checks of both levels, the early sign-off runs, and the benches of release 1.1 |
| `make synth` | synthesis of both levels, then `make equiv` proves each netlist equal to its RTL |
| `make back-end-member_rx`, `make back-end-realigner` | each level from synthesis to GDS and hand-off views |
| `make sim-member_rx`, `make sim-realigner` | every bench run in the simulator |
| `make own-checks` | four-state run, scan shift, floorplan targets of the final layouts, Gray pointer buses and clock trees at both corners in both modes, flat timing, 0.80% partition, 6.30% top share |
| `make handoff` | the hand-off folder `build/handoff`: GDS, LEF, netlists, Liberty per corner with both modes, SPEF, SDC per mode and corner, the clock-tree and Gray-bus reports, and a manifest |
| `make check-views` | the top timed with the partition's models against the flat run of both levels |
| `make report-worst-paths` | the ten worst setup paths of each clock, with their nets' lengths and layers |
| `make eco-member_rx`, `make eco-realigner` | release 1.1: the patched copy, its synthesis, the ECO stage on release 1.0's routed partition, final views and GDS, and the top timed again with the mended partition, under `build/eco` |
| `make equiv-eco-synth-member_rx equiv-eco-member_rx` | release 1.1's patched synthesis proved equal to the patched RTL, and the mended partition equal to that synthesis |
| `make signoff` | both releases to GDS, then the sign-off command on each level of both beside our own checks, the hand-off and its check for both (`SIGNOFF_FLAGS=--release` for the release bars) |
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
| `rtl/` | SystemVerilog, one module per file (release 1.0) |
| `eco/` | release 1.1: the patch to the RTL and benches, and the registers that it changes |
| `tb/` | the testbenches `member_rx_tb` and `realigner_tb`, and simulation models for our own runs |
| `model/` | the Python reference model and the trace checker, tested by `tests/test_model.py` |
| `constraints/` | SDC per level and mode |
| `flow/` | the layout stages (floorplan, pins, macros, power grid, scan, placement, clock trees, routing, ECO, views, GDS), and the functional ECO stage with its cone and chain scripts |
| `tools/` | everything that names the team's tools: make includes, synthesis script, hooks |
| `scripts/` | our own checks |
| `signoff/` | sign-off configurations, the specification's locked limits, and the pending list |
| `doc/` | specification, interface, integration notes and the review table |
| `runs/` | the run table and a record of each run that decided something |

## Open points

- Release 1.1's top is not signed off: it is SIGNOFF OPEN on four `tool:` rows. Its layout is
  release 1.0's byte for byte, as the ECO requires, and sign-off's frozen check refuses a start
  equal to the final layout, so the check and the three ECO goals that take its figures (cells
  added, moved, nets rerouted) have no result. A probe with a start that differed by one DEF
  comment line passed all 24 frozen items. `make eco-realigner` compares the top's DEF and both
  netlists with release 1.0's and stops on any difference, which stands in. Every other check of
  the top passed.
- The settling rule of release 1.1 also hides a fault that splits a marker set after a reset: the
  lane FIFO reset request stuck at 0, which release 1.0's bench caught by its deskew count, now
  shows only through which overflow the rule drops, and the bench catches it only in the lane
  that is late at that reset (runs/mutant_survivors.rst).
- Setup at the top is limited by logic depth in the DPLL and the fill monitor, whose capturing
  registers sit on a branch of the `core_clk` tree about 90 ps earlier than the registers that
  launch into them (+23.3 ps flat, runs/realigner_worst_paths.rst). Hold keeps 10.1 ps in the
  top's sign-off run, just over the 10 ps that we aim for.
- The top still carries 3,204 hold cells (4,575 before this round), and the partition 1,459,
  most of them the lane input delays. Estimated wires ahead of routing read hold 20 to 40 ps
  worse than the extracted ones on copies between clock-gated branches, so some of those cells
  are padding that the final layout does not need (runs/shift_timing_closure.rst).
- Four mutants of the top and one of the partition survive, each argued in the specification.
  One argument is a weakness of the design: the read sequencer's prime after a reload of `p_r`
  shows at no port.
- Release 1.0 counts one deskew error when `core_rst_n` is released while a member's lanes pass
  their markers (shown by the release 1.1 benches on its RTL). Release 1.1 fixes this. A lane
  reset released there counts no error on release 1.0 either, so the lane part of the rule
  guards a case that no bench run could show.
- Release 1.1's rule drops the first overflowing marker set after each release or regain of lock.
  A lane reset or loss of lock repeated before the next set would hide a skew beyond the
  tolerance for good (E1 in the design review); the member then shows as not deskew aligned.
- The ECO's router moved four neighbouring nets, one of them a `core_clk` leaf, and the
  partition's setup at FF in `func` lost 4.8 ps, 0.2 ps inside the ECO's 5 ps goal.
- The lane resets into the partitions read 5 to 11 ps less hold with sign-off's own extraction
  than with the flow's, which puts more capacitance on the `test_clk` net to the partition pins.
  Every such path keeps 19 ps or more.
- The flat run of both levels picks the shift inputs' reference register among the partitions'
  registers too, where sign-off sees only the top's, so its port figures in shift differ from
  sign-off's by up to about 85 ps. The view check uses sign-off's reference for that reason.
- DRC runs on the windows that sign-off draws, 170 of the top's 850 and 36 of the partition's
  77, and ASAP7 has no LVS deck, so lvs traces metal and vias to the cells' pins and extracts no
  device.
- Every figure that rests on the SRAM's typical-only view is an estimate, power and the top's
  timing models among them.
