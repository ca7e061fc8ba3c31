Clock tree plan
===============

The trees are built per level, the partition first, and the top balances its own registers
against the partition's timing view. The targets are the specification's: 100 ps of skew and
595 ps of insertion for ``core_clk`` at any register of either level, and 80 ps of skew and 350 ps
of insertion for each lane clock from the top port.

Budget
------

.. list-table::
   :header-rows: 1

   * - clock
     - top port to partition pin
     - inside the partition
     - at a register, from the top port
   * - ``core_clk``
     - up to 410 ps, set by the top's own tree
     - about 150 ps
     - about 560 ps with derates, against 595 ps
   * - ``rx_lane_clk_N``, input registers
     - about 80 ps
     - about 40 ps (first branch)
     - about 120 ps
   * - ``rx_lane_clk_N``, the rest
     - about 80 ps
     - 120 ps or less
     - 200 ps or less, inside the 80 ps skew of the lane

Partition
---------

Each of the five trees starts at its clock-root mux (``u_core_clock_mux`` and the four lane
muxes), so the builder gets the mux outputs as its nets and leaves the short way from the port to
the mux unbuffered. The muxes come from synthesis in RVT; they are changed to SLVT, which takes
about 17 ps off every register behind them.

The 33 input registers of each lane (32 data bits and valid, design review R8) are taken off
their tree before it is built and hang afterwards on one ``BUFx12f`` at the root, the first
branch. They are timed from
0 ps against their own clock pin, so every picosecond of their insertion costs hold cells.

Tree cells are ``BUFx4``, ``BUFx6f``, ``BUFx8`` and ``BUFx12f`` in SLVT, with a ``BUFx12f`` root.
Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``), which is close to what the
router gives, and the builder gets ``-max_skew 30`` so that it spends no skew on timing.

Top
---

The top's ``core_clk`` tree carries its own registers, the clock gates behind it and the four
partition ``core_clk`` pins, which the builder balances by the clock insertion of the partition's
timing view (about 150 ps at the slow corner). After the tree, and again on the global routes,
delay cells ahead of each partition's ``core_clk`` pin bring its registers to the mean arrival of
the top's, and delay cells ahead of its ``test_clk`` pin bring that pin in shift to the
functional arrival of the ``core_clk`` pin, since the partition's timing view has no arc from
``test_clk`` for the top to balance. The eight SRAM clock pins come off before the tree
is built and join the register tree afterwards, each through a ``BUFx12f`` of its own fed from
the earliest tree net within 60 um of the pin, so that the SRAMs are clocked a little ahead of
their write registers and not on a tree of their own (:doc:`realigner_back_end`). The lane clocks
only pass through to the partitions.

After the trees
---------------

``::clock_tree_built`` is set and both modes read their constraints again, so that the port
budgets count from the mean clock arrival of the built trees. Setup and hold are then repaired in
four scenes, ``func`` and ``shift`` at the slow and the fast corner, with 10 ps of setup and 5 ps of
hold in hand, and the placement is legalized again. The shift scenes hold every chain, lockup
latch and the paths between trees to test_clk.

Results are in :doc:`member_rx_back_end` and :doc:`realigner_back_end`.
