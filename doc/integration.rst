Integration notes
=================

``realigner`` is a hard block for one ODUC2 protection group, and the chip carries four of them.
Inside it sit four ``member_rx`` partitions (``u_member_w0``, ``u_member_w1``, ``u_member_p0``,
``u_member_p1``), eight ``fakeram7_256x256`` macros and the top's own logic. The chip places only
``realigner``, but the partition's views come along, since the top's netlist and GDS hold
``member_rx`` as a block of its own. What is seen at the ports and registers is bound by the
Interface page, and the sizes and budgets are derived in the Specification.

Figures that depend on the final layout (pin positions, clock insertion, chain lengths, IR drop,
power) are taken from the layouts of release 1.2. A few have not been read again on them, and
these give the layout they come from (release 1.0, in which the partition's layout is that of
commit e79f91d). They will move a little with every new build of the views.

Release 1.4
-----------

Release 1.4 mends five defects of release 1.3's function and builds both layouts again from RTL
with release 1.3's flow (run record "Release 1.4: five defects of release 1.3's function"). The
ports, their sides, order and positions, the outlines, the register map and the reset values are
those of release 1.3. What changes at the ports and registers:

- A lane reset asserted just before the end of the lane's marker no longer costs the relock a
  frame. The lane relocks at the second marker after the release, as for any other reset.
- ``W_LOCKED`` and ``P_LOCKED`` in ``STATUS``, and group eligibility, rise five cycles after the
  later member's first beat under its lock, where they rose one cycle after ``beat_locked``. A
  member that relocks while no group is selected no longer reloads ``p_r`` when its group lies
  inside the band.
- A raise of ``SETPOINT`` stops, and ``EXCESS_DELAY`` is set, once the other group would settle at
  ``GUARD.HIGH - 16``, judged from the setpoint, so the other group stays inside its band. For the
  same differential delay the raise stops earlier than in release 1.3, by up to the 12 beats that
  a fill lags a slewing setpoint, and a downward move ends the same way.
- After the governing group loses lock, the new governing group's ``SETPOINT`` keeps the error of
  the last cycle in which both old members were delivering beats, so a member that stops
  delivering no longer moves the other group's fill.

What chip integration takes again for release 1.4, from ``build/handoff``:

.. list-table::
   :header-rows: 1

   * - view
     - release 1.4 against release 1.3
   * - ``member_rx`` GDS, netlists, SPEF, Liberty
     - new, for all four copies, from the new layout. The outline and every pin are unchanged.
   * - ``member_rx`` LEF abstract
     - new file with the same outline and the same pins at the same places
   * - ``realigner`` GDS, DEF, netlists, Liberty, SPEF and SDC
     - new, from the new layout. The top holds 374 spare cells in 34 clusters (363 in release 1.3)
   * - ``realigner`` LEF abstract
     - new file with the same outline and the same pins at the same places
   * - scan chains
     - stitched again on the new placement, so test patterns must be made again

The floorplan stages of release 1.3 and release 1.4 give the same pins and outlines at both levels,
compared on their DEF. The chip's timing, DRC and LVS runs must be repeated with the new views.

Release 1.3
-----------

Release 1.3 keeps release 1.2's RTL and function, and rebuilds the layouts of both levels with
spare cells (Specification, Spare cells) and with fewer repair buffers and hold cells at the top.
Nothing changes at the ports or registers. Release 1.3 is signed off (README, Releases), and its top's own logic
takes 6.030 mW.

The spare cells count in the partition's utilization, so its core was derived again at 62% with
four rows more: the partition is 99.36 x 59.94 um in place of 99.36 x 58.86 um. Its width is
unchanged, and so are the edges, layers, order and positions along the edge of every pin. The north
edge and its pins are 1.08 um higher. The top keeps its outline, its pins and their positions, and
its partitions and SRAMs stay where they were. The channel below the SRAMs is 1.08 um lower.

What chip integration takes again for release 1.3, from ``build/handoff``:

.. list-table::
   :header-rows: 1

   * - view
     - release 1.3 against release 1.2
   * - ``member_rx`` GDS, netlists, SPEF
     - new, for all four copies. The netlists hold the 352 spare cells and their 32 tie cells.
   * - ``member_rx`` LEF abstract
     - new. The outline is 1.08 um taller and the north pins are 1.08 um higher. The south pins
       and the supply pins keep their positions along the edge.
   * - ``member_rx`` Liberty (SS, TT, FF, both modes)
     - new files from the new layout. The spare flops are not timed (their clocks are tied), so
       the views have no arc from or to them.
   * - ``realigner`` GDS, DEF, netlists
     - new. The netlists hold the top's 363 spare cells and their 33 tie cells. The prefetch
       registers stand beside their SRAMs, and 2,244 cells have RVT in place of LVT or SLVT.
   * - ``realigner`` LEF abstract
     - new file with the same outline and the same pins at the same places.
   * - ``realigner`` Liberty, SPEF and SDC
     - new, written from the new layout with the new partition's views.
   * - scan chains
     - stitched again on the new placement, so test patterns must be made again. The spare flops
       are in no chain, and the chains keep their lengths.

A later fix in metal alone takes its cells from the nearest cluster (``spare_N_*``) and cuts their
inputs off the cluster's tie cell (``spare_tie_N``). The chip's timing, DRC and LVS runs must be
repeated with the new views. The rest of this page has not been read again on release 1.3's
layouts. Its outlines, pin positions along the edges and block positions hold for release 1.3 but
for the partition's height, and its clock, chain and IR figures are release 1.2's.

Release 1.2
-----------

Release 1.2 is release 1.1's function built again from RTL, with the clock gates that the
Specification (Clock gating) lists inside both levels. What is seen at the ports and registers is
that of release 1.1, except that ``beat_data`` is undefined while ``beat_valid`` is low and
``odu_data`` is undefined while ``odu_valid`` is low, as the Interface page now says
(``member_rx`` ports and ``realigner`` ports). Logic that reads either bus must therefore qualify
it with its valid.

The gates took the hold multiplexers out of about 3,700 registers, so the partition's outline was
derived again at 62% utilization. It is now 99.36 x 58.86 um in place of 103.356 x 61.56 um, with
its pins on the same edges and in the same order. The top keeps its outline and its pin names,
layers and edges. Its partitions and SRAMs moved, since the partitions are 16 um narrower in all
and the west strip took that width (79.4 um in place of 63.4 um). The lane pins of the top follow
the lane pins of the partitions, so they moved too, by up to 16 um. The north and west pins
and the supply pins are where they were. Power is lower at both levels. The README gives the
figures, which are estimates.

Release 1.1 was made as an ECO on release 1.0's routed partition and is described in its own run
record ("Release 1.1: functional ECO of the settling rule"). Its settling rule stays in release 1.2.

What chip integration takes again for release 1.2, from ``build/handoff``:

.. list-table::
   :header-rows: 1

   * - view
     - release 1.2 against release 1.1
   * - ``member_rx`` GDS, netlists, SPEF
     - new, for all four copies
   * - ``member_rx`` LEF abstract
     - new. The outline is 99.36 x 58.86 um, and the pins keep their edges, layers and order at
       new positions (Pin map). Each supply pin has 13 straps in place of 14.
   * - ``member_rx`` Liberty (SS, TT, FF, both modes)
     - new files. The registers sit about 207 ps inside the ``core_clk`` pin at SS in place of
       about 177 ps, and about 239 ps inside the ``test_clk`` pin in ``shift`` in place of about
       180 ps, so the arcs at the pins move.
   * - ``realigner`` GDS, DEF, netlists
     - new
   * - ``realigner`` LEF abstract
     - new file with the same outline and the same pins on the same edges and layers. The 560
       lane pins moved with the partitions (Pin map), and every other pin and the supply straps
       are where they were.
   * - ``realigner`` Liberty, SPEF and SDC
     - new, written from the new layout with the new partition's views. The manifest names the
       reference registers of the new SDC files.
   * - scan chains
     - stitched again on the new placement, so test patterns must be made again. Chains 0 and 1
       of each partition have 715 flops and chains 2 to 7 have 714 (chains 0 and 7 had 715 in
       release 1.1), so bits 8, 9, 16, 17, 24, 25, 32 and 33 at the top carry 715. The top's own
       chains keep 842 flops each.
   * - ``MEMBER_ERRORS`` [31:16]
     - unchanged from release 1.1. A marker set split by a ``core_rst_n`` or lane reset release
       counts no step.

The chip's timing, DRC and LVS runs must be repeated with the new views, and the chip's lane
routes must reach the moved lane pins. The rest of this page gives release 1.2's figures unless a
figure is marked with an earlier layout.

Hand-off views
--------------

``make handoff`` builds every view of both levels from a clean checkout and collects them under
``build/handoff/``, in a folder per level (``member_rx/`` and ``realigner/``) and ``reports/``
for the clock tree and Gray pointer bus reports. ``MANIFEST.tsv`` lists every file with its level,
kind, mode, corner, size, MD5 sum, the commit it was built from and a short note, such as the
reference registers of a constraints file.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - view
     - how it is made
     - contents
   * - GDS
     - merged by KLayout from the final DEF and the standard cells' own layouts, and for the top
       the partition's GDS, written without time stamps so that the same layout always gives the
       same file
     - ``member_rx``: the partition with its cells. ``realigner``: the top with the four
       partitions and its cells. The SRAMs stay as their LEF outlines, because the platform has
       no layout for them.
   * - LEF abstract
     - written by the router from the final layout, every occupied layer closed over the whole
       outline
     - pins, supply pins and obstructions as in the table under Outline and layers
   * - netlist
     - Verilog written from the final layout, with and without supply pins
     - scan stitched. The top instantiates ``member_rx`` and ``fakeram7_256x256`` as cells.
   * - Liberty
     - one library per corner: SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C),
       named ``<level>_slow.lib``, ``_typical.lib`` and ``_fast.lib``. A model is written for
       each mode in its own session, with that corner's libraries alone and the final
       parasitics, and the two models of a corner are then joined into one library that
       carries the arcs of both modes. The models of each mode alone come along
       (``<level>_func_slow.lib``, ``<level>_shift_slow.lib`` and so on).
     - setup and hold at the inputs, clock-to-output at the outputs, pulse width and period of
       the clocks, and the clock tree path of every clock pin
   * - SPEF
     - one file per extraction corner (slow, typical, fast)
     - the platform has one set of extraction rules, so the three files hold the same values
   * - SDC
     - one file per mode and corner (``func_slow``, ``func_fast``, ``shift_slow``,
       ``shift_fast``), written by the router from the final layout
     - stands alone. Every budget that counts from the mean clock arrival names, as its
       reference pin, the register whose arrival is nearest that mean at that corner, and the
       manifest names these registers.
   * - manifest
     - ``MANIFEST.tsv``, written by ``make handoff``
     - one row per file of both levels and the two reports

A corner's model is written with only that corner's libraries loaded, because with several
loaded the model takes the slow clock-to-output at every corner. The models are written from the
constraints without the input driver, since a driver on a clock port would count into every arc.
They leave out path exceptions that use ``-through`` or ``-to``, so they can be somewhat tighter
than the block's own constraints.

The top's models and timing figures are estimates wherever a path passes through an SRAM. Its
timing view is typical only (0.7 V, 25 C), and we time it at every corner with a 10% derate in
place of the 5% of the cells.

The Gray pointer bus report and the clock tree report of each mode come from ``make
check-gray-buses`` and ``make check-clock-trees``, and ``make handoff`` copies them only when they
are newer than both final layouts.

``make check-views`` times the top with the partition models against the same top read flat, in
both modes at SS and FF, and fails where the worst slack of a path class differs by more than
10 ps and the difference is not explained. On the layouts of release 1.0 the differences are at
most 4.7 ps, apart from one explained class. The resets into the partitions are bounded by a
``set_max_delay`` that ignores clock latency, and the model's setup arc at ``core_rst_n`` takes off
the partition's own ``core_clk`` insertion, so on release 1.0's layouts the model showed about
140 ps (SS) and 90 ps (FF) more slack on these paths than flat timing did. The flat timing check
holds that bound.

Outline and layers
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * -
     - ``member_rx``
     - ``realigner``
   * - die
     - 99.36 x 58.86 um
     - 498.5 x 164.43 um
   * - core
     - 97.2 x 56.7 um (1,800 sites by 210 rows), 1.08 um inside the die
     - 496.314 x 162.27 um, 1.08 um inside the die
   * - metal used
     - M1 to M6, signals on M2 to M6
     - M1 to M9, signals on M2 to M7 and only M7 over the partitions, M8 and M9 power only
   * - signal pins
     - M5 on the south and north edges
     - M5 on the south edge, M5 and M7 on the north edge, M4 on the west edge
   * - supply pins
     - ``VDD``, ``VSS`` on M6
     - ``VDD``, ``VSS`` on M9
   * - LEF obstructions
     - M1 to M6 over the whole outline
     - M1 to M9 over the whole outline
   * - pin-free corners
     - 2.0 um from each corner
     - 3.0 um from each corner

The partition leaves M7 and above to its parent, and the top crosses it on M7 only. Over the
top the chip routes nothing. It reaches the block through the edge pins and feeds the supply at
the M9 straps from above.

Inside the top, each partition's footprint carries routing blockages on M1 to M6 (24 rectangles
in the DEF). The SRAM's own LEF obstructs M1 to M4, so the top crosses the macros on M5 to M7,
which is where the output bus rises to the north edge. Placement rows keep 2.16 um clear of every
macro on its east and west sides and 1.08 um on its north and south sides. The 6.048 um channels
between the partitions are therefore left without rows and carry only wires. The partition has no
macro and no blockage.

.. list-table:: Blocks inside ``realigner``, lower left corner in um (top layout of release 1.2)
   :header-rows: 1

   * - member
     - partition, R0
     - west SRAM (``g_macro[0]``), MY
     - east SRAM (``g_macro[1]``), R0
   * - W0
     - ``u_member_w0`` at 80.784, 6.480
     - 87.456, 79.344
     - 140.208, 79.344
   * - W1
     - ``u_member_w1`` at 186.192, 6.480
     - 192.864, 79.344
     - 245.616, 79.344
   * - P0
     - ``u_member_p0`` at 291.600, 6.480
     - 298.272, 79.344
     - 351.024, 79.344
   * - P1
     - ``u_member_p1`` at 397.008, 6.480
     - 403.680, 79.344
     - 456.432, 79.344

The SRAM instances are ``u_buffer_<member>.g_macro[<n>].u_sram.u_macro``, 33.25 x 84 um each. The
two of a member face each other across a 19.5 um channel, and the channel between the partitions
and the SRAM row is 14.0 um high (11.3 um up to release 1.1). The output registers are placed in
a 200 um region at the middle of that channel. The west strip, which holds the APB registers and
the clock and reset entry, is 79.4 um wide. The chip's own memory goes in place of the SRAMs in
the GDS.

Pin map
-------

Positions are the pin centres along the edge, from the final DEFs (layouts of release 1.2). Bus
bits run in ascending order from west to east, or from south to north. The LEF
is the reference for the pin shapes.

.. list-table:: ``member_rx`` south edge, M5, 140 pins at about 0.65 um
   :header-rows: 1
   :widths: 25 75

   * - x (um)
     - pins, west to east
   * - 2.844 to 25.020
     - ``rx_lane_data_0[31:16]``, ``rx_lane_valid_0``, ``rx_lane_clk_0``, ``rx_lane_rst_n_0``,
       ``rx_lane_data_0[15:0]``
   * - 26.652 to 48.876
     - lane 1 in the same order
   * - 50.508 to 72.684
     - lane 2 in the same order
   * - 74.364 to 96.540
     - lane 3 in the same order

Each lane has a quarter of the edge, with its clock and reset in the middle of its data so that
the lane's tree starts central.

.. list-table:: ``member_rx`` north edge, M5, 254 pins at about 0.38 um
   :header-rows: 1
   :widths: 25 75

   * - x (um)
     - pins, west to east
   * - 2.172 to 7.836
     - ``scan_in[0:7]``, ``scan_out[0:7]``
   * - 8.172 to 8.940
     - ``test_clk``, ``scan_mode``, ``scan_en``
   * - 9.324 to 10.428
     - ``cfg_crc_check``, ``cfg_frame_loss[0:2]``
   * - 10.812 to 16.812
     - ``stat_crc_error``, ``stat_deskew_aligned``, ``stat_deskew_error``, ``stat_frame_locked``,
       ``stat_lane_locked[0:3]``, ``stat_lane_map[0:7]``, ``stat_mf_locked``
   * - 17.196 to 17.580
     - ``core_rst_n``, ``core_clk``
   * - 17.964 to 26.220
     - ``beat_valid``, ``beat_locked``, ``beat_pos[0:20]``
   * - 26.604 to 74.268
     - ``beat_data[0:127]``
   * - 74.652 to 97.164
     - ``oh_avail[0:7]``, ``oh_gid[0:19]``, ``oh_iid[0:7]``, ``oh_map[0:7]``, ``oh_mfas[0:7]``,
       ``oh_stat[0:7]``, ``oh_update``

The partition has no pins on its east and west edges. ``VDD`` and ``VSS`` are 13 horizontal M6
straps each, 0.288 um wide at a pitch of 4.32 um, across the whole width.

.. list-table:: ``realigner`` south edge, M5, 560 pins at about 0.65 um
   :header-rows: 1
   :widths: 25 75

   * - x (um)
     - pins, west to east
   * - 83.628 to 177.324
     - lanes 0 to 3, under ``u_member_w0``
   * - 189.036 to 282.732
     - lanes 4 to 7, under ``u_member_w1``
   * - 294.444 to 388.140
     - lanes 8 to 11, under ``u_member_p0``
   * - 399.852 to 493.548
     - lanes 12 to 15, under ``u_member_p1``

Every lane pin of the top sits at the x of the partition pin that it feeds, so each lane keeps the
partition's order (``rx_lane_data_N[31:16]``, ``rx_lane_valid_N``, ``rx_lane_clk_N``,
``rx_lane_rst_n_N``, ``rx_lane_data_N[15:0]``). Top lane N is lane N % 4 of member N / 4. The
5.4 um of rows below the partitions hold the lane port buffers. Up to release 1.1 the lane pins
ran from 67.644 to 494.508 um at about 0.68 um, in four groups that followed the wider
partitions.

.. list-table:: ``realigner`` north edge, M5 and M7, 258 pins at about 0.23 um
   :header-rows: 1
   :widths: 25 75

   * - x (um)
     - pins, west to east
   * - 219.372 to 279.120
     - ``odu_data[0:255]``, ``odu_valid``, ``odu_mf_start``

The output pins span 60 um at the middle of the edge. Layers alternate pin by pin, M5 first, so
even bits of ``odu_data`` and ``odu_valid`` are on M5 and odd bits and ``odu_mf_start`` on M7.

.. list-table:: ``realigner`` west edge, M4, 172 pins at about 0.92 um
   :header-rows: 1
   :widths: 25 75

   * - y (um)
     - pins, south to north
   * - 3.468 to 6.204
     - ``signal_fail[0:3]``
   * - 7.164 to 9.900
     - ``core_rst_n``, ``core_clk``, ``apb_clk``, ``apb_presetn``
   * - 10.812 to 84.540
     - ``apb_paddr[0:11]``, ``apb_penable``, ``apb_prdata[0:31]``, ``apb_pready``, ``apb_psel``,
       ``apb_pslverr``, ``apb_pwdata[0:31]``, ``apb_pwrite``
   * - 85.452 to 87.276
     - ``test_clk``, ``scan_mode``, ``scan_en``
   * - 88.188 to 124.140
     - ``scan_in[0:39]``
   * - 125.052 to 160.956
     - ``scan_out[0:39]``

The top has no pins on its east edge. ``VDD`` and ``VSS`` are 46 vertical M9 straps each, 1.6 um
wide at a pitch of 10.8 um, the two rails alternating, over the core height (y 1.071 to
163.359 um).

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - levels
     - period
     - setup / hold uncertainty
     - mode
   * - ``core_clk``
     - both
     - 1.000 ns, from the line-card PLL
     - 30 / 10 ps
     - ``func``
   * - ``rx_lane_clk_N``
     - both, 0 to 3 in the partition, 0 to 15 at the top
     - 1.144 ns, 873.5 MHz +100 ppm from the lane's CDR
     - 35 / 10 ps
     - ``func``
   * - ``apb_clk``
     - top
     - 10 ns
     - 300 / 10 ps
     - ``func``
   * - ``test_clk``
     - both
     - 10 ns, from the chip's test controller
     - 300 / 10 ps
     - ``shift``

In ``func`` every clock is an asynchronous group of its own, each lane included. Setup is timed at
SS and hold at SS and FF, with 5% OCV (0.95 early, 1.05 late) on cells and wires. Every input is
driven by ``BUFx4_ASAP7_75t_R`` and every output sees 5 fF. The four lanes of a member must come
from one transmitter, and their skew at the pins must stay within the deskew tolerance, which is
16 lane words (18.32 ns) at the built ``DESKEW_DEPTH`` of 16.

.. list-table:: ``realigner`` port budgets
   :header-rows: 1
   :widths: 30 10 35 25

   * - ports
     - mode
     - budget
     - counted from
   * - ``rx_lane_data_N``, ``rx_lane_valid_N``
     - ``func``
     - input 0 to 400 ps on ``rx_lane_clk_N``
     - the lane clock at its port
   * - ``signal_fail``
     - ``func``
     - input 0 to 450 ps on ``core_clk``
     - mean clock arrival
   * - ``odu_data``, ``odu_valid``, ``odu_mf_start``
     - ``func``
     - output 0 to 500 ps on ``core_clk``
     - mean clock arrival
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - ``func``
     - input 0 to 4.0 ns on ``apb_clk``
     - mean clock arrival
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``func``
     - output 0 to 4.5 ns on ``apb_clk``
     - mean clock arrival
   * - ``scan_out``
     - ``func``
     - output 0 to 100 ps on ``core_clk``, since nothing outside samples it in this mode
     - mean clock arrival
   * - every port but the clocks and ``scan_mode``
     - ``shift``
     - input and output 0 to 4.0 ns on ``test_clk``
     - mean clock arrival

The partition's budgets are derived from the top's, so that the two levels add up to the top's
figures and to one ``core_clk`` cycle between them. The top alone drives these pins.

.. list-table:: ``member_rx`` port budgets, derived
   :header-rows: 1
   :widths: 30 10 30 30

   * - ports
     - mode
     - budget
     - counted from
   * - ``rx_lane_data_N``, ``rx_lane_valid_N``
     - ``func``
     - input 0 to 450 ps on ``rx_lane_clk_N``, the top's 400 ps and 50 ps for its port buffer and
       wire
     - the lane clock at its pin
   * - ``cfg_frame_loss``, ``cfg_crc_check``
     - ``func``
     - input 0 to 500 ps on ``core_clk``
     - mean clock arrival
   * - ``beat_``, ``stat_``, ``oh_`` outputs and ``scan_out``
     - ``func``
     - output 0 to 550 ps on ``core_clk``, which leaves the top 450 ps from the partition pin
       to its register
     - mean clock arrival
   * - every port but the clocks and ``scan_mode``
     - ``shift``
     - input and output 0 to 4.0 ns on ``test_clk``
     - mean clock arrival

A budget against the mean clock arrival counts from the clock edge as the level's own registers
see it on average (midway between early and late, SRAMs left out), not from the clock port. The
chip must therefore time its side as if its far register took the clock at that arrival. For
example, the chip has 500 ps from the ``odu_`` pins to its capturing register, counted from a
``core_clk`` edge that reaches that register 378 ps after it reaches the block's ``core_clk``
port on the layouts of release 1.0.

.. list-table:: Mean clock arrival behind the budgets, SS
   :header-rows: 1

   * - level
     - clock, mode
     - mean arrival after the port
     - layout
   * - ``realigner``
     - ``core_clk``, ``func``
     - 378 ps
     - release 1.0
   * - ``realigner``
     - ``apb_clk``, ``func``
     - 335 ps
     - release 1.0
   * - ``realigner``
     - ``test_clk``, ``shift``
     - 473 ps
     - release 1.0
   * - ``member_rx``
     - ``core_clk``, ``func``
     - 160 ps
     - commit e79f91d
   * - ``member_rx``
     - ``test_clk``, ``shift``
     - 161 ps
     - commit e79f91d

The figures of release 1.2 have not been read into this table. Each hand-off SDC names, as the
reference pin of these budgets, the register whose arrival is nearest the mean on the layouts of
release 1.2, so the chip's timing takes the arrival from the layout itself.

Resets and ``scan_mode`` carry no port budget. The resets are asynchronous at the port. Inside
each level the path from a reset port to its synchronizers, and at the top to the partition pins,
is bounded at 800 ps without clock latency.

Clock insertion at the partition pins
-------------------------------------

The top's ``core_clk`` tree delays each partition's ``core_clk`` pin so that the partition's
registers arrive close to the mean of the top's own registers. The top's flow counts them 199 ps
inside the pin at SS in release 1.2 (169 ps in release 1.0), since the partition's tree now also
reaches the registers behind its clock gates. The lane clocks pass through a port buffer alone.

In ``shift`` every tree carries ``test_clk``, and its trees are placed against the top's
``core_clk`` tree to spare hold cells on the paths that cross between them. The top's ``apb_clk``
tree runs 60 ps ahead of it, so the status copy from ``core_clk`` into ``apb_clk`` registers needs
no hold cell, and the partitions' registers run 20 ps behind it, so the beat, status and overhead
outputs that the top copies need none either (Specification, ``test_clk`` in the ``shift`` mode).
Delay cells ahead of the root muxes and the partitions' ``test_clk`` pins set these offsets. The
top's flow counts the partition's registers 237 ps inside its ``test_clk`` pin at SS in release
1.2 (178 ps in release 1.0). The partition's ``core_clk`` pin carries no clock in ``shift``.

The arrivals at the partition pins below were read on the top layout of release 1.0 and have not
been read again. On release 1.2 the top aims each ``core_clk`` pin 30 ps and each ``test_clk`` pin
59 ps further ahead of its own registers, so these are not release 1.2's figures.

.. list-table:: Arrival at the partition pins, late / early with 5% OCV, ps (top layout of release 1.0)
   :header-rows: 1

   * - pin
     - corner
     - ``u_member_w0``
     - ``u_member_w1``
     - ``u_member_p0``
     - ``u_member_p1``
   * - ``core_clk``
     - SS
     - 220 / 194
     - 213 / 188
     - 203 / 178
     - 225 / 197
   * - ``core_clk``
     - FF
     - 138 / 122
     - 138 / 122
     - 137 / 121
     - 158 / 139
   * - ``rx_lane_clk_0`` to ``3``
     - SS
     - 37 to 38 / 32
     - 37 to 38 / 32
     - 37 to 38 / 32
     - 37 to 38 / 32
   * - ``rx_lane_clk_0`` to ``3``
     - FF
     - 23 to 24 / 20 to 21
     - 23 to 24 / 20 to 21
     - 23 to 24 / 20 to 21
     - 23 to 24 / 20 to 21
   * - ``test_clk`` (``shift``)
     - SS
     - 357 / 315
     - 335 / 296
     - 343 / 303
     - 360 / 318
   * - ``test_clk`` (``shift``)
     - FF
     - 220 / 195
     - 212 / 188
     - 216 / 191
     - 223 / 198

These were read from the top's final netlist and parasitics with the partition's SS and FF
models, which carry the arcs of both modes, with an ideal edge at the top's clock port and its
input driver.

Inside the partition, ``core_clk`` reaches its registers 201 to 211 ps after the pin and each lane
clock 115 to 181 ps after it, and in ``shift`` ``test_clk`` reaches them 177 to 241 ps after its
pin, at SS on the layout of release 1.2 (latest arrival with OCV). Up to release 1.1 the first two
were 172 to 178 ps and 99 to 145 ps. The partition's Liberty carries these figures as the clock
tree path of each clock pin.

Over both levels ``core_clk`` reaches every register 373 to 436 ps after the top port (62.6 ps
skew), the partitions' registers 373 to 398 ps and the top's own 392 to 436 ps, and the lane
clocks 127 to 173 ps after theirs (41.5 ps skew), at SS on the layouts of release 1.0. In
``shift`` at SS, ``test_clk`` reaches the top's ``apb_clk`` registers 429 to 451 ps after the
port, its ``core_clk`` registers 501 to 544 ps after it and the partitions' registers 458 to
543 ps after it (latest arrival with OCV, release 1.0). The hand-off's clock tree report gives
these figures for release 1.2.

Resets
------

Every reset is active low, asserted asynchronously and released through a two-stage synchronizer
in each domain that it acts in. A reset must be held for at least four cycles of its own clock
with that clock running, and the resets can be released in any order. Each side of a lane FIFO
waits for the other side's acknowledge, and the core reloads the settings from the APB registers
when it leaves its own reset, so registers programmed before ``core_rst_n`` is released take
effect. A lane whose CDR has lost its clock should be held in reset until the clock runs again.
Until then its member drops ``beat_locked`` after 32 core cycles without a beat.

No port takes a transfer while the logic behind it is in reset. Lane words that arrive while
their lane or the core is in reset are dropped, ``odu_valid`` stays low while the core is in
reset, and an APB write during ``apb_presetn`` completes without effect.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - what it does alone
     - recovery after the release
   * - ``rx_lane_rst_n_N``
     - clears lane N's marker lock and aligner, both sides of its lane FIFO and its deskew lane,
       and the member's deskew alignment, frame lock and multiframe lock. ``beat_locked`` falls
       within three core cycles, and governance moves at once if the member's group governed.
       The other lanes, the other members and the top go on.
     - the marker search takes lane words from the third lane clock edge after the release. The
       lane relocks on two markers, and deskew, frame and multiframe lock follow in about five
       frames (31 us).
   * - ``core_rst_n``
     - clears everything in ``core_clk`` at both levels: deskew, frame and multiframe lock, the
       buffer pointers, the DPLL, the selector, counters and the settings in force. The write
       side of every lane FIFO is held. The lane aligners stay locked, and the APB registers
       keep their values.
     - the settings are reloaded within 1 us. Deskew, frame and multiframe lock follow in about
       three frames (19 us), ``p_r`` is loaded from the first group to lock, and the first
       output word leaves T beats later (586 ns at the default T).
   * - ``apb_presetn``
     - returns the APB registers to their reset values and raises no settings transfer. The
       settings in force in ``core_clk`` are kept.
     - a transfer may start its setup phase at the first ``apb_clk`` edge that samples
       ``apb_presetn`` high. Status registers read 0 for 6 to 8 ``apb_clk`` cycles after the
       release (Interface, Status).

At the top, ``core_rst_n`` also resets the ``core_clk`` domain of all four partitions, and top
lane reset N is lane reset N % 4 of member N / 4. In ``shift`` the synchronizers are bypassed, so
each reset acts on the next ``test_clk`` edge and is timed like any other test input.

Signal fail
-----------

``signal_fail[3:0]`` carries the line's defect state of W0, W1, P0 and P1 as levels synchronous to
``core_clk``. A switch is hitless when the bit rises before the first beat that the fault has
reached is read. Counted from the first faulty word at the lane pins, this allows 586 ns at the
default fill target, and 73 ns in every state, including a group being brought in and excess
delay (Specification, Sizes and margins). A monitor slower than 73 ns is hitless in steady state
only, and a lower fill target shortens the 586 ns in proportion.

Scan
----

Each level has ``test_clk``, ``scan_mode``, ``scan_en``, and ``scan_in`` and ``scan_out`` of 8 bits
in the partition and 40 at the top. ``scan_mode`` is a static strap, changed only while every
clock is stopped. At 1 it makes the ``clock_mux`` at every clock root select ``test_clk`` (the
partition's ``core_clk`` and four lane clocks, the top's ``core_clk`` and ``apb_clk``) and bypasses
every reset synchronizer. ``scan_en`` selects the scan input of every flop and has a buffer tree
at each level. Outside ``shift``, ``test_clk``, ``scan_en`` and ``scan_in`` must be held low, and
during ``shift`` the functional clocks must be held low, since the constraints take them as
constants.

The scan flops take ``SI`` on the rising edge and drive ``QN``, so every flop inverts the bit that
it passes on. A chain with an odd number of flops returns its pattern inverted. Where a chain
passes from one clock tree to another, a lockup latch (``DLLx1_ASAP7_75t_R``) on the launching tree
passes the bit on while that clock is low. No chain ends on a synchronizer's first stage, and
every chain ends on a ``core_clk`` flop.

.. list-table:: ``member_rx`` chains (layout of release 1.2)
   :header-rows: 1

   * - chain
     - flops
     - order from ``scan_in[k]`` to ``scan_out[k]``
   * - 0, 1
     - 715 each
     - 265 flops of lane 0's tree, a lockup latch, 450 of ``core_clk``
   * - 2, 3
     - 714 each
     - 265 of lane 1's tree, a lockup latch, 449 of ``core_clk``
   * - 4, 5
     - 714 each
     - 265 of lane 2's tree, a lockup latch, 449 of ``core_clk``
   * - 6, 7
     - 714 each
     - 265 of lane 3's tree, a lockup latch, 449 of ``core_clk``

.. list-table:: ``realigner`` chains (top layout of release 1.2)
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - chains
     - flops
   * - 0 to 7
     - the top's own, each 113 flops of the ``apb_clk`` tree, a lockup latch and 729 of
       ``core_clk``
     - 842 each
   * - 8 to 15
     - chains 0 to 7 of ``u_member_w0``
     - 715, 715, then 714 each
   * - 16 to 23
     - chains 0 to 7 of ``u_member_w1``
     - 715, 715, then 714 each
   * - 24 to 31
     - chains 0 to 7 of ``u_member_p0``
     - 715, 715, then 714 each
   * - 32 to 39
     - chains 0 to 7 of ``u_member_p1``
     - 715, 715, then 714 each

Each chain stays inside its level. The top's own chains hold only the top's 6,736 flops, and bits
8 to 39 pass from the top's ports to the partition pins through buffers and repeaters alone. The
partitions hold 5,714 flops each, as in release 1.1. The longest chain has 842 flops, so one
load takes 8.42 us at 100 MHz. The scan shift simulation of each level shifts a pattern through
every chain and checks it at ``scan_out``. The ``shift`` constraints time every register path on
``test_clk`` at 100 MHz with ``scan_en`` at either value, so a slow capture cycle is timed too. No
at-speed capture mode is timed.

Power and IR drop
-----------------

The block has one supply, ``VDD`` at 0.63 V at the slow corner, and ``VSS``. The chip feeds it at
the top's M9 straps. The top's M7 straps land on each partition's M6 pins, and the SRAMs' M4
pins are joined by M5 straps.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 12 38 50

   * - layer
     - ``member_rx``
     - ``realigner``
   * - M1, M2
     - rails on every row, 0.018 um wide
     - rails on every row of the top's own, 0.018 um wide
   * - M5
     - 0.12 um at 2.88 um
     - 0.12 um at 2.88 um over the top's own rows, and 0.12 um at 1.44 um over each SRAM
   * - M6
     - 0.288 um at 4.32 um, the supply pins
     - 0.288 um at 4.32 um over the top's own rows, and 0.288 um at 2.16 um over each SRAM
   * - M7
     -
     - 0.544 um at 8.64 um, over everything
   * - M8
     -
     - 1.6 um at 10.8 um below the SRAM row and at 5.4 um over it
   * - M9
     -
     - 1.6 um at 10.8 um, the supply pins

Pitches are those of each rail. The M8 rows are twice as dense over the SRAM row, which draws
about twice the current density of the partitions.

The static IR drop limit is 2% per rail over both levels, because their drops add. It is shared as
0.3% in each partition and 1.7% at the top. Sign-off analyses each level at SS with the activity of
its workload run, fed at its own supply pins as ideal sources. The top's run counts each partition
with the power of the partition's own run.

.. list-table:: Static IR drop at 0.63 V
   :header-rows: 1

   * - level
     - share
     - ``VDD``
     - ``VSS``
     - layout
   * - ``member_rx``
     - 0.3% (1.89 mV)
     - 0.21% (1.31 mV)
     - 0.18% (1.14 mV)
     - commit e79f91d
   * - ``realigner``
     - 1.7% (10.71 mV)
     - 0.53% (3.35 mV)
     - 0.50% (3.15 mV)
     - release 1.0

Together the two levels use at most 0.74% of the 2% on these layouts. The drop of release 1.2
has not been read into this table, and the README gives it. Note that the top is fed along the
whole length of its M9 straps, so the drop in the chip's bumps, package and upper grid comes on
top of these figures.

The power is an estimate, because it rests on the SRAM's typical-only view. On the workload run at
SS the partition of release 1.0 draws 8.56 mW (layout of commit e79f91d). The top draws 135.7 mW
(top layout of release 1.0): 6.4 mW in its own logic, 34.2 mW in the four partitions and 95.0 mW
in the eight SRAMs. Release 1.2 draws less at both levels, and the README gives its figures.
Each SRAM counts with about 2.9 mW from its view at the workload's activity, plus the 9 mW per
macro that the Specification sets for the analysis. The activity comes from a run without cell
delays, so glitch power is left out.

What was not checked
--------------------

- DRC ran on the windows that sign-off samples only (36 of the partition's 77 and 170 of the
  top's 850 on the layouts of release 1.0). Markers of the rules that stock ASAP7 blocks also
  break (11 rules in the partition, 13 at the top) are not judged.
- ASAP7 has no LVS deck. Sign-off traces the GDS's metal and vias to the cells' pins and extracts
  no device. At the top it traces the partitions to their pins, which the partition's own run
  checks inside, and takes the SRAMs as their LEF pins.
- The kit has no antenna rules, so antennas were not checked.
- Every figure that rests on the SRAM is an estimate: the timing of paths through it, its power,
  and so the top's power and IR drop. The chip's own memory must replace it, and timing, power and
  IR of the top must then be run again.
- The top's sign-off times the partitions through their Liberty models. On the layouts of release
  1.0 it left +33.2 ps of setup and +10.1 ps of hold, the partition's own left +230.3 ps and
  +12.6 ps, and our own flat run of both levels left +23.3 ps of setup (``func``, SS) and +12.1 ps
  of hold (FF, both modes). The README gives these figures for release 1.2.
- Equivalence is proved with ``scan_en`` at 0 and without the scan outputs. The chains are covered
  by the scan shift simulation.
