Release 1.2: power recovery
===========================

Release 1.2 takes power out of release 1.1 without changing what the ports and the APB registers
show. The breakdown (run record "Power of release 1.1, by unit and class") found 55% of the
partition's 8.571 mW at the clock pins of registers that were clocked in every cycle, most of them
deskew slots and lane FIFO entries that hold their word, and hold cells and leakage under 2%. The
changes are the clock gates of the Specification (Clock gating), a power recovery step after the
partition's clock trees, and the flow changes that the gates made necessary. All power figures are
sign-off's on the locked workload at SS, and they are estimates, since the SRAM view is typical
only and the activity comes from a run without cell delays.

The partition
-------------

Every layout below is the partition alone, from synthesis to the final views, on four or eight
threads. Skew and insertion are those of the clock-tree check (partition alone, extracted wires,
SS), hold is the flow's own figure on the final layout.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - cells
     - util
     - setup SS
     - hold FF (func, shift)
     - core_clk skew, insertion
     - lane skew (worst)
     - hold cells
     - power
   * - release 1.1
     - release run of commit 9d1b0b1
     - 23,324
     - 62.4%
     - +230.3 ps (sign-off)
     - +13.0 ps (sign-off, shift)
     - 6.1, 179.9 ps
     - 41.5 ps
     - 1,459
     - 8.571 mW
   * - A
     - clock gates in the RTL, trees from the root muxes' nets
     - 21,555
     - 59.1%
     - +100.2 ps
     - +16.0, +8.8 ps
     - 95.8, 260.5 ps
     - 125.1 ps (fails 80)
     - 3,246
     - 4.525 mW
   * - B
     - trees from the clock ports
     - 19,689
     - 57.2%
     - +227.9 ps
     - +17.6, +10.3 ps
     - 13.0, 216.3 ps
     - 62.9 ps
     - 1,468
     - not run
   * - C
     - power recovery after the trees' setup repair, 60 ps kept
     - 19,679
     - 57.2%
     - +159.4 ps
     - +16.1, +11.4 ps
     - not run
     - not run
     - 1,479
     - not run
   * - D
     - outline derived again at 62%: 1,800 sites by 210 rows
     - 19,598
     - 62.2%
     - +155.5 ps
     - +16.2, +9.5 ps
     - 12.0, 213.6 ps
     - 58.6 ps
     - 1,392
     - 4.799 mW
   * - E
     - gated entries and slots as registers of their own blocks
     - 19,661
     - 62.4%
     - +96.8 ps (sign-off)
     - +9.4 ps (sign-off)
     - 10.4, 211.3 ps
     - 61.0 ps
     - 1,428
     - 4.814 mW

Layout A was the first with the gated RTL. Synthesis gave 17,041 cells against 20,288 for release
1.1, since the gated registers lost their hold multiplexers. The flow built its trees on the nets
of the five root muxes, which with gates in the RTL included each gate's output net, so each gated
branch got a tree of its own and the tree builder did not balance it against the rest. The check
showed it::

    member_rx  func  SS  core_clk       core_clk       all  3594  164.7  260.5   95.8  100/595  ok
    member_rx  func  SS  rx_lane_clk_3  rx_lane_clk_3  all   530  111.3  236.4  125.1   80/350  FAIL

The skew also cost setup (+100 ps) and more than doubled the hold cells.
From layout B on the trees start at the clock ports, where the tree builder balances the branches
behind the gates. That put about 30 ps more insertion on every register, since the gated branch
has one stage more and the rest is built to match, and the mean ``core_clk`` arrival inside the
partition went from 177 to 207 ps at SS.

The power recovery of layout C sized 121 cells down and swapped 34 thresholds, 27 um2 of cells,
and took setup from +228 to +159 ps. Its saving is small, as the breakdown expected for 0.79 mW of
logic and repair buffers.

Layouts A to C kept the outline of release 1.1, in which they routed at 57 to 59%, outside the 61
to 63% that the plan allows. Layout D has the core derived again at 62% (Specification, Sizes and
margins): 97.2 x 56.7 um, die 99.36 x 58.86 um, with the same pin edges and order.

Layout E is the layout of release 1.2. Sign-off's check of the netlist against the RTL could not
read layout D's RTL, whose gated entries and slots were elements of one array on many clocks, so
its reader took them for a memory and left it unmapped. With each entry and slot a register of
its own generate block the check passes, and the same flow gave layout E. Its power recovery took
setup down to +97 ps, still 37 ps more than the margin that it keeps.

Power of layout D by unit and class, from ``scripts/power_breakdown.py`` on its sign-off power
run, against release 1.1 (uW):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1
     - release 1.2 (D)
   * - clock tree
     - 2,314.1
     - 1,675.7
   * - registers, clock pins
     - 4,729.8
     - 1,862.5
   * - registers, data
     - 608.6
     - 487.3
   * - combinational logic
     - 452.6
     - 445.3
   * - repair buffers
     - 333.0
     - 136.8
   * - hold cells
     - 56.5
     - 63.9
   * - leakage
     - 76.3
     - 127.7
   * - total
     - 8,570.8
     - 4,799.2

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.1
     - release 1.2 (D)
   * - ``u_lane_deskew``
     - 2,522.2
     - 536.2
   * - ``lane_fifo``, four lanes
     - 1,183.9
     - 464.2
   * - ``lane_align``, four lanes
     - 880.9
     - 882.1
   * - ``oh_extract``
     - 292.3
     - 11.6
   * - clock trees, core and lanes
     - 2,347.2
     - 1,762.0

The lane clock trees grew (708 to 866 uW), since they now carry the 32 gates of the FIFO entries
and the extra stage, and so did the leakage, which the 292 SLVT tree cells and gates dominate.
``lane_align`` is a pipeline whose registers change with every lane word, and is unchanged.

The top
-------

The top was laid out again around the partition of layout D, with its outline, pins and macro
plan as before. The partitions are 16 um narrower in all, and that width went to the west strip
(79.4 um from 63.4 um), so the channels between them stay at 6 um. Each attempt ran from the
floorplan to the routed ECO, on five or six threads. "GR start" is the worst setup slack on the
first global routes, ahead of the repair there.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - GR start
     - detailed route
     - after the routed ECO
   * - release 1.1
     - release run of commit 9d1b0b1
     - -9.4 ps
     - clean
     - +19.1 ps setup, +12.1 ps hold
   * - 1
     - the partition of layout D, west strip 79.4 um
     - -258 ps (``odu_data``)
     - 85 markers, all in W1's SRAM channel
     - not reached
   * - 2
     - west strip 63.4 um, the 16 um left at the east end
     - global route overflows by 2,090
     - not reached
     - not reached
   * - 3
     - as 1, routability-driven global placement
     - -307 ps on the estimate, -8.1 ps once extracted
     - clean
     - +11.6 ps setup, +12.4 ps hold
   * - 3b
     - as 3, routed hold aimed at 16 ps in place of 12
     - as 3
     - clean
     - +3.3 ps setup, +16.1 ps hold
   * - 3c
     - as 3, routed hold aimed at 20 ps
     - as 3
     - clean
     - +2.7 ps setup, +19.1 ps hold
   * - 4
     - as 1, SRAM pin channels of 23.76 um and a placement density of 0.60
     - -104 ps
     - clean
     - +15.2 ps setup, +11.9 ps hold

In attempt 1 the worst path ran from the selector's control register through its fan-out tree
to ``odu_data[87]``. It had 147 ps of slack on the placement's wire estimate and -187 to -258 ps on
the global routes, where three of its nets were three to five times as long (7.3 fF estimated,
35.9 fF routed). The routes had gone round the crowded mouth of W1's SRAM channel (132% of the
tracks there). Setup repair then added 2,232 buffers and hold repair 2,878 hold cells, most of them
into that channel, which held 6,231 cells against 5,096 in release 1.1. The detailed route could
not clear its last 85 markers there (shorts on M6 at the SRAM pin edges, x = 225 and 246 um), and
neither a second route from the routed DEF nor the router's own mending of markers got below 79.

Attempt 3 passed the top's own timing in sign-off (+19.9 ps setup, +7.2 ps hold), but the flat
timing check of both levels failed on hold at FF: -2.0 ps from ``scan_in`` into the top's
registers in ``shift`` and -0.23 ps from ``signal_fail[0]`` in ``func``. The flat check takes its
port references among all registers, and the partition's registers now sit about 30 ps later
than the top's, so it reads the top's input hold worse than sign-off does. Aiming the routed hold
at 16 ps (3b) left -0.1 ps on ``signal_fail[0]``; at 20 ps (3c) the flat check passes::

    func   SS  core_clk   setup   1.95   hold  38.23  ok
    func   FF  core_clk   setup 237.78   hold   2.85  ok
    shift  FF  test_clk   setup 1596.5   hold   7.60  ok

Layout 3c is the top of release 1.2. Its flat setup margin of 2 ps is far below release 1.1's
23 ps, and its flat hold margins are 3 and 8 ps.

Attempt 2 kept the blocks where release 1.1 had its west strip and left the spare width at the
east end, which crowded the middle channel further. Attempts 3 and 4 both routed clean. We kept
attempt 3, which changes only the placer's mode (``place_routability`` in the top's settings),
while attempt 4 also moves the SRAMs.

One more attempt, with the top's outline cut to 481.5 um and the west strip at 63.4 um, reached
the global routes with the same miss (-187 ps on ``odu_data``), but its build folder was then
taken by another attempt while it was still routing, so its end is not known and it is not
counted.

Power of the release 1.2 layouts
--------------------------------

From ``scripts/power_breakdown.py`` on the whole sign-off runs of partition E and top 3c, against
release 1.1's release run (uW). The partition totals 4,813.5 uW against 8,570.8 (44% less), and
the top's own logic 5,872.7 uW against 6,420.4 (8.5% less).

.. list-table::
   :header-rows: 1

   * - top's own logic, by class
     - release 1.1
     - release 1.2 (3c)
   * - clock tree
     - 1,953.3
     - 1,929.2
   * - registers, clock pins
     - 1,985.1
     - 1,562.1
   * - registers, data
     - 511.9
     - 642.9
   * - combinational logic
     - 209.3
     - 222.8
   * - repair buffers
     - 1,301.8
     - 1,000.6
   * - hold cells
     - 28.9
     - 78.7
   * - leakage
     - 430.3
     - 436.4
   * - total
     - 6,420.4
     - 5,872.7

.. list-table::
   :header-rows: 1

   * - top unit
     - release 1.1
     - release 1.2 (3c)
   * - ``u_status_snapshot``
     - 169.2
     - 46.7
   * - ``u_settings_transfer``
     - 105.4
     - 20.6
   * - ``u_fill_monitor``
     - 452.8
     - 398.5
   * - ``u_dpll``
     - 528.6
     - 493.8
   * - repair buffers
     - 1,533.2
     - 1,238.6
   * - hold cells
     - 32.0
     - 84.1

The gates took 0.42 mW off the top's registers, a little more than the plan's 0.34 mW, and the
routability-driven placement left 15,291 repair buffers that draw 0.30 mW less than release 1.1's
14,624. The hold cells went the other way: the top carries 5,322 (3,204 in release 1.1), since its
routed hold is aimed at 20 ps for the flat reading, and they draw 52 uW more. The SLVT cells
still give three quarters of the top's leakage, and no step of release 1.2 moved them.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit c87eb99, beside the lock,
with six threads for synthesis and layout, and took 59 min 8 s. Both levels' DEF and GDS came out
bit for bit as those of the whole sign-off runs above (partition GDS ``c2cce495...``, top GDS
``2c70e94c...``). Its sign-off lines::

    SIGNOFF PASS member_rx: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    FAIL  mutants      1 of 2 items passed, 1436 s
    SIGNOFF FAIL realigner (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults
    own-checks: 9 passed, 0 failed
    handoff: 42 files in build/handoff, listed in build/handoff/MANIFEST.tsv, from commit c87eb99...
    signoff: check-views FAIL

With the release bars the top's pending mutant row counts as a failure, so the top fails there;
without them it is open on that check alone. The view check failed on the reset paths into the
partitions, which its table explained up to 150 ps from release 1.1's partition insertion::

    fault: func_SS into_partitions core_clk/max_delay setup: model 301.2 ps against flat 136.7 ps,
      difference +164.5 ps over 10 ps (model u_member_p1/core_rst_n, flat u_member_p1/u_core_reset_sync...)

The difference is the partition's own ``core_clk`` insertion, about 30 ps deeper in release 1.2.
Commit a8423b7 moved the allowance to 180 ps with that reason, and ``make check-views`` in the
same clone, at that commit and on the same layouts, passed in 5 min 8 s. Every other class is
within 4.1 ps. The whole ``make signoff`` was not run again after that commit.

Whole run with the corner bench
-------------------------------

Commit 1c379ff adds the top's corner bench (see "Surviving mutants") and changes no design or
flow file. ``make signoff`` on a clean clone of it, beside the lock, with sign-off 1.6d, took
81 min 51 s. The layouts came out bit for bit as those of the release run (partition GDS
``c2cce495...``, top GDS ``2c70e94c...``), and every figure equalled the release run's::

    SIGNOFF PASS member_rx: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed, 2069 s
            note: all: 80.0% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PASS realigner: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own-checks: 9 passed, 0 failed
    handoff: 42 files in build/handoff, listed in build/handoff/MANIFEST.tsv, from commit 1c379ff...
    signoff: 0 steps failed

The view check passed with the allowance of commit a8423b7, so this run also closes the rerun
that the release run left out.

Then ``make signoff-runs SIGNOFF_FLAGS=--release`` in the same clone judged the same layouts with
the release bars, in 48 min 38 s. The partition passed. The top passed every check but the
mutant check, which at a release counts only the locked bench and its 24 of 30 (18 of 20 in
control, over its bar)::

    SIGNOFF PASS member_rx: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    FAIL  mutants      1 of 2 items passed, 1862 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL realigner (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

Release run with the release bars
---------------------------------

Commit e02ebe7 moves the corner bench's three cases into ``realigner_tb`` as the run
``corner_cases``, checks the partition's ``oh_`` fields in every cycle, and removes the corner
bench (see "Surviving mutants"). It changes no design or flow file. ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of it, with sign-off 1.6d and six threads for synthesis
and layout, took 69 min 48 s. The layouts came out bit for bit as release 1.2's (partition GDS
``c2cce495...``, top GDS ``2c70e94c...``), and both levels passed with the release bars::

    PASS  mutants      2 of 2 items passed, 1002 s
    SIGNOFF PASS member_rx: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    own-checks: 9 passed, 0 failed
    handoff: 42 files in build/handoff, listed in build/handoff/MANIFEST.tsv, from commit e02ebe7...
    PASS  mutants      2 of 2 items passed, 1844 s
    SIGNOFF PASS realigner: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    signoff: 0 steps failed

That clone stood away from the lock, so the lock check had nothing to compare. ``make
signoff-runs SIGNOFF_FLAGS=--release`` then judged the same build from a clone of the same commit
beside the lock, in 41 min 26 s, with the same figures and both levels passed with the lock
compared::

    SIGNOFF PASS member_rx: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS realigner: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The workload runs kept their stimulus: every run that existed before gave the same log in
Verilator, apart from the simulator's closing lines of time and speed. On the same layouts the
sign-off power therefore equals that of the earlier release run, so the comparison with release
1.1 stands on the same activity:

.. list-table::
   :header-rows: 1

   * - figure
     - release run on c87eb99
     - release run on e02ebe7
   * - partition power
     - 4.814 mW
     - 4.814 mW (4.8135)
   * - top power
     - 120.145 mW
     - 120.145 mW (120.1454)
   * - top's own logic power
     - 5.873 mW
     - 5.873 mW
   * - partition mutants, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 19 of 20
   * - top mutants by its own bench, all / control
     - 24 of 30 / 18 of 20
     - 26 of 30 / 19 of 20
   * - top coverage, lines / branches
     - 98.4% / 96.8%
     - 98.4% / 96.8%
   * - bench runs, partition / top
     - 12 / 11
     - 12 / 12

The view check, our own checks and the hand-off passed as before. The bench notes that the runs
took 78 s (partition) and 108 s (top) inside the sign-off run, over the 40 s that the command asks
for, which makes its mutant and netlist checks slow but fails nothing.
