Clock trees and Gray buses at both corners and in both modes
============================================================

The clock-tree targets of the specification (``core_clk`` 100 ps skew and 595 ps insertion over
both levels, each lane clock 80 ps and 350 ps from its top port) were judged at SS in the
functional mode only, and the Gray pointer buses of the partition alone. Both checks now judge the
functional mode at SS and FF, report each domain's tree under ``test_clk`` in shift at both
corners, and judge every bus of every lane FIFO in each of the four partition copies read flat.
The specification states no skew figure for ``test_clk``, so the shift trees are reported and not
judged. Each check writes its report into the hand-off.

The figures are from ``make check-clock-trees check-gray-buses`` on the partition's layout of
commit e79f91d and the top's of run G (:doc:`shift_timing_closure`), 21 minutes with two
threads a session. Before, on the layouts of commits 866b396 and 301ca1a, the same checks gave
``core_clk`` 61.8 / 472.7 ps at SS and 50.2 / 326.5 ps at FF, the lanes 41.5 / 171.5 ps and
27.3 / 107.4 ps, and the buses 241.1 / 28.3 ps at SS and 112.9 / 10.3 ps at FF.

Functional mode, judged (skew / insertion, ps)
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - tree
     - limit
     - SS
     - FF
   * - ``core_clk``, top with its four partitions
     - 100 / 595
     - 62.6 / 435.5
     - 45.3 / 288.1
   * - ``core_clk``, partition alone
     - 100 / 595
     - 6.1 / 178.3
     - 7.6 / 114.3
   * - lane clocks, worst, from the top port
     - 80 / 350
     - 41.5 / 173.2
     - 27.3 / 107.9
   * - lane clocks, worst, partition alone
     - 80 / 350
     - 41.5 / 145.4
     - 27.3 / 88.6
   * - ``apb_clk`` (no limit)
     - none
     - 21.9 / 371.1
     - 21.3 / 241.0

The eight SRAM clock pins reach 354.6 to 385.7 ps at SS, up to 81 ps ahead of the registers by
the plan that clocks them early for their hold. They are reported, not judged, since the limit is
at any flop.

Shift mode, reported (skew / insertion, ps)
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - tree under ``test_clk``
     - SS
     - FF
   * - top's ``core_clk`` domain
     - 43.8 / 544.3
     - 35.6 / 343.8
   * - each partition copy's core domain
     - 6.1, at 517.7 to 542.6
     - 7.6
   * - lane domains, top flat
     - 41.5 at most, 457.5 to 490.6
     - 27.3 at most
   * - ``apb_clk`` domain
     - from 428.8
     - 21.4 / 287.9
   * - whole tree, top flat
     - 115.5 / 544.3
     - 77.3 / 343.8
   * - partition alone, whole tree
     - 60.0 / 187.6
     - 35.3 / 120.0

The ``apb_clk`` domain leads in shift by the plan in :doc:`shift_timing_closure`, which is most of
the whole tree's spread. The lane domains' insertion in shift passes the 350 ps that the lane
clocks keep in the functional mode, because ``test_clk`` enters them through the top's tree and
the partitions' delayed pins, and no limit applies there.

Gray pointer buses, judged (ps)
-------------------------------

.. list-table::
   :header-rows: 1

   * - scope
     - buses
     - SS, worst end to end / skew
     - FF, worst end to end / skew
   * - partition alone, both modes
     - 8
     - 240.6 / 23.4
     - 113.4 / 7.9
   * - top flat, four copies, both modes
     - 32
     - 240.6 / 23.4
     - 113.4 / 7.9

The limits are 800 ps and 200 ps. Each copy gives the partition's own figures, since the buses run
inside the partition, and both modes give the same figures, since the buses' paths do not change
with the clock that drives their registers.

Each judged figure was seen to fail once: a lane leaf buffer slowed to 300 ps (lane skew
324.6 ps and insertion 424.8 ps at SS), a ``core_clk`` leaf at the top slowed to 150 ps (skew
130.2 ps), a tightened insertion limit, one Gray bit delayed by 900 ps (1,110.1 ps and 943.7 ps),
and tightened Gray limits. A cut line of a table, a non-numeric arrival, a tool error and a missing
layout each fail the check too.
