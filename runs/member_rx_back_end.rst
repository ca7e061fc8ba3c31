member_rx back end
==================

The partition goes from its floorplan through scan, placement, clock trees, routing, the ECO
check and the final views in one ``make back-end-member_rx``. Figures below are the flow's own,
at the slow corner (SS) for setup and the fast corner (FF) for hold, in both modes, with
estimated wires up to the clock trees and extracted ones after routing.

Outline
-------

Scan and the deskew depth of 16 both came after the outline was set, and together they took the
placed design from 2,777 to 3,566 um2: 5,713 scan flops are 0.073 um2 each larger than the plain
ones, and the deskew lanes added 681 registers. In the old core of 87.6 x 51.6 um the placement
reached 72%, and the placer raised its density on its own::

    [WARNING GPL-0302] Target density 0.6800 is too low for the available free area.

Sized again as in :doc:`member_rx_outline`, 3,566 / (0.62 - 0.004) gives 5,789 um2, which at
1.7:1 is 1,837 sites by 216 rows, a core of 99.198 x 58.320 um and a die of 101.358 x 60.480 um
(1.68:1). Placement then fills 62.0% of it. The clock trees and the hold cells take that to
64.3% on the routed design.

Clock trees
-----------

The plan is in :doc:`clock_tree_plan`. The first three runs decided how the lane input
registers are clocked, since they set the hold cells of the partition.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - first branch, SS / FF
     - lane rest, SS
     - core_clk, SS
     - hold cells
   * - 1
     - first branch on a ``BUFx12f`` at the mux output
     - 98 / 60 ps
     - 164 ps
     - 171 to 215 ps
     - 996
   * - 2
     - first branch straight on the mux output
     - 101 / 60 ps
     - 210 ps
     - 180 to 221 ps
     - 1,164
   * - 3
     - trees from the mux outputs (``-clk_nets``)
     - 97 / 51 ps
     - 165 ps
     - 158 to 200 ps
     - 983
   * - 4
     - root muxes in SLVT
     - 70 / 42 ps
     - 130 ps
     - 140 to 175 ps
     - 815

In run 2 the mux drove 33 pins itself and slowed down the rest of its tree. In runs 1 and 2 the
builder had also buffered the short way from the port to the mux::

    rx_lane_clk_1 (in)                                  2.0
    clkbuf_0_rx_lane_clk_1/Y (BUFx12f_ASAP7_75t_SL)     14.1
    clkbuf_leaf_0_rx_lane_clk_1/Y (BUFx6f_ASAP7_75t_SL) 22.8
    _23723_/Y (OA222x2_ASAP7_75t_SL)                    74.1

and the RVT mux took 42 ps of the first branch's 61 at FF. Runs 3 and 4 fixed both. Sign-off then
asked for a buffer at every clock port, which adds a ``BUFx12f`` ahead of each mux and brings the
first branch to 81 ps at SS and 50 ps at FF.

Most hold cells still sit on the lane inputs, which are timed from 0 ps against their own clock
pin: 665 of the 1,888 cells of an earlier routed run lead to the 128 ``data_in`` registers, about
five each, and 375 to output ports in the shift mode. The specification counted two per input
for a first branch at about 40 ps, which the mux and the port buffer alone exceed at this corner.

Routed result
-------------

These are the figures of the layout of commit 866b396, with the chains as in
:doc:`scan_insertion` (each chain half a lane and an eighth of the core), a buffer on every clock
port, and 12 ps of hold in hand, since a flat run of both levels read hold inside the partition
5 to 6 ps worse than the partition's own run (-6.2 and -5.0 ps into the lockup latches of lanes 0
and 2 at 5 ps). The core is 1,874 sites by 220 rows, sized for 62% on the final layout. The
earlier core of 1,837 by 216 rows was 62.1% placed and 64.5% routed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells, utilization
     - 23,249, 62.3% (21,631 and 59.8% placed)
   * - hold cells
     - 1,090 after the trees, 369 more on the global routes
   * - core_clk setup / hold
     - +226.3 ps (SS) / +19.7 ps (FF)
   * - lane clocks setup / hold, worst lane
     - +371.1 ps (SS) / +15.3 ps (FF)
   * - test_clk setup / hold
     - +4,453.6 ps (SS) / +13.4 ps (FF)
   * - core_clk insertion and spread from the partition pin
     - 143 to 181 ps, 39 ps (SS)
   * - lane clock insertion and spread from the partition pin, worst lane
     - 80 to 142 ps, 62 ps (SS)
   * - global route overflow
     - 0
   * - router violations
     - 0
   * - run time, 8 threads
     - scan 5 s, placement 8 s, trees 64 s, routing 26 s, ECO 11 s, final 10 s

The ECO stage found nothing that misses on the extracted wires and passed the database on. The
timing views are written from the final layout, one session a corner; the core clock tree inside
the view is 147 to 169 ps at SS for a sharp edge at the pin.

Sign-off
--------

The first ``--only slack,electrical,clocks`` run, on the routed layout before the clock port
buffers, passed ``clocks`` (22 items) and failed two groups::

    fail port_buffers: 6 ports meet logic with no buffer or pad between: core_clk,
      rx_lane_clk_0, rx_lane_clk_1, rx_lane_clk_2, rx_lane_clk_3 and 1 more
    fail setup/func/SS: -0.096087 ns, scan_lockup_2_3/Q to
      g_lane[3].u_lane_fifo.g_gray_sync[3].u_write_gray_sync.stage1$_DFF_P_/SI

The clock ports now get their buffer in the scan stage. The whole run on the present layout
(``signoff run signoff/member_rx.toml -j 8 --record``, 15.5 minutes) passed 23 checks, among them
electrical, clocks, crossings, equiv (with ``scan_en`` at 0), rtl, routing, drc, lvs, ir and
power, and failed four:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack
     - setup -225.8 ps (SS), hold -20.9 ps (FF), 8 and 5 endpoints
     - every failing path runs from a lockup latch into the next tree's flop; the functional
       constraints time it between unrelated lane and core edges and need the lockup bound
       of :doc:`scan_insertion`
   * - constrained
     - 8 outputs without ``set_output_delay`` in ``func``
     - ``scan_out`` has only a false path in the functional constraints
   * - exceptions
     - 1 of 18 exceptions matches no path
     - that false path, on outputs without a delay
   * - mutants
     - nothing fails under the pending row
     - the bench now catches the mutants that the row lists

A trial of the functional constraints with both changes (an output delay of 0 to 550 ps on
``scan_out`` against the mean ``core_clk`` arrival, as on the other core-side outputs, and the
lockup bound) passed slack (30 of 30), constrained and exceptions on an earlier layout of this
pass, once ``scan_out*`` joins the core-side outputs under ``[[timing.port]]``.
