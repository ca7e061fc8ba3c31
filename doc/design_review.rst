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

Release 1.2 power recovery
--------------------------

The power recovery plan of release 1.2 (P1 to P4, T1 to T3, F1 and F2 in the run record "Power of
release 1.1, by unit and class") was reviewed before any RTL or flow change, from the Specification,
the Interface page and that record alone. The review worked each gate's enable through concrete
cycles and recomputed the savings, cell areas and clock figures from the record and the ASAP7
libraries.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 26 26

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - Gating takes the partition below its utilization. The 1,056 lane FIFO entries and the 316
       ``oh_extract`` registers each lose a hold select cell, at least an AOI22xp33 of 0.087 um2,
       which is 120 um2, and the 107 gates add 28 um2 as ICGx1. On the frozen core of 6,011 um2,
       routed at about 62.3% (3,745 um2 of cells), this alone gives 60.8%. With AO22x1 selects,
       and the 2,244 deskew slots also dropping their hold input, about 270 um2 go and the
       partition lands near 58%. The smaller trees of P4 and the downsizing of F1 lower it further.
     - medium
     - The gated partition routed at 59.1% in the old core, so the core was derived again from
       its final layout: 1,800 sites by 210 rows (97.2 x 56.7 um, die 99.36 x 58.86 um, 1.69:1),
       same pin edges and order. The top keeps its outline, and the west strip takes the
       16 um that the four partitions gave up, so the channels stay at 6 um.
     - The floorplan and scan script in CI (partition utilization) on the first placement of the
       gated design, and the utilization that sign-off reports on the final layout.
   * - W2
     - A gate that opens in more cycles than it must loads values that nothing reads, so mutants
       of that kind survive. Write P2 as ``write_ptr[2:0] = e`` without ``write_enable``. Entry
       ``e`` then takes the lane word in idle cycles before its real write, but the read side
       reads only behind the crossed write pointer and the FIFO never fills, so no port changes.
       Dropping ``fill[n][s]`` from P1's take term or the last-slot rule, or clocking the partial
       CRCs of P3 in every cycle, gives the clocking of release 1.1 and is equally invisible.
     - medium
     - Each survivor of this kind is listed in the Specification's table of mutants that no
       bench run shows, with its reason. A mutant that narrows an enable loses a write and must
       be killed.
     - The mutant check of both levels on the gated RTL, with its survivors matched against the
       table.
   * - W3
     - Some missed or extra writes show only after far more traffic than a bench run carries. T1
       with its saturation term off by one (stopping at 0xFFFE) shows after 65,534 error events,
       which at one error per frame is 0.41 s of traffic, about 8.6 hours of simulation at the
       rate of 25 s per 0.33 ms. P1's last slot is written only when the earliest lane holds 18
       entries, and at 16 words of skew that needs the latest lane to cross one core cycle late,
       which nothing in the tolerance runs arranges. A last-slot enable that never opens can then
       pass every run.
     - medium
     - Partly done. A proof of the top's gated netlist against release 1.1's RTL, with the clock
       gates read as enables, ended twice with no answer, since the equivalence checker paired
       no register behind a gate. The Specification (Deskew tolerance) now derives that the
       18th entry needs more than 18.46 ns of skew whatever the lane frequencies, so within the
       tolerance only a synchronizer that resolves late can write the last slot, and no bench
       can bring that about. The tolerance runs write it one word beyond the tolerance in one
       lane each. A last-slot enable that never opens in the other lanes, and a counter gate off
       by one at saturation, stay known gaps of the benches.
     - The benches and the mutant check of both levels; each level's own equivalence proofs
       hold the netlists to release 1.2's RTL.
   * - W4
     - P1 counts 72 gates on 2,376 registers, which is all 18 slots of 33 bits in four lanes, yet
       slot 0 is clocked in every cycle as before. Either four gates are held open and serve no
       function, or P1 has 68 gates on 2,244 registers and the ceiling of its saving falls by
       132 x 0.96 uW, about 0.13 mW.
     - low
     - Slot 0 keeps its gate, which is closed in every cycle without a take or a first write:
       about one in eight once aligned, and most cycles in hunt. The saving was measured, not
       taken from the ceiling.
     - The cell count of the gated synthesis, and the power run of the gated partition with the
       workload activity.
   * - W5
     - ``beat_data`` can change while ``beat_valid`` is low. The plan says that no slot is read
       while empty, but slot 0 feeds the beat register in every cycle, and in the usual shift
       form it loads slot 1 on a take that brings it no new word. Take lane 3 as the latest lane,
       holding one word, with no word arriving. The take loads slot 0 from an empty slot 1,
       which now keeps the word last written there, possibly from an earlier frame, instead of
       a copy shifted down. In the next cycle no take happens and lane 3 of ``beat_data`` shows
       that word. The Interface page says nothing of ``beat_data`` or ``odu_data`` while their
       valid is low.
     - low
     - The Interface page now states that ``beat_data`` and ``odu_data`` are undefined while
       their valid is low. Both benches compare words only with their valid.
     - ``member_rx_tb`` and ``realigner_tb``, every run, comparing data only with its valid.
   * - W6
     - The top's goal rests on F2, whose figure has no derivation, and the record's reason for it
       is wrong. The record says most of the 14,624 repair buffers are SLVT, yet the top has
       2,209 SLVT cells, and the buffers' 231.4 uW of leakage puts about 1,400 of them among the
       buffers (147 nW each against about 2.2 nW for RVT). T1 to T3 save at most 0.27 mW at the
       register clock pins and about 0.04 mW at their leaf nets, against the 0.321 mW needed, so
       F2 must give 10 to 50 uW. The planned 0.1 to 0.2 mW would move 750 to 1,500 of the SLVT
       cells to LVT at 133 nW each.
     - low
     - The sentence is corrected. The trial on release 1.1's routed top changed no cell, since
       the kit's Liberty gives no cell footprints, so the recovery runs ahead of routing instead,
       and two more DPLL registers (setpoint and remainder) were gated.
     - A run record of that trial, then the top's power run against 6.099 mW of own logic.

Checked and found to hold: the P1 enables in take, write, overflow, flush and reset cycles and in
the first cycle after a reset at a ``DESKEW_DEPTH`` of 8 and 16, P2 across a lane reset and a core
reset with both handshakes, the Gray pointers and their 800 ps and 200 ps bounds (no pointer is
gated), scan shift with ``scan_en`` on every test enable and capture with the functional enable, a
gated branch against the clock targets (an ICGx3 driving one 33-bit slot takes about 67 ps at SS,
as does the BUFx4 leaf it replaces), hold on the slot-to-slot paths (about 60 ps of data delay at
FF against 30 ps of skew, 10 ps of uncertainty and a few picoseconds of hold time), the partition
goal (P2 and P3 alone save about 1.0 mW of the 0.861 mW needed), and the IR drop and SLVT share,
which can only improve.
