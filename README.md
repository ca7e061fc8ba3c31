# malimbe-pra

malimbe-pra is the ODUC2 hitless protection realigner of a coherent line-card framer, built on
ASAP7 at a 1.0 GHz core clock. It receives one protection group as four 100G FlexO members, two
working (W0, W1) and two protect (P0, P1), each on four 27.95 Gb/s lanes. Every member is framed
in a hardened partition (`member_rx`, placed four times), written by frame position into a deskew
buffer of two 256x256 SRAMs, and the four buffers are read in lockstep under a two-channel DPLL. A
hitless 2:1 selector sends the chosen group on as one 256-bit stream at 223.6 Gb/s. The top level
is `realigner`.

![realigner, routed](doc/images/realigner_small.png)

Both levels are signed off, in release 1.0. `make signoff SIGNOFF_FLAGS=--release` on a fresh
clone of commit ed83ef5 (tag `v1.0`) rebuilt both levels, gave SIGNOFF PASS with the release bars
at both levels, passed all nine of our own checks, built the hand-off folder and passed the check
of the views, in 67 min 12 s (runs/signoff_closure.rst). `signoff/pending` is empty. The margins
now meet what we aim for: +23.3 ps of setup and +12.1 ps of hold in the flat run of both
levels, and the partition's views carry the shift-mode arcs, so the top's own runs time the paths
between the levels in both modes. The open points are listed at the end.

The RTL was frozen at commit a9c9a68 with the outline. One change has come since, with its reason
in the commit: the settings transfer no longer deadlocks when a core reset meets the end of an APB
reset (commit 2f581ef, after the bench run `reset_overlap` failed on it).

## Targets and results

Figures come from the release run on commit ed83ef5 (sign-off and our own checks), whose layouts
equal those of the whole runs recorded in [runs/signoff_closure.rst](runs/signoff_closure.rst)
bit for bit, and from the records that it names. Timing is at the
SS corner (0.63 V, 100 C) with 5% OCV, and hold also at FF. The SRAM view is typical only, so
every figure that rests on it is an estimate. Every run of the flow is in
[runs/README.rst](runs/README.rst).

| target | limit | measured | status |
|---|---|---|---|
| member throughput (partition workload run) | 111.7 Gb/s or more | 111.81 Gb/s | met |
| output throughput (top workload run) | 223.4 Gb/s or more | 223.65 Gb/s | met |
| partition bench, coverage | all runs pass, 90% of lines and branches | 12 of 12 runs, 99.5% lines, 99.3% branches | met |
| top bench, coverage | all runs pass, 90% of lines and branches | 10 of 10 runs, 98.2% lines, 96.6% branches | met |
| partition mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | met |
| top mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | met |
| partition size (logic cells) | at most 1.5 x 52,000 | 20,279 at `DESKEW_DEPTH` 16 | met |
| top size, own logic | at most 1.5 x 32,000 | 16,946 | met |
| partition setup and hold, both modes, SS/TT/FF | no negative slack | setup +230.3 ps (func, SS), hold +12.6 ps (shift, FF) | met |
| top setup and hold | no negative slack | setup +33.2 ps (func, SS), hold +10.1 ps (FF); shift setup +1.49 ns | met |
| flat timing across both levels | no negative slack | setup +23.3 ps (func, SS), hold +12.1 ps (FF, both modes) | met |
| top timed with the partition's models against the flat run | within 10 ps, or explained | within 4.7 ps, one class explained | met |
| core_clk skew, insertion over both levels | 100 ps, 595 ps | 62.6 ps, 435.5 ps (SS); 45.3 ps, 288.1 ps (FF) | met |
| lane clocks skew, insertion | 80 ps, 350 ps | 41.5 ps, 173.2 ps (SS); 27.3 ps, 107.9 ps (FF) | met |
| Gray pointer buses, end to end and skew, both modes | 800 ps, 200 ps | 240.6 ps, 23.4 ps (SS); 113.4 ps, 7.9 ps (FF) | met |
| SLVT share | 25% at each level | 0.78% partition, 6.30% top | met |
| partition utilization | 62% | 62.3% on the final layout | met |
| outline (locked goal) | 6,363 um2 partition, 81,969 um2 top | 6,362.6 um2, 81,968 um2 | met |
| top channels, outline aspect | 8 um or less, about 3:1 | 6.372 um, 3.03:1 | met |
| static IR drop | 0.3% partition, 1.7% top | 0.21% partition, 0.53% top | met |
| DRC, LVS, routing | no marker | clean at both levels, on the deck's sampled windows | met |
| sign-off verdict | SIGNOFF PASS at both levels | PASS at both levels, with the release bars | met |

DRC ran on the windows that sign-off draws (36 of 77 on the partition, 170 of 850 on the top),
and markers of the rules that stock ASAP7 blocks break too are not judged. ASAP7 has no LVS deck:
sign-off traces the GDS's metal and vias to the cells' pins and extracts no device. The specification
gives no figure for `test_clk`; its trees are reported per domain in shift
(runs/clock_tree_corners.rst).

## Release

Version 1.0 is commit ed83ef5, tagged `v1.0`. Chip integration takes `build/handoff` from
`make handoff` (after `make back-end-member_rx back-end-realigner own-checks`): GDS, LEF abstract,
netlists, Liberty per corner with the arcs of both modes, SPEF per corner, SDC per mode and corner,
the clock-tree and Gray-bus reports and a manifest, for both levels. The notes for chip integration
are in [doc/integration.rst](doc/integration.rst). CI (`.ci/run`, which runs `make ci`) passed all
ten steps on a clean clone of that commit with an empty HOME in 11 min 24 s, beside the release
run.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command, as CI runs it: model tests, synthesis, the partition's placement with its floorplan check and equivalence proof, bench, coverage, mutant and trace checks of both levels, and the early sign-off runs |
| `make synth` | synthesis of both levels, then `make equiv` proves each netlist equal to its RTL |
| `make back-end-member_rx`, `make back-end-realigner` | each level from synthesis to GDS and hand-off views |
| `make sim-member_rx`, `make sim-realigner` | every bench run in the simulator |
| `make own-checks` | four-state run, scan shift, floorplan targets of the final layouts, Gray pointer buses and clock trees at both corners in both modes, flat timing, SLVT share |
| `make handoff` | the hand-off folder `build/handoff`: GDS, LEF, netlists, Liberty per corner with both modes, SPEF, SDC per mode and corner, the clock-tree and Gray-bus reports, and a manifest |
| `make check-views` | the top timed with the partition's models against the flat run of both levels |
| `make report-worst-paths` | the ten worst setup paths of each clock, with their nets' lengths and layers |
| `make signoff` | both levels to GDS, then the sign-off command on each beside our own checks, the hand-off and its check (`SIGNOFF_FLAGS=--release` for the release bars) |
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
- A core or lane reset released while a member's lanes are passing their markers can count one
  deskew error in that member, since the lanes that saw their marker before the release wait a
  whole frame. The specification's rules allow it, and the bench checks the count only for
  releases away from the markers.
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
