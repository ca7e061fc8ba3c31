Design review
=============

The plan was reviewed before any design work, from the requirements and the plan alone. The review
worked concrete cases through the plan by reading and arithmetic, recomputed its budgets, and
reported only faults that it could show with a failing case. A second review of the revised plan,
made the same way, gave the cases S1 to S6. Every fix below now stands in the Specification or in
the Interface page, and the last column names the testbench scenario or run that covers it. The
runs are those of the verification plan in the Specification, and their results are kept in the
run records.

The review also recomputed and confirmed the member and output rates (111.8 and 223.6 Gb/s, 0.8735
strobes per cycle), the nominal DPLL word, 1,392,640 = 1,360 x 1,024, the 1.17 us buffer, one
holding register per member, the prefetch against the macro's 218 ps, the pin counts and pitches
on every edge, the layers over the macros, the SRAM read path (about 435 of 1,000 ps), the output
path (about 289 of 470 ps), the ``core_clk`` insertion (about 561 ps with OCV), the lane insertion
(about 280 ps), the Gray bus lengths, the SLVT share and the top's cell count.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 26 26

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Losing or readmitting the later group strands it. With T = 128 and W 400 beats later than
       P, W fails, P governs and pulls its fill from 528 to 128, so W's fill becomes -272 and W
       can never be eligible again. The same happens when P locks first at power-up.
     - high
     - The later locked group governs whatever its signal fail or guard state. A hand-over keeps
       the frequency word and moves the setpoint by the fill difference (see S1). A late group is
       brought in at the slew limit, stopping with ``EXCESS_DELAY`` at the other group's upper
       guard.
     - ``realigner_tb``: fail and recovery of the later group with 400 beats of differential
       delay in both orders, and P locking before W, with an assertion that a locked member's
       fill, once inside its band, stays there while ``EXCESS_DELAY`` is low.
   * - R2
     - Fill is wrong across the multiframe wrap. With ``p_w`` = 100 just after the wrap and
       ``p_r`` = 1,392,540, a 21-bit difference gives 704,712 instead of 200, for 229 ns of every
       multiframe, so groups drop out and the loop sees a huge error.
     - high
     - Fill is ``(p_w - p_r) mod 1,392,640``, read as negative above 696,320.
     - ``realigner_tb``: traffic across the MFAS wrap with both groups, checking fill and
       selection. The reference model's fill function is checked on this case.
   * - R3
     - No group can reach the guard band after a reset. After power-up or ``core_rst_n`` alone,
       ``p_r`` restarts at 0 while the members relock anywhere in the multiframe. Only 0.064% of
       starts land inside the band, and at nominal rates the fill never drifts in.
     - high
     - While no group is eligible, ``p_r`` is reloaded with ``p_w - T`` of a locked group without
       signal fail whose fill is outside the band (see S5). ``odu_valid`` stays low until a group
       is eligible.
     - ``realigner_tb``: power-up, and ``core_rst_n`` alone in mid-traffic, with output within a
       bounded time and the first output word checked against the reference model.
   * - R4
     - Twelve deskew entries do not tolerate 13.7 ns. The early lane holds its marker at the head,
       and a lane can cross into ``core_clk`` a cycle later than another, so the usable tolerance
       is 12 x 1.1448 - 1.0 = 12.7 ns.
     - medium
     - Each deskew lane has ``DESKEW_DEPTH + 2`` entries, and the take starts in the cycle in
       which the last marker is written. The Specification derives the usable tolerance of 12
       words, 13.74 ns.
     - ``member_rx_tb``: lane skew of ``DESKEW_DEPTH`` words in both phase orders without error,
       and ``DESKEW_DEPTH + 2`` words, which must raise ``stat_deskew_error``. One word between may
       go either way. The design is built with ``DESKEW_DEPTH`` = 16, so these are 16 and 18
       words (18.3 and 20.6 ns).
   * - R5
     - A one-sided reset breaks the lane FIFO's Gray pointers. A lane reset moves the write
       pointer from Gray 1011 to 0000 in one step, so the core side can sample a value that reads
       as 9 entries of an 8-entry FIFO and replay stale words with marker flags. ``core_rst_n``
       alone does the mirror image in all 16 FIFOs.
     - medium
     - Both sides of each lane FIFO are reset together, each held until the other acknowledges.
     - ``member_rx_tb`` and ``realigner_tb``: each lane reset alone and ``core_rst_n`` alone in
       mid-traffic, relock with no false marker, and a lane word in the first cycle after each
       release.
   * - R6
     - The settings toggle fires on an APB reset. After an odd number of settings writes the
       request toggle is 1, and ``apb_presetn`` alone clears it, so the core loads the reset
       values in mid-traffic.
     - medium
     - Request and acknowledge toggles. An APB reset raises no transfer, and the core reloads the
       APB copy once when it leaves its own reset.
     - ``realigner_tb``: ``apb_presetn`` alone after an odd and an even number of writes, and
       ``core_rst_n`` alone after programming, checking the settings in force.
   * - R7
     - The partition core is sized from the synthesis netlist. 3,700 um2 at 62% gives 6,000 um2,
       but repair, clock trees, taps and hold cells add 8 to 24%, so the placed utilization
       reaches 68 to 78%.
     - medium
     - The core is sized on the placed and repaired design with taps. The first estimate is about
       107 x 63 um for the partition and about 500 x 160 um for the top.
     - Utilization script on each placement run, recorded in the run table before the outline is
       frozen.
   * - R8
     - Hold at the lane input registers is not budgeted. Against the clock pin with 350 ps of lane
       insertion, each of the 132 inputs of a partition needs about 325 ps of delay at hold, about
       1,050 cells per partition.
     - medium
     - The lane input registers hang on the first branch of the lane tree at about 120 ps, the
       rest at 200 ps or less, and about 260 hold cells per partition are counted in its area.
     - Hold at both corners in each level's sign-off and in the flat timing run, and the lane
       clock tree report.
   * - R9
     - The top's IR share fails over the macro row. 18 mW of SRAM per 8,400 um2 is 2.14 W/mm2, so
       a mesh that gave 1.3% at 1.6 W/mm2 gives about 1.74%, above the top's share of 1.6% at the
       time.
     - medium
     - The shares become 0.3% for the partition and 1.7% for the top. The M8 and M9 mesh over the
       macro row is about twice as dense, with M6 and M7 straps down to the M5 straps on each
       SRAM, and the top drop is estimated from the first grid.
     - The sign-off IR check at both levels, and an early grid estimate in the run records.
   * - S1
     - Governance alternates with near-equal delays. With T = 500, an upper guard of 900 and P
       half a beat later than W, the smaller fill changes every few cycles. Each change reloaded
       the setpoint from the present fill and cleared the error, so at 100 ppm both fills drift
       by 87 beats per ms and pass 900 within 5 ms.
     - high
     - Governance moves only on loss of lock, or when the other group's fill has been more than
       ``HYST`` (16) beats smaller for ``DWELL`` (1,024) cycles. A hand-over moves the setpoint by
       the fill difference, so no error is lost.
     - ``realigner_tb``: sustained workload with near-equal delays and 100 ppm, with the
       time-scaled loop, asserting that governance does not change and the fill stays at the
       setpoint.
   * - S2
     - A member that stops delivering beats stays locked and governs. With P governing at 500 and
       W selected at 700, a P lane is held in reset or its clock stops. P stays multiframe locked
       with its write position frozen, and the loop slows the reads until W reaches its upper
       guard.
     - high
     - ``beat_locked`` clears after 32 core cycles without a beat and on any lane reset, and
       returns only with a new multiframe lock.
     - ``member_rx_tb``: one lane's valid held low and one lane's clock stopped.
       ``realigner_tb``: one lane of the governing group held in reset and its clock stopped,
       with the other group governing within 40 cycles.
   * - S3
     - A recovered group is eligible while its buffer still holds beats from the fault. P's
       signal fail clears after 2 us and W fails 100 ns later, so the selector moves to P and
       reads about 400 beats that P received during its fault.
     - high
     - A group is stale, and so ineligible, until ``p_r`` has passed the write positions recorded
       when each member's signal fail cleared or its lock returned.
     - ``realigner_tb``: P's signal fail cleared and W failing 100 ns later, with no beat stored
       during P's fault leaving.
   * - S4
     - Fills only rise, so a path that returns earlier is shut out. With T = 300 and an upper
       guard of 900, W governs at 700 after P is lost. P returns 400 beats earlier than W at fill
       1,100, and no rule speeds the reads up.
     - medium
     - While the other locked group is above ``GUARD.HIGH - 16`` the setpoint's goal is T, and the
       setpoint moves down at the slew limit.
     - ``realigner_tb``: a group returning 400 beats earlier than before, with both groups
       eligible afterwards.
   * - S5
     - No recovery when the only healthy group is locked but outside the band. W governs at 300
       and P is locked at 1,800. W loses lock, and a reload that waits for a new lock never
       comes. Reloading whenever no group is selected would instead move the read position on a
       short fault of both groups.
     - high
     - While no group is eligible, ``p_r`` is reloaded only from a locked group without signal
       fail whose fill is outside the band, however long ago it locked, and is kept otherwise.
       The reference model follows the same rule.
     - ``realigner_tb``: the only healthy group locked but outside the band, with ``p_r``
       reloaded and output resumed.
   * - S6
     - An APB reset just after a settings write sends reset values into the core. The core
       acknowledges a write 3 ns after it, and an APB reset 10 ns later loads the request from an
       acknowledge that has not crossed yet. The core would take that edge as a new request and
       load the reset values.
     - medium
     - The core sees ``apb_presetn`` through its own synchronizer before the APB side can move the
       request, and ignores request edges from then until both toggles agree after the reset.
     - ``realigner_tb``: ``apb_presetn`` 10 ns after a settings write, with the settings in force
       unchanged.

Release 1.1 change
------------------

The release 1.1 change (the settling rule of Lock and loss, so that a marker set split by a reset
counts no deskew error) and its ECO plan were reviewed in the same way before any RTL was written,
from the change and the plan alone. The review confirmed that the rule drops at most one marker set
after each release or regain of lock, that a skew beyond the tolerance is counted from the next
set, one frame later, that a duplicate lane number is counted at once, that a lane still hunting
never counts, and that the recovery times of the Resets section hold.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 26 26

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A lane reset repeated every two to three frames hides a real skew error for good. Lane 0 is
       20 words late and lane 2 is reset every 12.46 us. Lane 2 relocks at the next set, which
       is the first with all four lanes locked and is dropped, and the next reset comes before
       the set after it. Release 1.0 counts one error a period, release 1.1 none.
     - medium
     - Kept as a limit of the one-register rule, and stated in the Interface page (Lock and
       loss). The member then shows as not deskew aligned and ``beat_locked`` stays low.
     - No test. The limit is stated, not removed.
   * - E2
     - A sweep of the port release by two words either side of the markers does not land on the
       split. The FIFO write side reopens 4 to 5 words after ``core_rst_n`` is released, and a
       lane reset splits a set only at the lane's relock, one or two frames later.
     - medium
     - Each release is timed on a lane six words behind the earliest, with the two other lanes
       four and eight words further back, so the earliest lane's marker is lost and the last two
       are caught at every offset. Lane releases split no set on release 1.0 either, since the
       lane delivers its confirming marker with its lock; the Specification says so.
     - ``realigner_tb`` run ``release_at_markers``, which fails on release 1.0; ``member_rx_tb``
       runs ``core_reset`` (fails on release 1.0) and ``lane_reset``.
   * - E3
     - The new logic is tested only at the top, so mutants of it survive in the partition's
       mutant run, and a check that expects a skew error at the first set after a reset sees it
       one frame later.
     - medium
     - The partition bench releases ``core_rst_n`` at every offset and each lane at two words
       before, on and two words after its marker, with a split set, and checks that no error is
       counted and that recovery stays within the bound. ``skew_beyond`` still expects the count
       of a skew beyond the tolerance, and passes on the patched RTL.
     - ``member_rx_tb`` runs ``core_reset``, ``lane_reset`` and ``skew_beyond``, and the
       partition's mutants on the patched RTL.
   * - E4
     - Eighty-five releases of up to six frames each do not fit the 40 s that all runs of a
       bench may take together.
     - low
     - The four members are released side by side at the top, and the sweeps of each lane stand
       in the partition bench.
     - The bench times in the ECO's run record.
   * - E5
     - The plan does not say how scan treats the changed and the new register. A replaced error
       flop would cut its chain, and a new flop left off the chains leaves its logic untested.
     - medium
     - The error flop keeps its cell, place and scan wiring and takes only a new D net. The new
       flop is a scan flop, stitched into the same chain just ahead of the error flop, on its
       clock leaf, and the chain record grows by one. Integration regenerates the test patterns.
     - Scan shift simulation through every chain of the mended layouts; equivalence in
       functional mode.
   * - E6
     - The plan ties the new flop to no clock leaf, reset branch or cut points, so the number of
       cells added has no basis, and a distant leaf could break hold on the short path into the
       error flop.
     - medium
     - The new flop takes the error flop's clock net. The cones come from the patched synthesis,
       cut at register outputs and ports, and their size (76 cells and one flop) sets the goals
       before the ECO runs.
     - Sign-off slack in both modes at every corner, and the clock tree check of the mended
       layouts.
   * - E7
     - A goal of no more than 5 ps below release 1.0 could pass a path that goes from +3 ps to
       -2 ps.
     - low
     - The ECO configurations include each level's locked limits unchanged, so no slack may be
       negative; the 5 ps goals come on top.
     - Sign-off of both levels of release 1.1.
   * - E8
     - The plan reruns only the top's timing. The top's GDS and the partition inside it change,
       and CI would never run the patched RTL.
     - low
     - Both levels of release 1.1 get a whole sign-off run, with DRC, LVS, IR drop, equivalence
       and the benches, and CI runs the benches of the patched RTL.
     - ``make signoff``; ``make ci`` steps ``ci-bench-member_rx_eco`` and
       ``ci-bench-realigner_eco``.
