Worst setup paths of the top
============================

The top's setup margin is thin. Sign-off read +27.6 ps on core_clk (functional mode, SS) on the
layout of commit 301ca1a, the flow's own last report +5.1 ps and our flat run of both levels
+5.8 ps. To see what the margin is spent on, ``make report-worst-paths`` lists the ten worst setup
paths of every clock and sorts them into classes by their cause.

The report (``scripts/worst_paths.py`` with ``scripts/worst_paths.tcl``) times the layout in
OpenSTA at SS (0.63 V, 100 C) with each mode's committed constraints, their 5% derates and the
SRAM's 10%, and propagated clocks. It times two scopes:

- ``top`` is the top netlist with the partition and the SRAM by their Liberty views and the top's
  SPEF, which is how sign-off times the top.
- ``flat`` is the top with its four partitions read from their netlists and SPEF, built by the same
  session code as the flat timing check.

For every path it splits the data arrival into cell and wire delay, gives the clock skew (capture
latency less launch latency), counts the cells, and looks up each net of the path in the routed
DEF for its length and layers. A cell that the route stage's layout does not hold was added by
the ECO stage after routing, and the report counts those cells and gives the routed length of the
net that they split ("split net"). The run was on copies of the final build folders of the top
layout of commit 301ca1a and the partition layout of commit 866b396, with four threads, in about
five minutes (two runs gave the same tables)::

    make report-worst-paths WORST_PATHS_TOP=COPY/realigner WORST_PATHS_PARTITION=COPY/member_rx \
        CHECK_THREADS=4

Every figure below is in ps or um. Cell and wire delay are of the data path from the launch
register's clock pin (or from the input delay) to the endpoint. "cells / ECO" counts the cells on
the path, the launch register included, and those added after routing.

core_clk
--------

The top alone. The flat run gives the same ten paths with the same figures, but for the two that
start in ``u_member_p0``, which it reads from their registers inside the partition at +48.4 ps
(``u_frame_sync.beat_pos[18]``) and +52.0 ps (``beat_pos[9]``).

==  =====  =================================  =========================  =============  =====  ===========  =========  ===========  =================================  ====================================
#   slack  startpoint                         endpoint                   cell / wire    skew   cells / ECO  split net  longest net  its layers                         class
==  =====  =================================  =========================  =============  =====  ===========  =========  ===========  =================================  ====================================
1   5.8    select.stage2_low_q[0]             select.odu_data[44]        833.7 / 79.3   -45.2  23 / 7       199.5      165.8        M4:1 M5:7 M6:62 M7:95              long net repaired only after routing
2   13.1   select.stage2_low_q[1]             select.odu_data[10]        792.6 / 100.8  -47.2  19 / 6       228.9      125.5        M5:1 M6:56 M7:68                   long net repaired only after routing
3   45.1   u_member_p0                        fill_monitor.record_q[60]  951.7 / 64.8   101.2  15 / 8       171.6      66.1         M2:19 M3:9 M4:11 M5:10 M6:11 M7:7  long net repaired only after routing
4   48.2   u_member_p0                        fill_monitor.record_q[51]  980.4 / 31.3   99.7   16 / 9       197.6      59.5         M2:1 M4:1 M5:13 M6:37 M7:8         long net repaired only after routing
5   48.7   settings.settings_q[44]            dpll.setpoint_q[4]         823.8 / 31.3   -77.4  22 / 0       -          133.9        M5:6 M6:49 M7:78                   logic depth
6   48.7   fill_monitor.write_position_q[26]  fill_monitor.expired_q[1]  876.0 / 5.6    -57.6  24 / 0       -          123.4        M3:1 M4:1 M5:9 M6:33 M7:79         logic depth
7   50.0   settings.settings_q[43]            dpll.setpoint_q[2]         837.6 / 32.5   -76.1  22 / 0       -          133.9        M5:6 M6:49 M7:78                   logic depth
8   50.2   dpll.position_q[0]                 fill_monitor.stale_q[0]    867.2 / 33.1   -32.3  25 / 0       -          137.9        M2:1 M3:1 M4:4 M5:2 M6:44 M7:86    logic depth
9   52.6   dpll.position_q[3]                 fill_monitor.stale_q[3]    869.0 / 8.2    -57.6  24 / 0       -          137.2        M3:1 M4:5 M5:17 M6:54 M7:60        logic depth
10  55.2   fill_monitor.group_locked_q[0]     dpll.reload_target_q[16]   867.2 / 8.9    -50.6  27 / 0       -          30.3         M2:4 M3:6 M4:6 M5:6 M6:6 M7:3      logic depth
==  =====  =================================  =========================  =============  =====  ===========  =========  ===========  =================================  ====================================

Names are shortened (``select`` is ``u_protection_select``, ``settings`` is
``u_settings_transfer``, ``dpll`` and ``fill_monitor`` have their ``u_``). Partition paths in the
top alone start at the partition's clock pin, so their skew leaves out the partition's own tree.

apb_clk
-------

Both scopes give the same ten. All but one are the status crossing, bounded at 800 ps.

==  =====  =============================  ============================  ============  ====  ===========  ===========  =================================  =======================================
#   slack  startpoint                     endpoint                      cell / wire   skew  cells / ECO  longest net  its layers                         class
==  =====  =============================  ============================  ============  ====  ===========  ===========  =================================  =======================================
1   228.6  snapshot.core_snapshot_q[399]  snapshot.apb_snapshot_q[399]  495.6 / 39.7  -     10 / 0       70.9         M2:34 M3:2 M4:19 M5:7 M6:8 M7:2    bounded crossing into u_status_snapshot
2   305.7  snapshot.core_snapshot_q[439]  snapshot.apb_snapshot_q[439]  441.0 / 21.7  -     12 / 0       78.8         M7:78                              bounded crossing into u_status_snapshot
3   485.6  snapshot.core_snapshot_q[542]  snapshot.apb_snapshot_q[542]  198.8 / 51.4  -     3 / 0        183.2        M4:1 M5:112 M6:69 M7:1             bounded crossing into u_status_snapshot
4   488.2  snapshot.core_snapshot_q[51]   snapshot.apb_snapshot_q[51]   227.3 / 37.1  -     4 / 0        86.7         M2:19 M3:5 M4:20 M5:1 M6:36 M7:5   bounded crossing into u_status_snapshot
5   488.5  snapshot.core_snapshot_q[403]  snapshot.apb_snapshot_q[403]  235.6 / 36.8  -     4 / 0        100.3        M2:22 M3:4 M4:39 M5:16 M6:19 M7:1  bounded crossing into u_status_snapshot
6   493.3  snapshot.apb_snapshot_q[295]   snapshot.apb_snapshot_q[251]  251.3 / 16.7  -     5 / 0        55.0         M2:35 M3:1 M4:5 M5:8 M6:5          scan chain into a scan data pin
7   499.4  snapshot.core_snapshot_q[71]   snapshot.apb_snapshot_q[71]   252.1 / 12.1  -     4 / 0        73.7         M2:1 M3:16 M4:2 M5:34 M6:11 M7:9   bounded crossing into u_status_snapshot
8   502.6  snapshot.core_snapshot_q[594]  snapshot.apb_snapshot_q[594]  223.5 / 31.4  -     4 / 0        76.2         M2:42 M3:4 M4:5 M5:8 M6:16 M7:2    bounded crossing into u_status_snapshot
9   509.8  snapshot.core_snapshot_q[587]  snapshot.apb_snapshot_q[587]  217.3 / 32.6  -     4 / 0        69.7         M2:30 M3:2 M4:6 M5:3 M6:25 M7:3    bounded crossing into u_status_snapshot
10  519.8  snapshot.core_snapshot_q[534]  snapshot.apb_snapshot_q[534]  213.3 / 31.1  -     4 / 0        87.2         M2:44 M3:13 M4:21 M5:7 M6:2        bounded crossing into u_status_snapshot
==  =====  =============================  ============================  ============  ====  ===========  ===========  =================================  =======================================

The bounds ignore clock latency, so these paths have no skew.

Lane clocks
-----------

Every lane clock has over 400 ps in hand in both scopes, and the flat figures repeat for each
member, so the table gives the worst and the tenth path of each lane.

.. list-table::
   :header-rows: 1

   * - lane clocks
     - top alone, worst and tenth
     - class of the worst
     - flat, worst and tenth
     - class of the worst
   * - 0, 4, 8, 12
     - +495.0 to +495.9, +499.5 to +500.8
     - lane input to partition pin
     - +411.8, +489.9
     - scan chain into lockup latch
   * - 1, 5, 9, 13
     - +466.9 to +470.7, +495.6 to +496.3
     - reset into a partition pin
     - +443.5, +448.4
     - scan chain into lockup latch
   * - 2, 6, 10, 14
     - +458.1 to +460.7, +497.9 to +499.4
     - reset into a partition pin
     - +401.4, +465.1
     - scan chain into lockup latch
   * - 3, 7, 11, 15
     - +443.6 to +448.6, +487.8 to +488.6
     - reset into a partition pin
     - +427.4, +474.6
     - logic inside the partition

In the top alone each lane's ten are nine lane inputs into the partition pin (one input buffer,
33 to 38 ps, against the partition pin's 31.9 ps of clock latency) and the lane's reset into its
partition, which carries the six delay cells that the ECO stage places for shift hold (about 205
ps under an 800 ps bound). In the flat run the ten are lane registers into the chains' lockup
latches (a half cycle) and logic inside the partition, such as lane 3's marker offset compare
(13 cells, 654 ps).

test_clk (shift)
----------------

The top alone.

==  ======  ===========  ========================================  ==============  ======  ===========  =========  ===========  =================================  ================
#   slack   startpoint   endpoint                                  cell / wire     skew    cells / ECO  split net  longest net  its layers                         class
==  ======  ===========  ========================================  ==============  ======  ===========  =========  ===========  =================================  ================
1   1425.4  apb_penable  apb_pready                                273.6 / 1.0     0.0     8 / 0        -          30.7         M4:1 M5:29                         output port path
2   3017.1  scan_en      u_buffer_p0.u_write_gate.u_icg            2325.9 / 194.1  -118.6  43 / 8       158.8      198.2        M3:1 M4:18 M5:3 M6:144 M7:32       scan enable tree
3   3026.9  scan_en      u_buffer_p1.g_macro[1].word_q[251]        2376.8 / 199.8  -45.9   44 / 8       158.8      198.2        M3:1 M4:18 M5:3 M6:144 M7:32       scan enable tree
4   3028.8  scan_en      u_buffer_p1.g_macro[1].word_q[202]        2376.8 / 199.8  -43.7   44 / 8       158.8      198.2        M3:1 M4:18 M5:3 M6:144 M7:32       scan enable tree
5   3031.8  scan_en      u_buffer_p1.g_macro[1].word_q[175]        2376.8 / 199.5  -43.8   44 / 8       158.8      198.2        M3:1 M4:18 M5:3 M6:144 M7:32       scan enable tree
6   3080.8  scan_en      u_buffer_p1.g_macro[1].u_word_gate.u_icg  2252.6 / 180.4  -144.1  41 / 10      177.1      132.2        M2:5 M3:7 M4:20 M5:15 M6:41 M7:43  scan enable tree
7   3122.1  scan_en      u_buffer_p0.write_macro_q                 2287.4 / 192.8  -56.5   42 / 8       158.8      198.2        M3:1 M4:18 M5:3 M6:144 M7:32       scan enable tree
8   3146.1  scan_en      u_buffer_p1.u_pack_gate.u_icg             2195.4 / 203.1  -85.6   40 / 8       158.8      198.2        M3:1 M4:18 M5:3 M6:144 M7:32       scan enable tree
9   3161.7  scan_en      u_buffer_w0.g_macro[1].u_word_gate.u_icg  2207.0 / 190.9  -89.1   40 / 10      211.1      132.2        M2:5 M3:7 M4:20 M5:15 M6:41 M7:43  scan enable tree
10  3177.6  scan_en      u_buffer_w0.g_macro[0].u_word_gate.u_icg  2188.2 / 194.0  -90.5   39 / 10      232.0      132.2        M2:5 M3:7 M4:20 M5:15 M6:41 M7:43  scan enable tree
==  ======  ===========  ========================================  ==============  ======  ===========  =========  ===========  =================================  ================

The flat run has the same first path and then ``scan_en`` into P1's lane 3 FIFO, at +2,429.2 ps
(50 cells, 2,862.7 ps in cells and 228.6 ps in wires).

Classes
-------

**Long net repaired only after routing** (core_clk 1 to 4). Most of each path is buffers (535 to
575 ps), and 6 to 9 of them were added by the ECO stage, which repairs slew on the extracted
wires (they alone take 280 to 355 ps). The nets that they split were 172 to 229 um long in the
routed layout, and the wire delay left on the path is only 31 to 101 ps. The ECO stage's log shows
the cost over the whole top::

    ECO: before, worst setup 40.2 ps, worst hold 10.2 ps, 51 nets over a slew or load limit
    ECO: after, worst setup 5.1 ps, worst hold 10.2 ps, 3 nets over a slew or load limit

Paths 1 and 2 run from the selector's stage-2 register at (329.0, 82.4) um through the first
mux beside it, 210 um west along the channel below the SRAMs, and up to output registers at
(121.9, 160.1) and (179.3, 145.0) um, in the gaps between W0's and W1's SRAMs. The floorplan holds
the 258 output registers to a region 100 um wide in the middle of that channel (x 231.1 to 331.1
um), and the floorplan log says so ("Output registers: 258 held within 50.0 um of x = 281.1 um").
None of them is there in the placed or the final layout. The scan stage replaces every flop by a
scan flop of the same name, and the new instance joins no group. The floorplan's DEF lists 258
members in ``output_registers``, while the scan stage's DEF still has the region but no GROUPS
section. Today 249 of the output registers stand in the gaps between the SRAMs. Paths 3 and 4
carry the P0 partition's beat position (its pins at x = 307 to 311 um on the partition's north
edge) to the fill monitor's record registers, which sit at x 111 to 179 um with the rest of the
fill monitor.

The fix at the cause is in the flow: the scan stage should put each scan flop into the group of
the flop it replaces, so that the output registers stay in their region, and the nets of this
length should get their repeaters at placement (design repair there with a wire length limit of
about 100 um), where timing repair still sizes and places them. Each member's record and write
position registers beside its own partition would shorten paths 3 and 4.

**Logic depth** (core_clk 5 to 10). 22 to 27 cells with few buffers, and at most 33 ps of wire
(under 4% of the data path). These are arithmetic cones that the RTL computes in one cycle, such
as the setpoint's compare with the programmed target, the expiry and staleness checks of each
member's recorded write position against the read position, and the reload target. Paths 5 and 7
also carry a 134 um net and two buffers (about 100 ps together), because ``settings_q`` sits near
the APB side and the setpoint registers near the rest of the DPLL (see
:doc:`realigner_west_region`). A pipeline stage would be the cure at the cause,
which needs an RTL change with its reason. Within the frozen RTL, ``settings_q`` beside the DPLL,
whose input is bounded at 800 ps with 262 ps to spare, and SLVT cells on these cones (the top
uses 7.64% of its 25%) are the plausible steps.

**Bounded crossing into u_status_snapshot** (apb_clk). The APB copy of a status bit is bounded at
800 ps from its core register. The worst pair is 231 um apart, core register at (284.5, 90.0) um
and APB copy at (65.4, 78.7) um, and takes 8 buffers (353 ps) for +228.6 ps. No fix is needed.

**Lane inputs, lane resets, lockup latches, logic inside the partition, scan data pins** (lane
clocks, apb_clk 6). All have 400 ps or more and need nothing.

**Output port path and scan enable tree** (test_clk). ``apb_pready`` follows ``apb_penable``
through 8 cells against the 4.0 ns budgets at both ends. ``scan_en`` reaches the deskew buffers
from its west pin through 39 to 44 buffers over 1.4 to 1.6 mm of routed nets, 8 to 10 of them
added by the ECO stage. With 2.4 ns or more in hand, neither needs a fix.

Classes beyond the ten
----------------------

Some classes that we expected did not reach the ten. Their worst paths, read in the same session
of the top alone (``report_checks`` from or to the objects named):

.. list-table::
   :header-rows: 1

   * - paths
     - worst slack
     - worst path
   * - into the output ports ``odu_*``
     - +126.9 ps
     - ``odu_data[112]`` from its output register
   * - SRAM read data into the deskew buffer's word registers
     - +337.2 ps
     - ``u_buffer_p1`` macro 1 ``rd_out[232]`` to ``word_q[232]``
   * - partition outputs into the deskew buffers
     - +231.2 ps
     - ``u_member_p1/beat_pos[0]`` to the pack clock gate of ``u_buffer_p1``
   * - read address into the SRAMs
     - +157.0 ps
     - ``u_read_sequencer.macro_read_q[0]`` to ``addr_in[4]`` of ``u_buffer_p1`` macro 0
   * - ``signal_fail`` inputs
     - +125.2 ps
     - ``signal_fail[3]`` to ``u_fill_monitor.signal_fail_q[3]``

The SRAM read data goes to the deskew buffer's word registers first and reaches the output
registers through the selector a cycle later. The SRAM figures rest on its typical-only view and
are estimates.

Flow, flat and sign-off figures
-------------------------------

.. list-table::
   :header-rows: 1

   * - reading
     - parasitics
     - worst path
     - slack
     - data path
     - launch / capture clock
     - reconvergence credit
   * - flow, final report
     - the flow's extraction
     - ``stage2_low_q[0]`` to ``odu_data[44]``
     - +5.1
     - 913.6
     - 432.6 / 384.6
     - 34.2
   * - this report, top alone and flat (and the flat check)
     - the flow's extraction
     - ``stage2_low_q[0]`` to ``odu_data[44]``
     - +5.8
     - 912.9
     - 429.7 / 384.5
     - 31.6
   * - this report, top alone, with sign-off's SPEF
     - sign-off's extraction
     - ``stage2_low_q[1]`` to ``odu_data[10]``
     - +27.6
     - 881.5
     - 434.0 / 389.5
     - 32.0
   * - the same, path to ``odu_data[44]``
     - sign-off's extraction
     - ``stage2_low_q[0]`` to ``odu_data[44]``
     - +28.4
     - 895.7
     - 434.0 / 392.8
     - 32.0
   * - sign-off
     - its own extraction
     - ``stage2_low_q[1]`` to ``odu_data[10]``
     - +27.6
     - 881.5
     - 434.0 / 389.5
     - 32.0

The third and fourth rows come from ``scripts/worst_paths.py --scopes top --top-spef`` with
sign-off's SS extraction of this layout (``WORST_PATHS_TOP_SPEF`` passes it through make). They
equal sign-off's two worst paths to the tenth of a ps (its setup report lists +27.6 and +28.4 ps),
so the whole gap between sign-off and us lies in the parasitics. Sign-off extracts the DEF again with OpenROAD and
the platform's rules, with via resistances of its own. Over the top's 41,822 nets the flow's SPEF
holds 138.9 pF (82.9 pF to ground and 56.0 pF of coupling) and sign-off's 129.3 pF (54.2 and 75.1
pF), and sign-off's resistance is 1.3% higher. On the path to ``odu_data[44]`` the smaller load
takes 17.2 ps off the data path (14.3 ps of it in buffers) and adds 3.9 ps of skew in its favour.

The flow's +5.1 ps and our +5.8 ps read the same SPEF. The flow reads its figure in a session of
its own, with both corners loaded and the constraints that the scan stage wrote, and there the
launch clock arrives 2.9 ps later, the data path takes 0.7 ps more and the reconvergence credit is
2.6 ps larger. We did not trace these small differences further. The flat run and the top alone
agree on every path of the top's own logic in the tables above.

So the flow and our own checks judge the top about 22 ps more harshly than sign-off does. The
ECO stage's repair, which cost 35 ps by the flow's reading, was judged on that extraction too.

Not checked
-----------

Only setup at SS is reported, with no hold and no other corner. The flat run reads the flow's
partition SPEF, and sign-off's extraction was tried for the top alone. The report takes a cell
that the route stage's layout does not hold for one that the ECO stage added, so a cell that the
ECO stage only resized counts as placed before routing. The classes beyond the ten come from
queries by hand in the report's session, not from the report itself.

After the fixes (run G)
-----------------------

Run G of :doc:`shift_timing_closure` holds the output registers in their region again (200 um of
the channel below the SRAMs) and repairs setup on the global routes only on failing paths. The
same report on its layout (``make report-worst-paths``, the top's layout of that run and the
partition's of commit e79f91d) gives core_clk +23.3 ps in the top alone and flat, against +5.8 ps
before, and sign-off's timing group reads +33.2 ps.

.. list-table::
   :header-rows: 1

   * - #
     - slack
     - startpoint
     - endpoint
     - cell / wire
     - skew
     - cells / ECO
     - class
   * - 1
     - 23.3
     - ``fill_monitor.later_position_q[22]``
     - ``dpll.reload_target_q[16]``
     - 816.3 / 42.0
     - -93.6
     - 26 / 0
     - logic depth
   * - 2
     - 27.1
     - ``fill_monitor.later_position_q[22]``
     - ``dpll.reload_target_q[20]``
     - 824.3 / 42.1
     - -93.7
     - 25 / 0
     - logic depth
   * - 4
     - 29.7
     - ``dpll.carry_q``
     - ``dpll.frame_beat_q[8]``
     - 833.1 / 20.2
     - -88.6
     - 29 / 0
     - logic depth
   * - 6
     - 31.9
     - ``dpll.position_q[7]``
     - ``fill_monitor.stale_q[0]``
     - 855.5 / 39.0
     - -46.8
     - 20 / 2
     - long net repaired only after routing

The output registers' class is gone from the ten: the paths into them no longer cross the gaps
between the SRAMs, and no path of the ten took more than two cells after routing. What is left is
logic depth in the DPLL and the fill monitor, whose capturing registers sit on a branch of the
``core_clk`` tree about 90 ps earlier than the registers that launch into them. That skew is the
limit now, not the wires. The other clocks keep their margins: ``apb_clk`` +175.9 ps (the bounded
status crossing), the lane clocks +439.8 ps or more, ``test_clk`` in shift +1,494.9 ps.
