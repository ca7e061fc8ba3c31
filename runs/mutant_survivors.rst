Surviving mutants
=================

The top met the sign-off command's mutant bar with no spare (26 of 30, 17 of 20 in control logic,
against 85% and 70%) on the RTL of commit a9c9a68, and the partition left one survivor in 30 and
two in 20. Each survivor was worked through from the specification: a test where a port or
register shows the change, and an argument in the specification (Verification, "Mutants that no
bench run shows") where none can.

.. list-table::
   :header-rows: 1

   * - survivor
     - outcome
   * - ``lane_align``: ``pos_marker && !hit`` inverted (partition)
     - caught: ``lane_lock_loss`` puts a copy of the marker in the payload while the lost lane
       confirms its relock, and the lane must lock on the next marker
   * - ``lane_align``: ``hit`` stuck at 1 as the condition of the lock offset (partition)
     - caught: ``lane_reset`` stops the member's lane clocks during a confirm and returns with
       another bit rotation, and the lane must lock exactly one frame later
   * - ``lane_fifo``: ``core_request`` stuck at 0 (top)
     - caught: ``resets`` asserts ``core_rst_n`` 2.1 ns before P0's latest lane sends a marker
   * - ``lane_align``: ``found_valid`` loses its reset (partition)
     - argued: low after two reset cycles, and a lane reset lasts at least four
   * - ``lane_align``: a lane reset sets ``word_valid`` (top copy)
     - argued: the FIFO's write side is held until the reset handshake returns
   * - ``frame_sync``: the constant in the index clear
     - argued: every reader of ``index_zero`` waits for a valid beat that overwrites it
   * - ``read_sequencer``: the prime register's reset
     - argued: the primed beats always leave with ``odu_valid`` low, so the prime shows at no
       port (a weakness: the prime serves no visible function)
   * - ``protection_select``: the switch counter's saturation
     - argued: it shows after 65,533 changes of the selection, about 0.33 ms of traffic and 25 s
       of simulation; the command mutates a flattened copy, so the bench cannot preset the count
   * - ``settings_transfer``: the APB reset guard, two mutants
     - gone with the guard's old form: the guard's deadlock (``reset_overlap``) changed the RTL

Whole sign-off runs on the layouts of run G (:doc:`shift_timing_closure`):

.. list-table::
   :header-rows: 1

   * - level
     - before, all / control
     - now, all / control
     - survivors now
   * - ``member_rx``
     - 29 of 30 / 18 of 20
     - 30 of 30 / 19 of 20
     - ``found_valid`` reset (argued)
   * - ``realigner``
     - 26 of 30 / 17 of 20
     - 27 of 30 / 19 of 20
     - index clear, prime reset, switch counter saturation, ``word_valid`` reset (all argued)

The top's sample of mutants changed with its RTL, so its counts are not of the same 50 changes.
Coverage stays at 99.5% of lines and 99.3% of branches in the partition and 98.2% and 96.6% at
the top. The ten bench runs of the top take 19.1 s of simulation and the partition's twelve
15.9 s, inside the 40 s that the architecture allows.

Release 1.1
-----------

The whole sign-off runs of release 1.1 (:doc:`eco_release_1_1`) drew their mutants from the
patched RTL. The partition caught 30 of 30 and 19 of 20, with the ``found_valid`` reset of
``lane_align`` as its survivor again (argued above). The top caught 27 of 30 and 18 of 20. Four
survivors were those above, and one was new:

``lane_fifo``: ``core_request`` stuck at 0 in P0's lane 3 (control, number 104)
   The mutant is the one that ``resets`` caught in release 1.0. The lane FIFO's core side no
   longer asks the lane side to hold its writes during ``core_rst_n``, so the FIFO keeps the
   marker that P0's latest lane sends during the reset. In release 1.0 that stale marker split
   the next set and counted a deskew error. In release 1.1 the settling rule drops that overflow,
   so no port showed the fault. The mutant still moves which overflow the rule drops: with the
   stale marker the dropped one is the split, and without it the first real overflow after the
   release. ``release_at_markers`` now ends with ``core_rst_n`` across a marker of P0 with P0's
   lanes 24 words apart, beyond the tolerance, and reads ``MEMBER_ERRORS`` after each of the next
   three markers. The correct RTL reads 0, 1 and 3 (every set overflows twice at that skew, and
   the first overflow after the release is dropped). A copy of the patched RTL with the mutant in
   P0's lane 3 alone read 2 and 4 and failed::

       TRACE t=208786.3 kind=status member=P0 deskew_errors=2 frame=1
       TRACE t=215016.3 kind=status member=P0 deskew_errors=4 frame=2
       BENCH FAIL t=215016.3 P0 counted 2 deskew errors at its first marker set, not 1, after
         core_rst_n across the marker at 146880 with P0's lanes 24 words apart

   The check is tied to that lane being the late one: the same fault in a lane that is not late
   at that reset would still pass. The lane FIFO's own assertion ``a_no_overflow`` fires on the
   mutant in plain simulation, but the mutant check runs without the RTL's assertions.

In the release runs of :doc:`eco_release_1_1` the top caught 27 of 30 and 19 of 20 (one more
proved equivalent), with this mutant caught by ``release_at_markers``.

This shows a cost of the settling rule: one fault that split a set after a reset used to count at
once, and now shows only through which overflow is dropped.

Release 1.2
-----------

The whole sign-off runs of release 1.2 drew their mutants from its RTL with the clock gates, which
moved the draw. The partition caught 29 of 30 and 18 of 20, over the bars, with three survivors:
``accept`` stuck at 1 in the next word of a middle deskew slot, the captured fields' gate of
``oh_extract`` open in every cycle, and the ``found_valid`` reset of ``lane_align`` again (all
argued in the Specification, Verification). The top caught 24 of 30, two under the bar of 26, and
18 of 20 in control logic, with all eleven runs of its bench. Its survivors:

.. list-table::
   :header-rows: 1

   * - survivor
     - outcome
   * - ``frame_sync``: the constant in the index clear (W1)
     - argued, as for release 1.0
   * - a clock gate's test enable stuck at 1 (P1's deskew slot 16 of lane 0)
     - argued: the slot is then clocked in every cycle, as in release 1.1, and an empty slot's
       word is never read. The command's proof of equality did not end in its time at the top's
       size.
   * - ``read_sequencer``: the prime register's reset
     - argued, as for release 1.0
   * - ``protection_select``: the switch counter's saturation
     - argued, as for release 1.0
   * - ``dpll``: bit 2 of the loop error stuck at 0
     - not caught: the loop still settles, with the governing fill off its setpoint by up to four
       beats, which no top bench run measures
   * - ``frame_sync``: the miss count of multiframe lock adds 0 (P0)
     - not caught: multiframe lock is then never lost on a wrong MFAS, and the top bench sends
       wrong MFAS values to W0 and W1 only, while the mutant sits in P0's copy
   * - ``lane_align``: a lane reset sets ``word_valid`` (P1, control)
     - argued, as for release 1.0
   * - ``lane_deskew``: ``accept`` stuck at 0 in the first-free write of slot 13 (W1, lane 3, control)
     - not caught: the word is lost only when that lane holds 13 words before the take, which no
       top bench run arranges

The ``release_at_markers`` run catches ``core_request`` stuck at 0 in P0's lane 3 again. It was
missing from the top's run list for a while, when release 1.1's configuration went, and a run
without it left that mutant alive too. The testbench is locked for release 1.2, so none of the
survivors can get a run of its own, and the top's
mutant check stays open (signoff/pending). The three that were not caught are weaknesses of the
top bench: it measures no fill to the beat, sends no wrong MFAS to the protect members and no skew
that fills a deskew lane to 13 words.

Release 1.2, with a corner bench of the top
-------------------------------------------

Since the top bench is locked for release 1.2, the three gaps went into a bench of their own,
``realigner_corner_tb``, which the top's sign-off configuration lists as an extra bench. The
sign-off command counts an extra bench for coverage and mutants but not at a release. Its runs
(Specification, Verification) each failed on a copy of the RTL with the mutant made by hand:

.. list-table::
   :header-rows: 1

   * - run
     - mutant made by hand
     - first failure
   * - ``deep_skew``
     - slot 13's first-free write lost in W1's lane 3
     - ``output word at position 571200 of group P is 9a4fc103...00000000..., expected
       9a4fc103...9a4fc100...``
   * - ``protect_mfas``
     - P0's multiframe miss count adds 0
     - ``MEMBER_STATUS of P0 is 0x0000b4ff, expected 0x0000003f under 0x000000ff, after 2 faulty
       headers of P0 and 1 of P1``
   * - ``loop_accuracy``
     - bit 2 of the loop error stuck at 0
     - ``governing fill 541 (W0 543, W1 541), outside 536 +/- 1``

The runs take about 10 s together in Verilator and pass on the RTL in the simulator
(``make sim-extra-realigner``). A first version led P1's lane 0 by 16.25 words (18.6 ns), which
also caught the clock gate survivor (slot 16 of that lane clocked in every cycle). That is beyond
the 18.32 ns tolerance and aligns only in some phase orders, so the run now leads that lane by
the tolerance, and the clock gate mutant survives it. At that skew the leading lane holds 17
words at most, since with every lane on one period the latest lane crosses a cycle late only
when its next word does too.

The mutant check with both benches (``signoff run signoff/realigner.toml --only
bench,coverage,gatesim,mutants``, commit 522dded) caught 26 of 30 and 19 of 20, on the bar of 26
and over that of 14, and the pending row went. The command also reports the locked bench alone,
which is what a release counts: 80.0% and 90.0%, so a release run still fails the top's mutant
check. The survivors:

.. list-table::
   :header-rows: 1

   * - survivor
     - outcome
   * - ``frame_sync``: the constant in the index clear (W1)
     - argued, as for release 1.0
   * - a clock gate's test enable stuck at 1 (P1's deskew slot 16 of lane 0)
     - argued again: a held word in slot 16 is lost, but only beyond the skew tolerance. The
       command's own analysis of test-pin mutants did not end in its time at the top's size
       (27 s of CPU, also with ``patience`` = 4, which left that limit as it was)
   * - ``read_sequencer``: the prime register's reset
     - argued, as for release 1.0
   * - ``protection_select``: the switch counter's saturation
     - argued, as for release 1.0
   * - ``lane_align``: a lane reset sets ``word_valid`` (P1, control)
     - argued, as for release 1.0

Three probes went with this work. Leads of 15.5 to 16.0 words on the leading lane of every
member, and six member delays at 16.0 and 15.9 words, all aligned with every word in place, so
the alignment phase's 17 entries (``DESKEW_DEPTH + 1``, one fewer than once aligned) were not
seen to overflow inside the tolerance. The error of the loop at rest was 0 or +1, never -1. After
the 24-beat raise the overshoot of about 3.4 beats took about 10 us to fall inside one beat, five
of the fast loop's 2 us time constants.

Release 1.2, with the release bars
----------------------------------

Once the power measurements of release 1.2 were recorded, the benches could change again, and a
release counts only a level's own bench. The three cases of ``realigner_corner_tb`` became one
run of ``realigner_tb``, ``corner_cases`` (Specification, Verification), and the corner bench
went. The run holds the full skew on its first line, and the loop accuracy and then the MFAS
faults on a second line at 100 ppm with the fast loop settings, which saves a third power-up. The
MFAS case therefore no longer runs at 0 ppm with its own delays. Each case failed again on a copy
of the RTL with its mutant made by hand, where a mutant in one member only sits in a renamed copy
of that member:

.. list-table::
   :header-rows: 1

   * - case
     - mutant made by hand
     - first failure
   * - full skew
     - slot 13's first-free write lost in W1's lane 3
     - ``output word at 571200 is 9a4fc103000000009a4fc101...``, 457 errors, once W is selected
   * - loop accuracy
     - bit 2 of the loop error stuck at 0
     - ``governing fill 541 (W0 543, W1 541), outside 536 +/- 1``
   * - MFAS faults
     - P0's multiframe miss count adds 0
     - ``MEMBER_STATUS of P0 is 0x00008dff, expected 0x0000003f under 0x000000ff, after 2 faulty
       headers of P0 and 1 of P1``

``member_rx_tb`` now checks the ``oh_`` fields in every cycle of every run, at the falling edge
of the clock: they change only in a cycle with ``oh_update`` or in the clear by ``core_rst_n``,
and every update shows a header with a good CRC. The captured fields' gate held open failed 11 of
the 12 runs (all but ``scan``, which sees no header), first with ``oh_ fields changed without
oh_update``. A narrower copy that opens the gate only on a header whose CRC fails passed the
workload and failed ``crc_errors`` (``oh_ fields ... went from 02 91 84 82 b1 a3a05 to 03 92 84 83
b0 a3a07 without oh_update``).

The alignment case at the edge of the tolerance was probed in a copy of ``lane_deskew`` with a
counter of the lanes' entries, the earliest lane at +100 ppm:

.. list-table::
   :header-rows: 1

   * - leading lane ahead by
     - most entries while aligning / once aligned
     - last slot written
   * - exactly 16 words
     - 17 / 17
     - no
   * - 16 words and 5 ps (the latest lane's crossing loses a cycle)
     - 17 / 17, also in a cycle without a take
     - no
   * - 16.12 words (140 ps more)
     - 17 / 17
     - no
   * - 16.13 words (150 ps more)
     - 17 / 18
     - yes
   * - 16 words at the markers, the lanes drifting at -100 ppm in turn for 1,310 words
     - 17 / 18, with words up to 16.26 words (18.6 ns) behind in mid-frame
     - yes

The last row keeps every clock inside its 100 ppm but puts words beyond the tolerance, so it was
not made a run. The Specification (Deskew tolerance) derives the 18.46 ns bound, and the last
slot's enable stays a gap of the benches within the tolerance. Two more copies of the partition's
RTL showed what the benches do catch: the last slot's write never enabled in all lanes, and slot
16's clock gate test enable at 1 in all lanes, each failed ``tolerance`` and ``tolerance_reverse``
(``beat ... out of order``) in their last step, one word beyond the tolerance. The same mutants
in lane 0 alone passed every run that was tried (workload, both tolerance runs, ``skew_beyond``
and ``lane_reset``).

Every other run of both benches gave the same log as before, apart from the simulator's closing
lines of time and speed, the workload runs among them. The mutant and coverage checks of both
levels (``signoff run --only lock,design,bench,coverage,mutants``, commit e02ebe7) gave:

.. list-table::
   :header-rows: 1

   * - level
     - mutants, all / control
     - coverage, lines / branches
     - survivors
   * - ``member_rx``
     - 29 of 30 / 19 of 20
     - 99.5% / 99.3%
     - ``accept`` stuck at 1 in slot 13's next word (lane 1), ``found_valid`` reset (both argued)
   * - ``realigner``
     - 26 of 30 / 19 of 20
     - 98.4% / 96.8%
     - index clear (W1), slot 16's clock gate test enable (P1 lane 0), prime reset, switch counter
       saturation, ``word_valid`` reset (P1, control), all argued

The top's own bench now meets the release bar of 26 with no spare. The runs of both benches take
longer than the 40 s that the sign-off command asks for: 59.8 s for the partition and 57 to 66 s
for the top in Verilator on an idle machine, and 66 s and 89 s inside the sign-off runs. The
clock gates are not the cause: the partition's bench on the RTL just before them (commit
bca508f) took 55.0 s, measured beside a layout run. The release 1.1 record gave 26.5 s for those
runs, and its later runs, which release the lanes and the core next to the markers, are now the
longest (``lane_reset`` 24.6 s, ``core_reset`` 9.0 s, and ``release_at_markers`` 18.5 s at the
top). No run was shortened in this work.
