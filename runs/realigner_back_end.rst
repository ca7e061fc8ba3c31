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

These are the figures of the present layout, with the chains of :doc:`scan_insertion` (each
chain an eighth of the ``apb_clk`` registers and of the ``core_clk`` ones, branch by branch) and a
buffer on each scan input that leads to a partition.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells of the top's own, utilization
     - 34,129, 66.4% (33,422 and 66.1% placed)
   * - hold cells
     - 2,006 after the trees, 1,667 on the global routes
   * - core_clk setup / hold
     - +53.6 ps (SS) / +8.6 ps (FF)
   * - apb_clk setup / hold
     - +897.7 ps (SS) / +5.1 ps (FF)
   * - lane clocks setup / hold, worst lane
     - +482.5 ps (SS) / +19.2 ps (FF)
   * - test_clk setup / hold
     - +1,381.0 ps (SS) / +8.6 ps (FF)
   * - global route overflow
     - 0
   * - router violations
     - 0
   * - run time, 8 threads
     - floorplan 2 s, scan 12 s, placement 32 s, trees 44 s, routing 166 s, ECO 17 s, final 18 s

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
the count to 3,673.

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
     - 405.3 to 457.8 ps (mean 424.9)
     - 
   * - partition pins
     - 214.6 to 226.9 ps
     - 37.4 to 37.7 ps
   * - partition registers, pin plus the partition's own tree
     - 363.5 to 415.1 ps
     - 117 to 185 ps
   * - spread over both levels, against the target
     - 94 ps, 100 ps
     - 62 ps at most in one lane, 80 ps
   * - insertion, against the target
     - 458 ps, 595 ps
     - 185 ps, 350 ps

These figures come from arrival times at each level, not from a flat timing run across both, so
they are estimates. The lane input registers sit about 120 ps from the top port (37 ps to the pin
and 80 to 85 ps inside), as planned. The ``core_clk`` spread leaves 6 ps to the target: the
partitions' registers sit about 40 ps ahead of the top's own, which has not been traced yet.
