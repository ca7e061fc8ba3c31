Whole sign-off runs
===================

These are the first whole sign-off runs of both levels, each on a layout built from a clean
build folder, with the partition run first since the top's ``levels`` check reads its report.
Each run was ``signoff run signoff/LEVEL.toml --record`` with 6 to 12 cores. The runs found one
class of fault after another, and each fix went into the flow, the constraints or the RTL before
the next layout was built.

Partition
---------

The first run, on the layout of commit 73684ca (functional constraints with an output delay on
``scan_out`` and a false path into the SI pins), passed 25 checks and failed two::

    fail crossings/func: rx_lane_clk_0 to core_clk: no bound on the paths to
         g_lane[3].u_lane_fifo.g_gray_sync[2].u_write_gray_sync.stage1$_DFF_P_/SI, ...
    fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: no [[timing.port]]
         gives output_ns (the SDC has [0, 0.55] ns against the mean clock arrival at SS)

A lockup latch that passes a chain from a lane clock into ``core_clk`` is still a crossing, and
the full false path had removed its bound. The SI pins now take the 800 ps bound of the other
crossings with no hold check, and the port entry for the core-side outputs names ``scan_out`` too
(commit 6dbcdad). The second run gave SIGNOFF PASS.

The layout of commit d1f6373 writes its GDS without time stamps, so the same layout gives the
same file. The third run, on that layout, gave SIGNOFF PASS again, and later builds of the
partition up to commit 301ca1a gave the same GDS, DEF and netlist bit for bit, which the top's
``levels`` check compares.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - third run
   * - verdict
     - FAIL (sdc, constrained)
     - PASS, 27 checks
   * - setup, SS
     - +0.236 ns
     - +0.236 ns
   * - hold, worst corner
     - +0.011 ns
     - +0.013 ns
   * - IR drop
     - pass (figure not kept)
     - 0.21% (at most 0.3)
   * - coverage, lines and branches
     - 99.0%, 98.7%
     - 99.0%, 98.7%
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - utilization, die
     - 62.3%, 6,363 um2
     - 62.3%, 6,363 um2

Top
---

The first run, on the layout of commit 7bbc238, passed 26 checks, ``levels``, ``drc``,
``crossings`` and ``mutants`` among them, and failed three::

    fail synth/test=member_faults,seed=7: fails from seed2: BENCH FAIL t=96.3 lane 3 of P1 reads
         locked with its stream at 70688, before the marker at 87040
    fail slew/func/SS: 43 pins over; worst u_member_p1/scan_mode 1.76 ns (at most 0.3061),
         u_member_p0/scan_mode 1.661 ns (at most 0.3061)
    fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 37 more: [0, 0] ns
         against the mean clock arrival at SS (max above 0)

The gatesim miss was a status read 35 ns after power-up. Both snapshot registers of the status
crossing hold any value until the first copy, so the read showed a lane as locked before any
marker had arrived. The same bench run failed 3 of 24 random starts in the RTL too. Status reads
now return 0 until the second copy after the APB reset (commit a9c9a68), and all 24 pass.

The 43 slew misses were all on routed wires that no repair had seen after routing: the
partitions' ``scan_mode`` pins behind a ``BUFx2`` and 466 um of wire, scan input repeaters,
``scan_en`` leaves whose wires ran four times their bounding box, and a few long nets from the
timing repair. The flow's own report showed the same 43, but the ECO stage repaired only a layout
that missed timing. It now repairs slew and load on the extracted wires as well (commit
d1f6373). Design repair on the routed top also buffered 1,677 nets for sharper edges, which the
router could not place, so only the nets over a limit are now open to it, and at the top they
are held to 256 ps, since sign-off read some of them up to 70% slower than the flow's extraction
(commit a71f07a). The output delay of ``scan_out`` in the functional mode is now 100 ps
(commit 341d6c8).

The second run, on the layout of commit a71f07a, passed every check but one::

    fail hold/shift/FF: -0.000256 ns (at least 0), apb_presetn to
         u_settings_transfer.u_apb_reset_sync.stage1$_DFF_P_/D; 1 of 21008 endpoints miss

The shift inputs count from one ``test_clk`` register, which the flow chooses for both corners
at once. At FF its arrival was 257.9 ps, against the 241.3 ps of the register that sign-off
chooses in its fast-corner session, so the flow read this path as +23.9 ps. The ECO stage now
pads every shift input path with under 25 ps of hold at FF (commit 866b396), which placed one
``BUFx2`` on that layout.

The third run, on the layout of commit 866b396, passed slack (36 of 36) and electrical (13 of
13) and failed lvs::

    fail wells: 7447 n-wells reach no tap (fill every row): 452.736,82.2825 um, ...

The routed-edit session that placed the delay cell had taken every filler out, and ASAP7's rows
carry the n-well to the taps through them. The run was stopped there, and the ECO stage places
the fillers again after its edits (commit 42ed2af).

Our flat timing check of both levels, on the layout of the second run, missed hold in shift at
FF by up to 44.1 ps at 22 endpoints, all of them lane resets from a top port into a partition's
core-side register::

    -44.1  rx_lane_rst_n_10 (input port) to u_member_p0/lane_clear[2]$_DFF_P_
    -27.7  rx_lane_rst_n_8 (input port) to u_member_p0/g_lane[0].u_lane_reset_core_sync.u_sync.stage1
    -24.2  rx_lane_rst_n_14 (input port) to u_member_p1/lane_clear[2]$_DFF_P_

In shift the partitions' core-side registers take ``test_clk`` about 90 ps after the inputs'
reference, and the partition's timing view has no arc from ``test_clk``, so neither level's own
run sees these paths. A first fix budgeted the partition's resets 100 ps early in shift, which
added 973 hold cells to the partition (every lane-domain register takes the reset directly while
``scan_mode`` bypasses the synchronizers) and took it to 63.45%, so it was taken back. A minimum
delay from each ``rx_lane_rst_n`` port to its partition pin in the top's shift constraints did
nothing either, since the input delay's reference register brings its 293 ps of latency into the
arrival, with or without ``-ignore_clock_latency``. The top's ECO stage now places delay cells
ahead of each lane reset's partition pin until the way from its port takes 70 ps at FF (commit
82578cc), six BUFx2 each.

The fourth run, on the layout of commit 82578cc, gave SIGNOFF PASS with 29 checks. Our flat
check on that layout met the lane resets but missed one path by 7.5 ps, apb_presetn into the APB
reset synchronizer, which sign-off's top run met with the delay cell of the ECO stage. The flat
reading counts the inputs from the mean ``test_clk`` arrival over both levels, which the
partitions' early lane registers bring 29 ps ahead of the top's own mean. The ECO stage's margin
on shift input paths went from 25 to 50 ps (commit 301ca1a), which placed two cells on each of
four paths. The fifth run, on that layout, gave SIGNOFF PASS
with 29 checks, and our flat check then passed too (worst hold +3.9 ps in shift at FF).

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
     - fourth run
     - fifth run
   * - layout of commit
     - 7bbc238
     - a71f07a
     - 82578cc
     - 301ca1a
   * - verdict
     - FAIL (gatesim, electrical, sdc)
     - FAIL (slack)
     - PASS, 29 checks
     - PASS, 29 checks
   * - setup, SS
     - +0.037 ns
     - +0.028 ns
     - +0.028 ns
     - +0.028 ns
   * - hold, worst corner
     - +0.013 ns
     - -0.0003 ns
     - +0.011 ns
     - +0.012 ns
   * - worst slew, SS
     - 1.76 ns (43 pins over)
     - 0.258 ns
     - 0.258 ns
     - 0.258 ns
   * - IR drop (at most 1.7%)
     - 0.41%
     - 0.49%
     - 0.49%
     - 0.49%
   * - coverage, lines and branches
     - 98.2%, 96.5%
     - 98.2%, 96.6%
     - 98.2%, 96.6%
     - 98.2%, 96.6%
   * - mutants, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - power (SRAM views typical only)
     - 136.75 mW
     - 136.75 mW
     - 136.75 mW
     - 136.75 mW

The third run stopped after lvs and is left out. DRC ran on 170 of the top's 850 windows and 36
of the partition's 77, the ones that sign-off draws, and the markers of 13 rules that stock ASAP7
blocks break too were not judged. ASAP7 has no LVS deck, so lvs traced the GDS's metal and vias
to the cells' pins and extracted no device. The top's mutant bar is met with no spare: the four
survivors are listed in the README.

Own checks
----------

``make own-checks`` on the layouts of commit 301ca1a passed all nine checks.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state run, both levels
     - pass, no control output unknown after reset
   * - scan shift, 8 chains in the partition, 40 at the top
     - pass, every chain flushed bit for bit
   * - floorplan of the final layouts
     - pass, partition 62.30% used, 1.68:1; top 3.03:1 with channels of 6.372 um
   * - Gray pointer buses
     - pass, worst 241.1 ps end to end and 28.3 ps skew (800 and 200)
   * - clock trees over both levels (SS)
     - pass, core_clk 61.8 ps skew and 472.7 ps insertion (100 and 595), lanes 41.5 ps and
       171.5 ps (80 and 350)
   * - flat timing, both levels, both modes, SS and FF
     - pass, setup +5.8 ps (func, SS), hold +3.9 ps (shift, FF)
   * - SLVT share
     - pass, 0.78% (partition) and 7.64% (top), at most 25%

Clean rebuild
-------------

``make signoff`` on a fresh clone of commit 5af747f, with an empty build folder, built both levels
from the RTL, ran the sign-off command on each and then our own checks, in 49 min 22 s with 8
layout threads. Both runs gave SIGNOFF PASS, their ``record`` checks found every main figure
within 2% of ``runs/signoff.csv``, and all nine own checks passed. Both GDS files were bit for bit
those of the runs above. The ``lock`` check had nothing to compare in that clone and was N/A.
