Release 1.4: five defects of release 1.3's function
===================================================

Release 1.4 mends five defects that runs of both levels from their ports found in release 1.3's
RTL and constraints, and lays both levels out again from RTL with release 1.3's flow. Each defect
was mended where its cause lies, each has a test in the level's own bench that fails on release
1.3's RTL and passes on the mended RTL, and the layouts keep release 1.3's outlines, pins and
floorplan. One flow change came with the new layout: a wire that the repair leaves over a slew
limit gets a buffer halfway along it (Layout).

Defects and their tests
-----------------------

**A lane reset just before the lane's marker cost the relock a frame** (``lane_align``). The upper
word of the marker search window had no reset and loaded only on a valid word, so it kept the last
word taken before a lane reset. When that word held the marker, the first valid word after the
release completed a window that matched at a wrong position, the confirm step spent a frame there,
and the lane locked at the third marker after the release in place of the second. The window's
upper word is now cleared by the lane reset. The marker's leading bit is a one, so a cleared word
can never take part in a match. The ``lane_reset`` run of ``member_rx_tb`` now ends with six
rounds of resets one to two and a half lane words before the end of a lane's marker. On release
1.3's RTL it fails at the four points with rotations 0 to 2 (the other two points, at rotations 9
and 31, pass on release 1.3 as well, since the line code there keeps the stale word and the first
new word from forming a marker)::

   BENCH FAIL t=492687.1 lane 0 reset 1.00 lane words before the end of marker 413440 at
     t=480217.046 with rotation 0, held 100 cycles, released t=480330.987: stat_lane_locked not
     back by t=492687.095, 12.0 ns after the end of marker 424320, the second after the release
   BENCH FAIL t=517589.7 lane 2 reset 1.50 lane words before the end of marker 435200 ...
   BENCH FAIL t=567424.0 lane 3 reset 1.25 lane words before the end of marker 478720 ...
   BENCH FAIL t=592331.0 lane 2 reset 2.00 lane words before the end of marker 500480 ...
   BENCH FAIL 4 errors

On the mended RTL these lanes relock 6.2 to 8.0 ns after the end of the second marker.

**After a raise held at the other group's upper guard, that group left its band** (``dpll``,
``fill_monitor``). The raise stopped on the other group's present fill reaching GUARD.HIGH - 16.
That fill trails a slewing setpoint by up to 11.8 beats, so the setpoint had already run ahead,
the fill then caught up and overshot, and each dither of the fill below the limit at a slew tick
let one more step through. The rules that watch the other group's upper guard (the stop of a raise,
the goal of T and the downward move) now judge where that group will settle: the setpoint plus its
high member fill minus the governing group's fill, registered together with group lock. A stopped
raise goes on only when that figure is four beats below the limit. The new ``rate_control`` run
of ``realigner_tb`` (case ``raise_at_guard``) fails on release 1.3's RTL::

   BENCH FAIL t=133336.3 22 output words lost with P selected, the first after position 98549,
     while W's setpoint rose against P's upper guard
   BENCH FAIL t=134056.3 fill of P0 is 961, outside GUARD 64 to 960, with SETPOINT 445 and W at 450
   BENCH FAIL t=135496.3 SELECTED reads none with P at 960 and 960 and SETPOINT 445
   BENCH FAIL t=136216.3 read position stepped 465 beats across a gap of 19 cycles, 449 more than
     the line rate gives, ...

On the mended RTL the raise stops at SETPOINT 434 and P's fill peaks at 949.

**A member that regained lock while no group was selected reloaded p_r** (``fill_monitor``).
Group lock rose one cycle after the member's ``beat_locked``, while the member's first new beat
reaches the group's fill and band flags two to three cycles later. In between the relocked member
showed the fill of its write position from before the loss, and the read rate control reloaded
``p_r`` from a group that sat inside the band. Four flags per member now travel in step with the
fill pipeline from the first beat of the present lock, and group lock and eligibility take the
last one, five cycles after that beat. Case ``relock_without_selection`` fails on release 1.3's
RTL::

   BENCH FAIL t=203093.5 read position step across the gap with no group locked is 23521,
     expected 23340 +/- 20
   BENCH FAIL t=205806.3 W fill after W0 relocked is 511, expected 691 +/- 4

On the mended RTL W's fill stays at 692 to 693.

**A governing member that stopped delivering beats moved the other group's fill** (``dpll``,
``fill_monitor``). A member without beats keeps ``beat_locked`` for 32 cycles, and the error kept
for the hand-over took every one of those cycles, in which the fill falls by 0.87 beat a cycle.
The fill monitor now marks a group's fill as current while both members took a beat at one of
their last two write position updates, and the kept error is taken only from current fills. Case
``governor_stops`` fails on release 1.3's RTL::

   BENCH FAIL t=243096.3 SETPOINT 960 with P governing, P's fill was 935 when W0 stopped
   BENCH FAIL t=243096.3 fill of P0 moved from 936 to 940 2.7 us after W0 stopped, with SETPOINT 960
   BENCH FAIL t=243096.3 fill of P1 moved from 935 to 939 2.7 us after W0 stopped, with SETPOINT 960

On the mended RTL SETPOINT stays at 935. The cases pass only with their own fix: the relock case
from the fill monitor's commit, the raise case from the upper-guard commit and the stop case from
the kept-error commit, each run on the RTL of that commit.

**A false reason in the partition's functional constraints.** The comment on ``scan_out`` said
that the top takes these outputs into scan data pins alone. The top wires them to its own
``scan_out`` ports, which its constraints time. The comment is corrected and the budget is
unchanged. No test applies to a comment.

The failing lines above are from Verilator, and the simulator printed the same lines. Both benches
pass every run on the mended RTL in both simulators. The run list stays at twelve per level, the
most that the sign-off command takes, so the partition's rounds join ``lane_reset`` and the top's
``reset_meets_write`` now opens ``reset_overlap`` to make room for ``rate_control``.

Layout
------

Both levels were built from RTL with release 1.3's scripts and settings on six threads. The
floorplan stages give the same outlines and pins as release 1.3's, compared on their DEF. The
mended RTL adds 13 cells to the partition's synthesis (17,054) and 417 to the top's (17,156),
mostly the fill monitor's flags and the loop's headroom registers.

The first full build (commit 926ff5f) gave the partition SIGNOFF PASS and failed the top on three
checks. The electrical check read one pin over its slew limit in every mode and corner::

   fail slew/func/SS: 1 pins over; worst u_status_snapshot.u_capture_gate.u_icg/ENA 0.3533 ns (at most 0.32)

The tree builder had moved the status snapshot's capture clock gate from (75, 74) um, beside the
logic that drives its enable, to (236, 79) um near its tree, and the repair on routed wires had
buffered the 161 um enable wire at its driver alone with a BUFx16f (388 ps in the flow's own
extraction, against its ECO limit of 256 ps). The ECO stage now gives each load still over its
slew limit after the repair, and more than 40 um from its driver, a BUFx4f halfway along the wire,
placed and routed at once. On that build it split two wires (the gate's enable and one at 256.2
ps), and the ECO then ended with no net over a limit and worst setup 18.2 ps. The ECO stage was
redone alone on the routed database, since a stage is redone only when its inputs change, and the
partition's layout came out unchanged. The record check failed on the top's synthesis size, wire
length and excepted endpoints, which the mended RTL moves, and both levels were run again with
``--record``. The mutant check of the top caught 25 of 30, which the bench then answered
(Sign-off).

.. list-table:: Release 1.3 against release 1.4 (sign-off and our own checks)
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - partition setup, hold (sign-off)
     - +91.7 ps, +9.2 ps
     - +95.3 ps, +9.9 ps
   * - top setup, hold (sign-off)
     - +22.2 ps, +7.4 ps
     - +20.5 ps, +6.6 ps
   * - flat setup at SS, hold at FF func and shift
     - +16.1, +13.7, +9.5 ps
     - +19.0, +11.0, +10.1 ps
   * - core_clk skew, insertion at SS
     - 64.7 ps, 500.8 ps
     - 96.7 ps, 503.2 ps
   * - top's hold cells, repair buffers
     - 3,257, 10,638
     - 5,339, 8,050
   * - partition power, top's own logic, top
     - 4.685, 6.030, 119.684 mW
     - 4.748, 5.931, 119.823 mW
   * - SLVT share, partition and top
     - 1.13%, 4.32%
     - 1.43%, 3.76%
   * - IR drop, partition and top
     - 0.16%, 0.55%
     - 0.15%, 0.40%
   * - spare cells, partition and top
     - 352 (11.9 um), 363 (36.5 um)
     - 352 (11.9 um), 374 (37.0 um)

The top's ``core_clk`` tree came out with its own registers from 424.9 to 503.2 ps at SS and the
partitions' registers from 406.6 to 423.8 ps, so the skew over both levels is 96.7 ps against the
limit of 100 ps. At clock tree time the partitions' registers stood at 419 to 429 ps against the
top's mean of 391 ps, so the flow added no delay cells ahead of their pins, and the top's own
registers then spread later on the routed wires. The top's hold cells rose from 3,257 to 5,339
and its repair buffers fell from 10,638 to 8,050. The wider spread of the top's tree is the likely
cause of the hold cells, but we did not trace them by path class, since this release changes the
function only.

Sign-off
--------

The release run was ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of 375d862 beside
the locked limits, in 46 min 34 s, with CI on another clean clone of the same commit beside it. It
built both levels from RTL to GDS and ended with ``signoff: 0 steps failed``::

   SIGNOFF PASS member_rx: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS realigner: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Our own checks passed 9 of 9, the hand-off has 42 files and the view check passed (within 3.8 ps,
one class explained). Both levels' GDS are bit for bit those of the trial build above, and every
recorded figure matched. CI passed 10 of 10 steps in 11 min 19 s with an empty HOME.

The first run of the mutant check on the mended RTL, with the three new cases already in the top's
bench, caught 25 of the 30 mutants that the new RTL draws, one short of the bar::

   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   note: survivor 3 (all): rtl/dpll.sv:106: u_dpll.settling inverted

With the inverted flag the settle counter goes to 15 on the first cycle and holds there, so at rest
the flag reads as in the design, and only the settle window after a reload is lost: the reload is
repeated at +0, +2 and +4 cycles and a group is selected 5 cycles after it, not 16. A check that
every output word leaves no sooner than ``GUARD.LOW + 1`` cycles after its group's signal fail last
cleared, with a case in ``outside_band`` that reloads ``p_r`` from a group outside its band and
fails that group two cycles later, catches it::

   BENCH FAIL t=24145.5 word at 1391382 from group W 8 ns after its signal fail cleared, before its
     stale beats can have been read

The release run then gave 26 of 30 and 19 of 20 at the top, and 29 of 30 and 19 of 20 in the
partition. The other survivors (``index_zero`` set on a clear, the read sequencer's prime, the
switch count's saturation, slot 16's test enable and ``word_valid`` set by a lane reset) are argued
in the Specification (Mutants that no bench run shows). A slew-rate check at DPLL_SLEW = 255 was
added to ``corner_cases`` first, on the reading that the inverted flag skips slew steps; it does
not, and the check catches no drawn mutant, but it is the only test of the slew rate and stays.

What was not done or not met
----------------------------

- The top's bench meets the mutant bar with no spare, and the case that catches the settle flag
  does so only for P failing one or two cycles after W0's fail clears.
- The partition's test of a lane reset just before the marker fails on release 1.3 only at
  rotations 0 to 2; at the other rotations of its traffic no false marker forms.
- The top's cases read fills from status snapshots about every 0.7 us, and the stop of a governing
  member is tested by a valid held low, not by a stopped clock.
- The top's bench takes 51.7 s in Verilator, over the 40 s asked for; the partition's 30.9 s.
- The top's ``core_clk`` skew over both levels is 96.7 ps of the 100 ps allowed, and its hold
  cells rose to 5,339. Neither was traced by path class.
- The top's own logic takes 5.931 mW, 0.058 mW over release 1.2's, a goal of release 1.3 that
  stays missed.
- No test applies to the corrected constraint comment.
