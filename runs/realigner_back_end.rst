realigner back end
==================

The top is built on the timing views and the abstract of the routed partition
(``build/member_rx/views``), from its floorplan to its GDS. Figures are the flow's own, with
extracted wires after routing, setup at SS and hold at FF, in both modes. Figures that involve
the SRAMs rest on their typical view with its 10% derate, so they are estimates.

Outline
-------

The partition grew to 101.358 x 60.480 um (:doc:`member_rx_back_end`), so the top was derived
again from the same stack as in :doc:`placement_pass`: 1.08 um of margin, 5.4 um of lane rows,
the partition, the channel below the SRAMs, the SRAM (84 um) and 1.08 um, which with whole rows
gives a die 163.35 um high. At 3:1 that is 490.5 um wide. Four partitions with their channels now
take 424 um, which leaves 63.4 um on the west for the APB registers, the DPLL and the clock entry
(86.4 um before). The placement leaves the west region nearly empty, as before.

The committed functional constraints still stop the floorplan on the lane input pattern of
:doc:`constraint_gates`, so these runs used a copy with the pattern ``rx_lane_data_${lane}[*]``
(``make ... SDC_realigner=build/realigner/scan/realigner.func.lane_pattern.sdc``).

SRAM clocks
-----------

The first tree put the SRAMs' clock pins on the nearest leaf of the register tree, and hold
repair then added 4,109 cells, nearly all on the SRAMs' write data::

    934 u_buffer_p1.g_macro[N].u_sram.u_macro/wd_in[N]
    748 u_buffer_w1.g_macro[N].u_sram.u_macro/wd_in[N]
    648 u_buffer_w0.g_macro[N].u_sram.u_macro/wd_in[N]

The SRAM holds its inputs 50 ps after its clock, and the write registers sit behind the write
clock gate, whose branch is about 30 ps earlier than the leaves around it (242 against 273 ps
at FF on one pair). Each SRAM clock pin now gets a ``BUFx12f`` of its own, fed from the earliest
tree net whose driver stands within 60 um and which is at least 60 ps (SS) ahead of the nearest
leaf.

.. list-table::
   :header-rows: 1

   * - run
     - SRAM clock
     - hold cells after the tree
     - core_clk at registers, SS
   * - 1
     - nearest leaf
     - 4,109
     - 400 to 437 ps
   * - 2
     - two levels above the leaf, no buffer
     - 7,821
     - up to 852 ps
   * - 3
     - buffer on a net 70 ps ahead, nearest first
     - 3,666
     - up to 467 ps
   * - 4
     - buffer on a net 130 ps ahead, nearest first
     - 3,411
     - up to 454 ps
   * - 5
     - buffer on the earliest net, wire priced at 0.4 ps/um
     - 7,728
     - up to 588 ps
   * - 6
     - buffer on the earliest net within 60 um, 60 ps ahead
     - 810
     - up to 449 ps

Run 2 hung the pins straight on an upper net, whose other branches then slowed by up to 400 ps.
In runs 3 and 4 the nets chosen stood far from the SRAM, and the new wire ate the advance (83 ps
in the buffer of one pin). Run 5 took the root net itself, with wires of 200 um and more. In run
6 the SRAMs are clocked 30 to 110 ps (SS) ahead of their write registers; for one pin of P1 no net
within reach was early enough, and the closest one was taken.

Routing
-------

The first routed run failed at the global route after repair::

    [INFO RSZ-0037] Found 9162 long wires.
    [INFO RSZ-9972] Found 6683 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 20870 buffers in 16896 nets.
    ...  -1372.375 ps  u_protection_select.odu_data[136]
    FLOW-FAIL: global route after repair overflows by 224

Design repair on the global routes buffered every long net and every net over a partition for
edges sharper than any limit asks, though only three nets broke a slew limit. It is left out of
the routing stage now; slew and load were repaired at placement, and sign-off's electrical check
holds them.

Routed result
-------------

These are the figures of the layout of commit 301ca1a, with the chains of :doc:`scan_insertion`
(each chain an eighth of the ``apb_clk`` registers and of the ``core_clk`` ones, branch by
branch), a port buffer and repeaters on each scan input that leads to a partition, the clock
slew at register pins held to 60 ps in the tree builder, the partitions' clock pins matched
(below), and the partitions of 103.356 x 61.56 um in a die of 498.5 x 164.43 um.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells of the top's own, utilization
     - 37,849, 66.7% (32,315 and 65.9% placed)
   * - hold cells
     - 590 after the trees, 3,881 more on the global routes and in the ECO stage
   * - delay cells of the ECO stage
     - 96 on the 16 lane resets, 8 on 4 shift input paths
   * - core_clk setup / hold
     - +5.1 ps (SS) / +15.4 ps (FF)
   * - apb_clk setup / hold
     - +882.8 ps (SS) / +10.2 ps (FF)
   * - lane clocks setup / hold, worst lane
     - +485.8 ps (SS) / +15.3 ps (FF)
   * - test_clk setup / hold
     - +1,361.4 ps (SS) / +13.2 ps (FF)
   * - global route overflow
     - 0
   * - router violations
     - 0
   * - run time, 8 threads
     - floorplan 3 s, scan 11 s, placement 42 s, trees 71 s, routing 273 s, ECO 255 s, final 11 s

The ECO stage found 51 nets over the top's ECO slew limit of 256 ps, repaired all but three of
them in three rounds, and cost core_clk setup 35 ps on the flow's extraction (+40.2 to +5.1 ps).
It then placed the delay cells of the shift inputs and the lane resets in one routed-edit
session (see :doc:`signoff_whole`). Sign-off read this layout's setup as +27.6 ps at SS and its
hold as +12.1 ps.

An earlier routed run of the top missed hold by 4.3 ps (FF) on the extracted wires. The ECO
stage's repair on the routed database, rounds of repair, rerouting and extraction in which
changes that leave router violations are taken back, brought that to +0.1 ps with 10 hold cells,
and the router's check of the database it wrote found no violation. On the present layout
nothing misses, and the ECO stage passes the database on.

Most hold cells of the top sit on paths between trees in the shift mode, where ``test_clk``
reaches the ``apb_clk`` tree later than the ``core_clk`` one. On an earlier routed run, 2,665 of
6,061 hold cells led into ``u_status_snapshot.apb_snapshot_q``, whose copy gate is clocked about
44 ps (FF) after the core snapshot's capture gate in that mode; one such path ended with 51.7 ps
of slack on extracted wires, so the repair on the global routes pads these generously. Keeping
each clock-gate branch together in the chains, and ending every chain in ``core_clk``, brought
the count to 3,673 on the next run. The present layout, with the slew bound on the tree, has
4,626; the count moves by a thousand or so between runs that differ little.

Clock insertion over both levels
--------------------------------

The top's tree drives each partition's ``core_clk`` pin early, by the partition's own tree. At
SS, with late arrivals:

.. list-table::
   :header-rows: 1

   * - where
     - core_clk
     - lane clocks
   * - top's own registers
     - 426.0 to 464.7 ps (mean 450.1)
     - 
   * - partition pins
     - 269.2 to 282.1 ps
     - 37.4 to 37.7 ps
   * - partition registers, pin plus the partition's own tree
     - 418.4 to 471.0 ps
     - 117 to 185 ps
   * - spread over both levels, against the target
     - 53 ps, 100 ps
     - 62 ps at most in one lane, 80 ps
   * - insertion, against the target
     - 471 ps, 595 ps
     - 185 ps, 350 ps

These figures come from arrival times at each level, not from a flat timing run across both, so
they are estimates. The lane input registers sit about 120 ps from the top port (37 ps to the pin
and 80 to 85 ps inside), as planned. Before the partitions' clock pins were matched, the
partitions' registers sat 30 to 50 ps ahead of the top's own, and the spread over both levels was
76 to 95 ps from run to run.

Sign-off
--------

The ``--only slack,electrical,clocks`` run on an earlier layout of this pass found the top's scan
inputs to the partitions unbuffered::

    fail slew/func/SS: 16 pins over; worst u_member_p0/scan_in[2] 1.015 ns (at most 0.3063)
    fail port_buffers: 25 ports meet logic with no buffer or pad between: scan_in[10], ...

They are held by case analysis in the functional mode, so neither the port buffers nor the
design repair had taken them. The scan stage now buffers every scan input that leads somewhere.
The whole run on the next layout (``signoff run signoff/realigner.toml -j 6 --record``, 48
minutes) passed 18 checks, drc, lvs, routing, electrical, equiv, rtl, bench and macros among
them, and failed these:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - parasitics, power, ir
     - 64 of 38,120 nets unannotated; power and ir stopped
     - the new scan input buffers were named after their ports (``scan_in[10]_port_buffer941``),
       and the brackets inside the name broke the match with the parasitics; renamed since
   * - clocks
     - 61.4 ps of clock slew at 6 register pins at TT (at most 60)
     - leaves of the SRAM word registers; the tree now gets ``-max_sink_slew 60``
   * - slack
     - hold -135.1 ps (SS), 5 and 6 endpoints
     - lockup latch paths in the functional mode, as at the partition
   * - constrained
     - 40 outputs without an output delay in ``func``; ``scan_out[39:8]`` unconstrained in both
       modes
     - the functional constraints of both levels give ``scan_out`` only a false path, so the
       partition's timing view has no arc to ``scan_out`` at all
   * - exceptions
     - 1 of 18 exceptions matches no path
     - the false path to ``scan_out``
   * - crossings
     - the entry ``other/u_member_*.scan_out`` matches no crossing
     - the crossing list has no path through the partitions' scan outputs at all, since the
       partition's timing view has no arc to ``scan_out`` (see constrained)
   * - gatesim
     - 14 of 16 runs fail on the synthesized and the final netlist alike, in
       ``u_member_p0.u_lane_deskew.g_check[0].a_fill_thermometer``
     - not a layout fault: it fails on the synthesized netlist too
   * - mutants
     - nothing fails under the two pending rows
     - the bench now catches them
   * - levels
     - the partition's own run says FAIL
     - see :doc:`member_rx_back_end`

Partition clock pins
--------------------

The project's flat run of both levels (``scripts/check_flat_timing.py``) failed hold at FF on the
layout of the whole sign-off run::

    shift FF test_clk: hold -28.3 ps at 357 endpoints (partition beat_data into even_beat_q)
    -6.2 and -5.0 ps into the lockup latches of lanes 0 and 2, in every partition copy
    func FF core_clk: hold -22.3 ps, signal_fail into u_fill_monitor.signal_fail_q

In shift each partition's registers take ``test_clk`` through its ``test_clk`` pin, which the
``test_clk`` tree reached 20 to 40 ps before the ``core_clk`` tree reaches the ``core_clk`` pin in
the functional mode, and the partition's timing view has no arc from ``test_clk``, so the top's own
repair never saw it. And once routed, the top's long ``core_clk`` tree had slowed by about 50 ps
more than the short ways to the partitions, so the partitions' registers sat ahead of the top's.
Two steps now follow the tree and run again on the global routes: delay cells ahead of each
partition's ``core_clk`` pin until its registers (pin plus the partition's own mean of 169 ps at SS)
meet the mean of the top's registers, and delay cells ahead of each ``test_clk`` pin until it meets
the functional arrival of the ``core_clk`` pin. Together with the partition's 12 ps of hold in hand
the flat run then passes at both corners in both modes:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, SS
     - +37.4 ps (core_clk)
     - +20.4 ps
   * - func, FF
     - +257.2 ps
     - +6.1 ps (apb_clk)
   * - shift, SS
     - +1,416.2 ps
     - +20.4 ps
   * - shift, FF
     - +1,568.9 ps
     - +10.7 ps

The delay cells of the global routes overshoot by the estimate: one ``BUFx4`` took the pins from
230 to 310 ps on the routes' estimate and to 269 to 282 ps on the extracted wires.
