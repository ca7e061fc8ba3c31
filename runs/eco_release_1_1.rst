Release 1.1: functional ECO of the settling rule
================================================

Release 1.1 adds the settling rule of the Interface page (Lock and loss) to ``lane_deskew``, so
that a marker set split by a reset counts no deskew error. It was made as a functional ECO on
release 1.0's routed partition (commit ed83ef5, tag ``v1.0``), with the top's layout left as it
was. Release 1.0's RTL, scripts and constraints are unchanged, and ``make`` still rebuilds its
databases and GDS bit for bit. The change is ``eco/release_1_1.patch``, which ``make eco-src``
applies to a copy of ``rtl/`` and ``tb/``.

The benches first
-----------------

The new releases next to the markers (``release_at_markers`` in ``realigner_tb``, and the sweeps
that close ``core_reset`` and ``lane_reset`` in ``member_rx_tb``) were run on release 1.0's RTL
before the change. Both ``core_rst_n`` sweeps fail there, one counted deskew error a release::

    member_rx_tb +test=core_reset +seed=6 (member P0), lanes 6, 10 and 14 words behind lane 3
    TRACE t=45273.3 kind=status lane=8 offset=-2 marker=32640
    BENCH FAIL t=45305.5 stat_deskew_error with the lane skew inside the tolerance
    ... the same at offsets -1, 0, +1 and +2 ...
    BENCH FAIL 5 errors

    realigner_tb +test=release_at_markers +seed=11
    TRACE t=12545.4 kind=status member=W0 lane=1 offset=2 marker=1376320
    BENCH FAIL t=14706.3 MEMBER_ERRORS of W0 is 0x00010000, 0x00000000 before, 2.00 us after
      core_rst_n was released 2 words from the marker of W0's lane 1
    ... W1, P0 and P1 alike, and again at the second release ...
    BENCH FAIL 12 errors

The lane releases count no error on release 1.0, neither the twelve of the partition's bench nor
the sixteen at the top. The released lane reads as not locked until it relocks, and it brings its
confirming marker together with its lock, so no split set is ever seen with all four lanes
locked. The weakness that release 1.0's README gave for lane resets was therefore reasoned, not
seen. The rule covers that case all the same. Recovery on release 1.0 was inside the new bounds
(beat_locked 18.7 us after ``core_rst_n`` against 24.9 us, 25.0 us after a lane release against
37.4 us), so the fault was only the count.

On the patched RTL all 23 runs pass in the simulator and in Verilator. With the lane sweep at the
offsets -2, 0 and +2 the partition's twelve runs take 26.5 s and the top's eleven 25.4 s in
Verilator, inside the 40 s that all runs of a bench may take. The first version swept every lane at
all five offsets, 36.7 s on an idle machine and 41 to 49 s while other jobs ran, over the budget.

Finding the changed registers
-----------------------------

Synthesis of the patched RTL gave 20,288 cells, as for release 1.0, but it restructures logic far
from a small change, so the changed registers could not be found by comparing the netlists.

.. list-table::
   :header-rows: 1

   * - attempt
     - registers found
     - result
   * - structure of each register's next-state cone, cut at register outputs and ports
     - 4,634 of 5,714, cones of 13,004 cells
     - failed, nearly every cone was built afresh
   * - next-state function of each register on 4,096 random states of register outputs and ports
     - 7, with ``u_lane_deskew.aligned`` and the core reset synchronizer's second stage among them
     - failed, five were false (synthesis had used equal registers or the other polarity) and
       the error flop was missed, since its new function differs from the old one in about one
       random state in 3,000
   * - the registers that the change names, in ``eco/registers.txt``
     - 2: ``u_lane_deskew.error`` changed, ``u_lane_deskew.settling`` new
     - kept; every new register must be named, and the equivalence proofs below decide

``flow/eco_cones.py`` then took the fan-in cones of the two registers from the patched synthesis:
76 gates, with 42 inputs (40 register outputs and the ports ``scan_mode`` and ``core_rst_n`` of
the reset synchronizer's bypass) and 76 inner nets. These figures set the partition's goals before
the ECO stage ran: 77 cells added, and 122 nets (the inner nets, the inputs, the new flop's clock,
scan input and scan enable, and the error flop's old data net) with 10% more for swept gates and
for neighbours that the router moves, so 134.

The ECO stage
-------------

``flow/function_eco.tcl`` read release 1.0's final partition, took out the fill, created the 76
gates and the new flop, gave the error flop's D pin the new cone and left its cell, place and scan
wiring alone, and swept the gates that then drove nothing. It placed each new cell at the mean of
the cells that it joins and let the detailed placer move it to free sites with every start cell
locked, put the fill back, and removed the wires of the nets whose pins changed, so that the
router routed those alone. The first trial left the new flop off the scan chains. The review of
the plan (E5 in the design review) showed that this leaves its logic untested, so the flop became
a scan flop on the error flop's clock leaf, stitched into chain 7 just ahead of the error flop,
and ``flow/eco_chains.py`` writes the chain record with it.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - ECO
   * - cells added
     - at most 77
     - 77 (76 gates, one ``SDFHx1``)
   * - cells removed
     - listed under ``except``
     - 2 (``_34295_``, ``_34813_``, gates of the old next state of the error flop)
   * - cells moved or resized
     - 0
     - 0
   * - fill cells placed again
     - no goal
     - 139, all in the gaps that the new cells took
   * - nets rerouted
     - at most 134
     - 130: the 124 that the stage touched, the two nets of the swept gates, and four neighbours
       that the router moved, one of them the ``core_clk`` leaf ``clknet_leaf_27``
   * - router violations
     - 0
     - 0
   * - run time (8 threads)
     - 
     - ECO stage 2 s, final views 18 s, partition views and GDS about 40 s; the top 26 s and
       its GDS about 20 s

The partition's abstract came out equal to release 1.0's, and the top's DEF and netlists, written
again from its release 1.0 database with the mended partition's views, equal release 1.0's. The
build stops if either differs.

Equivalence
-----------

The patched synthesis is proved equal to the patched RTL, and the mended partition equal to the
patched synthesis, netlist against netlist with ``scan_en`` at 0 (4 s). Both proofs were seen to
fail on planted faults: ``beat_valid`` inverted (exit 1) and the error flop's data held at 0
(``tests/cases/eco_equiv/error_stuck_low.sed``, exit 2 with no proof, which fails like any answer
but a proof). The same fault planted in the mended partition failed as well.

Sign-off's own equivalence check passed against the patched synthesis. Its RTL check proved 229 of
229 outputs and 5,636 of 5,714 registers' next states equal to the patched RTL. The 78 compare
points that it did not prove are the CRC partial sums of ``u_oh_extract``, which rest on 64 random
runs of 20,000 cycles with no difference, as in release 1.0.

Sign-off of the partition
-------------------------

``signoff run signoff/member_rx_eco.toml --record`` on the mended partition, 8 min 31 s::

    PASS  frozen       7 of 7 items passed, 78 s
    PASS  slack        30 of 30 items passed, 101 s
    PASS  mutants      2 of 2 items passed, 500 s
    PASS  goals        17 of 17 items passed, 0 s
    SIGNOFF PASS member_rx_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

.. list-table:: ``member_rx`` slack (ps), release 1.0 and release 1.1
   :header-rows: 1

   * - mode, corner
     - setup 1.0
     - setup 1.1
     - hold 1.0
     - hold 1.1
   * - ``func``, SS
     - +230.3
     - +230.3
     - +40.9
     - +40.9
   * - ``func``, TT
     - +305.3
     - +303.9
     - +22.2
     - +22.2
   * - ``func``, FF
     - +338.7
     - +333.9
     - +14.7
     - +14.7
   * - ``shift``, SS
     - +4,450.0
     - +4,451.1
     - +40.9
     - +40.9
   * - ``shift``, TT
     - +4,530.7
     - +4,531.5
     - +22.2
     - +22.2
   * - ``shift``, FF
     - +4,574.1
     - +4,574.8
     - +12.6
     - +13.0

Setup at FF in ``func`` lost 4.8 ps, 0.2 ps inside its goal. It is the one figure that moved by
more than 1.5 ps, and it sits on a path that the rerouted clock leaf feeds. The mutants caught 30
of 30 and 19 of 20, as in release 1.0, and the survivor is in ``lane_align``, not in the new
logic. Coverage is 99.5% of lines and 99.3% of branches, power 8.57 mW (8.56 mW in release 1.0)
and IR drop 0.21%.

Sign-off of the top
-------------------

``signoff run signoff/realigner_eco.toml --record`` on release 1.0's top with the mended partition
passed every check but two, in 20 min::

    ERROR frozen       0 of 1 items passed, 71 s
            error run: frozen.start is the final layout itself
    PASS  levels       1 of 1 items passed, 0 s
    ERROR goals        14 of 17 items passed, 0 s
            error cells_added: this run measured no figure cells_added; ...
    SIGNOFF FAIL realigner_eco (not signed off): 28 passed; failed: frozen, goals; ...

The top's final DEF of release 1.1 is release 1.0's, byte for byte, as the ECO requires, and the
command refuses a start that equals the final layout. A probe run of the frozen check alone, with
a start that differed from release 1.0's DEF by one comment line, passed all 24 items with no
change, so the refusal is a comparison of the files' bytes, not of the layouts. The goals on
cells added, moved and rerouted take their figures from that check and had none. These four items
stand in ``signoff/pending`` as ``tool:`` rows. What stands in for them is the build's own check:
``make eco-realigner`` writes the top's DEF and both netlists again from release 1.0's database
with the mended partition's views and stops unless all three equal release 1.0's.

The rows were tried again with the same command (signoff 1.6d) on release 1.3's top: a run of the
frozen check alone, with the start set to the final DEF of a clean build of 8737e1d, ended with the
same error (``frozen.start is the final layout itself``). Release 1.1's top therefore stays
SIGNOFF OPEN.

Every other figure of the top equals release 1.0's: setup +33.2 ps and hold +10.1 ps, shift setup
+1.49 ns, IR drop 0.53%, power 135.7 mW (an estimate, on the SRAM's typical view). The top's
mutants caught 27 of 30 and 18 of 20. The new survivor, the lane FIFO's reset request in P0's
lane 3, got a test (:doc:`mutant_survivors`). The levels check passed on the partition's PASS.

Our own checks on release 1.1's layouts passed all nine: the four-state runs, the scan shift of
every chain (chain 7 of the partition now 715 flops), the floorplan targets, the Gray buses, the
clock trees, flat timing (+23.3 ps setup, +12.1 ps hold) and the SLVT share. The hand-off of
release 1.1 built 42 files, and the check of the views passed within 4.7 ps with the one
explained class, as for release 1.0.

Release run
-----------

``make signoff`` on a fresh clone of commit 9d1b0b1, with an empty build folder and the locked
limits in place for the lock check, took 125 min 42 s: release 1.0 at both levels to GDS, the ECO of release
1.1 and its equivalence proofs, then the sign-off command on the partitions of both releases side
by side and on the tops side by side, beside our own checks, the hand-off and the check of the
views of both releases. Release 1.0's GDS files came out bit for bit those of its own release run
(md5 1ff47d6a... partition, 7e2f086a... top), and release 1.1's those of the trial build
(613e656e... partition, ca2ea467... top)::

    eco: eco/release_1_1.patch applied to a copy in build/eco/src, its RTL part in build/eco/rtl.patch
    eco: abstract LEF equal to release 1.0's
    eco: the top's DEF and netlists equal release 1.0's
    SIGNOFF PASS member_rx: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS member_rx_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS realigner: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN realigner_eco (not signed off): 29 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults
    own-checks: 9 passed, 0 failed
    handoff: 42 files in build/handoff, listed in build/handoff/MANIFEST.tsv, from commit 9d1b0b1dc016d46ba271d662dcd4314ae89201a3
    own-checks: 9 passed, 0 failed
    handoff: 42 files in build/eco/handoff, listed in build/eco/handoff/MANIFEST.tsv, from commit 9d1b0b1dc016d46ba271d662dcd4314ae89201a3
    signoff: 0 steps failed

The check of the views passed for both releases, within 4.7 ps and the one explained class. The
ECO's own share was small (its stages and equivalence proofs about 5 min), but the run took longer
than release 1.0's 67 min because the branch of our own checks ran both releases' checks one after
the other, about 100 min beside the sign-off runs, and set the end.

A first release run, on commit 15acd49, gave the same four verdicts and passed release 1.0's own
checks and hand-off, but both four-state runs of release 1.1 failed: the check copies only the
RTL, and the whole ECO patch, bench hunks included, found no bench file to patch. The check now
takes the RTL part of the patch alone (commit cf273d1), and that run was stopped.
