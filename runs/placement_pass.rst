Placement pass
==============

Both levels are placed at the real clocks from the latest synthesis (18,687 cells for the
partition, 17,329 for the top's own logic): timing-driven global placement, design repair,
legalization and a setup repair on the placement, on the floorplans below. Both meet their targets at the slow corner before the clock trees.

.. list-table::
   :header-rows: 1

   * - figure
     - member_rx
     - realigner
   * - die (um)
     - 89.748 x 53.730 (1.67:1)
     - 468.000 x 156.600 (2.99:1)
   * - core (um)
     - 87.588 x 51.570
     - 465.804 x 154.440
   * - cells, cell area
     - 19,236, 2,777 um2
     - 31,392, 4,631 um2
   * - taps, macros
     - 20 um2
     - 199 um2, 41,633 um2 (4 partitions, 8 SRAMs)
   * - utilization
     - 61.9% (target 62%)
     - 64.6%
   * - core_clk WNS / TNS
     - +63.2 / 0 ps
     - +58.4 / 0 ps
   * - lane clocks WNS / TNS
     - +389.0 / 0 ps
     - +640.0 / 0 ps
   * - apb_clk WNS
     - 
     - +1,126.9 ps
   * - worst hold, ideal clocks
     - +5.3 ps core_clk, -21.8 ps lanes
     - +31.2 ps core_clk, -19.1 ps lanes
   * - global route overflow
     - 0
     - 0, 4.5% of the die above full
   * - run time, 4 threads
     - floorplan 3 s, placement 11 s, views 4 s
     - floorplan 4 s, placement 45 s

The targets of this pass were a core_clk WNS of -50 ps or better and lanes of -57 ps or better.
The lane hold misses are the lane inputs against the clock pin, which get their delay cells with
the lane trees. The top's figures rest on the partition's timing view from its placement and on
the SRAM's typical view with its 10% derate, so they are estimates.

Pictures: ``doc/images/member_rx_placement.png`` and ``doc/images/realigner_placement.png``, drawn
from the placed DEF by ``make layout-images``.

Top outline
-----------

The height follows from the stack: 1.08 um of margin, 5.4 um of rows for the lane port buffers,
the partition (53.73 um), a channel of 11.3 um for the selector and output registers, the SRAM
(84 um) and 1.08 um of margin, about 156.6 um. For 3:1 the width is then 468 um. The partitions
with their three channels of 6.156 um take 377.5 um, which leaves 86.4 um on the west for the APB
registers, the DPLL and the clock and reset entry. Each member's SRAMs sit above its partition,
mirrored, with a 19.44 um channel between their pin edges, which keeps 15.1 um of rows after the
halos. The gaps between the pairs keep 5.5 um rows. The output pins sit within 30 um of the
middle of the north edge, on M5 and M7 in turn, and the output registers are held to a region
100 um wide in the middle of the channel below the SRAMs (:doc:`realigner_output_registers`).

The top's grid has rails on M1 and M2, straps on M5 and M6 over its own rows, and a mesh of M7,
M8 and M9 over everything, with M8 at half the pitch (5.4 um) over the SRAM row. The M9 straps are
the top's supply pins, standing for the bumps. The partitions' M6 rows join the M7 straps through
a macro grid, and each SRAM's M4 pins join M5 and M6 straps over the macro. The partition has its
own rails, M5 columns at 2.88 um and M6 rows at 4.32 um, whose M6 rows are its supply pins.

The placer leaves the west region nearly empty (see the picture): the DPLL and fill monitor pull
towards the partitions' pins, and the SRAM channels and the channel below the SRAMs hold most of
the top's logic. Global routing found 4.5% of the die above full, the worst at the pin edge of W0's
east SRAM, at 123% of what detailed routing can fill, though without overflow. The 512 data pins of
each SRAM on one 84 um edge are the crowded spot to watch when the top is routed.

Paths for the RTL
-----------------

Nothing misses now, but these are the paths with the least room, and the setup repair only
sized their buffers. The clock trees, routing and hold cells will eat into them.

.. list-table::
   :header-rows: 1

   * - level
     - path
     - slack
     - what would give room
   * - realigner
     - ``u_dpll.governing_q`` and ``u_dpll.dwell_count_q`` to ``u_dpll.setpoint_q``,
       ``u_fill_monitor.group_fill_q`` to ``u_dpll.fill_difference_q``
     - +58.4 to +74.6 ps
     - 550 to 900 ps of logic each, the deepest in the design: a stage between the governance
       decision and the setpoint move, and between the fill compare and the loop filter.
   * - realigner
     - ``u_status_snapshot.deskew_count_q`` to itself, ``u_fill_monitor.write_position_q`` to
       ``expired_q``, ``u_dpll.position_q`` to ``u_fill_monitor.stale_q``
     - +57.6 to +72.3 ps on the previous netlist
     - The 16-bit saturating counters compare and add in one cycle: split the saturation test
       from the add. The fill monitor's stale and expiry tests compare 21-bit positions.
   * - realigner
     - ``u_protection_select.stage2_group_q`` and ``stage2_low_q`` to ``odu_data``
     - -200 ps before the setup repair
     - One register of each select bit drives all 256 output muxes, whose inputs come from eight
       macros over 350 um. Selecting each member's 128-bit beat (macro by p[1], half by p[0]) in
       its own buffer and registering it there leaves only the 2:1 group select for the centre.
   * - realigner
     - ``u_settings_transfer.settings_q`` to ``u_member_p1/cfg_*``, and ``core_rst_n`` to
       ``u_member_p1/core_rst_n``
     - -165 and -149 ps before the setup repair
     - 300 to 440 um across the die into inputs budgeted at half a period or 800 ps. A register
       of the settings per partition, near its north edge, shortens the first.
   * - realigner
     - ``u_member_p1/oh_mfas``, ``stat_crc_error`` to ``u_status_snapshot``
     - -25 ps before the setup repair
     - The snapshot at the west takes P1's outputs across the die: register each member's
       status next to its partition.
   * - member_rx
     - ``u_oh_extract.header`` to ``u_oh_extract.partial``
     - +63.2 ps
     - The header CRC step: a register between the CRC's partial sums.
   * - member_rx
     - ``cfg_crc_check`` to ``u_frame_sync.mf_count``
     - +11.8 ps in earlier runs of this netlist
     - Seven gates behind a half-period input budget: a register behind each ``cfg_`` input.

What was not done
-----------------

Clock trees, scan, hold repair and routing are the next pass. A first estimate of the partition's
static drop, with the placer's own analysis, default switching activity (1.9 mW) and its M6 pins
as the feed, gave 3.0 mV, 0.47% of 0.63 V, above the partition's 0.3% share. The worst cells sit
in the first and last rows, farthest from an M6 row of VDD, so the M6 rows must come closer to
the south and north edges, and the estimate must be repeated with the workload's power and the
kit's resistances. The top's grid was not analysed yet. The top has no sign-off configuration, so only the partition's placed
layout went through the early sign-off run (taps and constraints passed). The committed top
constraints still stop the flow on the lane pattern of :doc:`constraint_gates`, and these top
runs used a copy with that pattern corrected. The setup repair can restructure logic, so the
placed netlist must be proved against the RTL again once it is the one that goes on.
