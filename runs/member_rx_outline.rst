member_rx outline
=================

The first synthesis of ``member_rx`` gave 18,690 cells, 5,032 of them registers, in 2,733 um2, well
under the 26,000 instances and 3,700 um2 that the architecture estimated. We placed it in the first
estimate of the core, 107.0 x 62.9 um, to measure what placement and repair add, and then sized
the core again for 62% utilization.

Run 1, first estimate
---------------------

The placed and repaired design held 19,248 cells in 2,780 um2 and 27 um2 of taps, which fills only
41.7% of the 6,733 um2 core. Only one path missed::

    Startpoint: cfg_crc_check (input port clocked by core_clk)
    Endpoint: u_frame_sync.mf_count[3]$_DFFE_PP_
       500.000  500.000 v input external delay
      ... 7 cells, 406 ps of logic, 111 ps of wire over 89 um
                                  -62.145   slack (VIOLATED)

The setting enters at the north edge and runs through seven gates to the multiframe counter,
which the placer had put 39 um away. The partition budget gives that input only half the period.

Derivation
----------

Placement and repair added 1.7% to the synthesized area (2,733 to 2,780 um2), and the taps take
0.4% of the core. For 62% the core then needs

    core area = 2,780 / (0.62 - 0.004) = 4,513 um2

At 1.7:1 that is 87.6 x 51.5 um. On the site grid this is 1,622 sites of 0.054 um and 191 rows of
0.270 um, 87.588 x 51.570 um (4,517 um2, 1.70:1). A margin of 1.08 um on every side gives a die of
89.748 x 53.730 um (1.67:1), which is the partition's abstract at the top.

Run 2, derived outline
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - core (um)
     - 107.028 x 62.910
     - 87.588 x 51.570
   * - cells, cell area
     - 19,248, 2,780 um2
     - 19,231, 2,780 um2
   * - utilization
     - 41.7%
     - 62.0%
   * - core_clk WNS / TNS
     - -62.1 / -444.8 ps
     - +3.5 / 0 ps
   * - lane 0 WNS
     - +526.4 ps
     - +519.7 ps
   * - overflow
     - 0
     - 0

The smaller core shortened the setting's wire enough to meet. Both runs used a copy of the
constraints that gave the reset inputs an arrival, see :doc:`constraint_gates`.

What is open
------------

The outline holds the 62% only for this netlist. The clock trees and hold cells come on top (the
architecture expects 10 to 20%), and a change of ``DESKEW_DEPTH`` or of the register policy in
synthesis moves the area, so the outline must be derived again before it is frozen. The
``cfg_crc_check`` path was still the partition's worst at +11.8 ps in later runs, and a register
behind each ``cfg_`` input would remove it.
