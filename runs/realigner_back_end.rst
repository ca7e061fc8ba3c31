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

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells of the top's own, utilization
     - 40,266, 67.1% (34,239 and 66.2% placed)
   * - hold cells
     - 810 after the trees, 4,256 more on the global routes
   * - core_clk setup / hold
     - +22.0 ps (SS) / +12.5 ps (FF)
   * - apb_clk setup / hold
     - +908.5 ps (SS) / +13.4 ps (FF)
   * - lane clocks setup / hold, worst lane
     - +483.7 ps (SS) / +17.6 ps (FF)
   * - test_clk setup / hold
     - +1,390.9 ps (SS) / +13.0 ps (FF)
   * - core_clk at the top's registers
     - 202 to 489 ps (SS), 129 to 334 ps (FF)
   * - lane clocks to the partition pin
     - about 36 ps (SS)
   * - global route overflow
     - 0
   * - router violations
     - 0
   * - run time, 8 threads
     - floorplan 4 s, scan 19 s, placement 85 s, trees 64 s, routing 287 s, ECO 34 s, final 22 s

The ``core_clk`` figures count the partitions' clock pins too, which the tree drives about
150 ps early, since each partition's own tree adds that much behind its pin. Over the top's own
registers the clock arrives between 400 and 489 ps (SS). The hold cells of the global route sit
mostly on shift paths between clock-gate branches and on the status snapshot between the core
and APB trees in the shift mode (of 5,089 in the routed top: 496 into ``apb_snapshot_q``, 380 into
``core_snapshot_q``, the rest mainly on scan inputs of the deskew buffers). The chains now keep
each clock-gate branch together, to be seen in the next run.
