Scan insertion
==============

The scan stage sits between the floorplan and the placement of each level. It replaces every
``DFFHQNx*`` by the ``SDFHx*`` of the same drive and threshold, runs a first timing-driven global
placement, orders the flops into 8 chains by location and stitches them, puts a ``DLLx1`` lockup
latch wherever a chain passes from one clock tree to another and builds a buffer tree for
``scan_en``. The order goes to ``build/LEVEL/scan/chains.json`` for the scan shift simulation.

Chain order
-----------

The flops are grouped by the tree that clocks them (the net that a flop's clock reaches through
clock gates), and within a tree by the branch behind each clock gate, which the tree builder
balances only coarsely against the rest. The trees other than the main one (the lane trees of
the partition, ``apb_clk`` at the top) are walked first, nearest first from ``scan_in[0]``, and
then the main ``core_clk`` tree. Within a branch the flops are taken in bands 2.16 um high,
turning at the end of each band, from the corner nearest the last flop. Each chain takes an
equal share of both walks, so every chain ends in ``core_clk``, the clock that the functional
constraints can time ``scan_out`` on, and each crosses one tree boundary, through one lockup
latch. A synchronizer's first stage may feed its second stage alone, so it ends neither a chain nor
the run of flops ahead of a lockup latch, whose input no scan enable holds: such a flop is
swapped with the nearest one before it on the same tree that is no ``stage1``.

.. list-table::
   :header-rows: 1

   * - level
     - flops
     - chains
     - lockup latches
     - scan_en tree
   * - member_rx
     - 5,713
     - 7 of 714, 1 of 715, each half a lane and an eighth of the core
     - 8, each from a lane tree into ``core_clk``
     - 194 buffers and a root, 32 pins a leaf
   * - realigner
     - 6,734
     - 6 of 842, 2 of 841
     - 8, each from ``apb_clk`` into ``core_clk``
     - 229 buffers and a root

The first routed runs cut one walk over all trees into eight, which gave 4 lockup latches in the
partition (lane 0 to 1, 1 to 2, 2 to 3 and 3 to core) and 1 at the top, but left two partition
chains ending in a lane tree, on whose clock no functional output delay can be set.

Each scan flop drives QN, so every flop inverts the shifted bit; the lockup latches do not.

Failed runs
-----------

Run 1 stopped at the constraint gate with every ``SE`` and ``SI`` pin unconstrained, since the
flops were swapped before the chains existed::

    FLOW-FAIL: unconstrained endpoints:
    crc_check$_DFF_P_/SE
    crc_check$_DFF_P_/SI

Until the chains are stitched, both scan pins now sit on the flop's own output.

Run 2 placed, but the first global placement had buffered ``scan_en`` by itself, so the tree
that was planned afterwards found three loads on the port and built a root alone. ``scan_en``
is now joined only after that placement, and the tree is planned from every ``SE`` pin.

Run 3 stopped at placement on the stitched scan outputs, which the functional constraints leave
untimed on purpose (``set_false_path -to scan_out*``). The gate now lets the level's
``shift_only_outputs`` through, as it did for the top's unstitched outputs before.

Run 4 placed with one failing path, from a lockup latch into a flop of the next tree::

    Startpoint: scan_lockup_3_3 (negative level-sensitive latch clocked by rx_lane_clk_3)
    Endpoint: g_lane[3].u_lane_fifo.u_lane_request_sync.stage1$_DFF_P_
    139033.922   data arrival time
       -83.453   slack (VIOLATED)

The functional clock groups keep ``-allow_paths``, so a path between two trees is timed between
unrelated edges unless an exception covers it. The scan stage writes the constraints of the
stitched netlist for the later stages (``build/LEVEL/scan/LEVEL.func.sdc``) with the bound of the
other crossings on the lockup latches:

.. code-block:: tcl

    set_max_delay 800 -ignore_clock_latency -from [get_cells scan_lockup_*]
    set_false_path -hold -from [get_cells scan_lockup_*]

The committed functional constraints don't have these lines yet, so sign-off still times the one
lockup of member_rx that crosses between two lane clocks (see :doc:`member_rx_back_end`).

The first layout with one lockup latch per chain failed sign-off's crossing check, because the
lane part of chain 2 ended on a first stage, which then fed the lockup latch::

    fail synchroniser/*u_lane_fifo.write_gray[*: ... stage 1 of 2
      (g_lane[1].u_lane_fifo.g_gray_sync[0].u_read_gray_sync.stage1) must feed one flip-flop of
      its own clock and nothing else, and feeds ...u_read_gray_sync.stage2, scan_lockup_2_2

The rule that kept first stages off the chain's end now holds for the end of every run of flops
on one tree.

What is not checked here
------------------------

No shift simulation has run on these chains yet. ``chains.json`` holds, for each chain, its
ports, its length, its trees and every cell in shift order with its clock net.
