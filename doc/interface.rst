Interface
=========

This page defines what is seen at the ports and registers of the two levels, ``member_rx`` and
``realigner``. A testbench written from this page alone must be able to check the block. All times
are in ``core_clk`` cycles unless a unit is given, and all fills and positions are in member beats
of 128 bits.

Lane stream format
------------------

Each lane carries one 32-bit word per ``rx_lane_clk_N`` cycle in which ``rx_lane_valid_N`` is high.
Words with valid low are ignored. The serial order is most significant bit first, so the lane's
bit stream is the concatenation of its words, each from bit 31 down to bit 0. The PHY does not
know the word boundary, so the received words can be rotated by any of 32 bit offsets against the
FlexO words. The offset is constant while the lane is up.

A FlexO frame (ITU-T G.709.1, "Flexible OTN short-reach interfaces", clause 8) is 5,440 beats.
Beat ``b`` of a frame carries one 32-bit word from each of the four logical lanes, so every lane
carries 5,440 words a frame. This block uses the following view of the frame header.

.. list-table:: Frame header as seen by the block
   :header-rows: 1

   * - beat
     - logical lane 0 word
     - logical lane 1 word
     - logical lane 2 word
     - logical lane 3 word
   * - 0
     - marker, lane 0
     - marker, lane 1
     - marker, lane 2
     - marker, lane 3
   * - 1
     - ``{MFAS[7:0], STAT[7:0], IID[7:0], MAP[7:0]}``
     - ``{GID[19:0], 4'b0, AVAIL[7:0]}``
     - management channel, passed through
     - ``{16'b0, CRC[15:0]}``
   * - 2 to 5,439
     - payload and FEC parity, passed through
     -
     -
     -

The lane marker is ``32'h9A4F_C100 | n``, where ``n`` (0 to 3) is the logical lane number. Every
rotation of a marker by 1 to 31 bits differs from each of the four markers in at least 10 bits, so
a rotated marker is never taken for a marker at another offset.

``CRC`` is CRC-16 with the polynomial x^16 + x^12 + x^5 + 1 and an initial value of zero, over the
112 bits of beat 1 that precede it, taken from lane 0 bit 31 to lane 3 bit 16. ``MFAS`` counts
frames from 0 to 255 and wraps (G.709.1 clause 9.2.1).

The position of beat ``b`` of the frame with multiframe count ``MFAS`` is
``p = MFAS * 5440 + b``, from 0 to 1,392,639. Because 1,392,640 = 1,360 x 1,024, ``p mod 1024`` runs
on without a step across the multiframe wrap.

``member_rx`` ports
-------------------

Lane ports sit on the south edge and the rest on the north edge. Every ``beat_``, ``stat_`` and
``oh_`` output is registered in ``core_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``rx_lane_clk_N`` (N = 0 to 3)
     - in
     - 1
     -
     - recovered clock of physical lane N, 873.5 MHz +/-100 ppm
   * - ``rx_lane_rst_n_N``
     - in
     - 1
     - async
     - lane reset, active low
   * - ``rx_lane_data_N``
     - in
     - 32
     - ``rx_lane_clk_N``
     - lane word
   * - ``rx_lane_valid_N``
     - in
     - 1
     - ``rx_lane_clk_N``
     - lane word is valid
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``beat_data``
     - out
     - 128
     - ``core_clk``
     - member beat, logical lane ``l`` in bits ``[32*l+31:32*l]``
   * - ``beat_valid``
     - out
     - 1
     - ``core_clk``
     - ``beat_data`` holds a beat; while low, ``beat_data`` is undefined
   * - ``beat_pos``
     - out
     - 21
     - ``core_clk``
     - position ``p`` of the beat, meaningful while ``beat_locked`` is high
   * - ``beat_locked``
     - out
     - 1
     - ``core_clk``
     - multiframe locked and beats arriving (see Lock and loss)
   * - ``stat_lane_locked``
     - out
     - 4
     - ``core_clk``
     - marker lock of each physical lane
   * - ``stat_deskew_aligned``
     - out
     - 1
     - ``core_clk``
     - all four lanes are deskewed and delivering beats
   * - ``stat_frame_locked``
     - out
     - 1
     - ``core_clk``
     - frame lock
   * - ``stat_mf_locked``
     - out
     - 1
     - ``core_clk``
     - multiframe lock
   * - ``stat_lane_map``
     - out
     - 8
     - ``core_clk``
     - logical lane number of physical lane N in bits ``[2*N+1:2*N]``
   * - ``stat_crc_error``
     - out
     - 1
     - ``core_clk``
     - one-cycle pulse for each frame whose header CRC fails while frame locked and
       ``cfg_crc_check`` is high
   * - ``stat_deskew_error``
     - out
     - 1
     - ``core_clk``
     - one-cycle pulse for each overflow of a lane's deskew FIFO and for each complete marker set
       with a duplicate lane number. It is not raised for the first overflow after a reset or a
       regain of lock. Lock and loss gives the number of overflows of a marker set at each skew
       beyond the tolerance.
   * - ``oh_mfas``, ``oh_stat``, ``oh_iid``, ``oh_map``, ``oh_avail``
     - out
     - 8 each
     - ``core_clk``
     - header fields of the last frame with a good CRC, read while frame locked
   * - ``oh_gid``
     - out
     - 20
     - ``core_clk``
     - group identification of the same frame
   * - ``oh_update``
     - out
     - 1
     - ``core_clk``
     - one-cycle pulse when the ``oh_`` fields take a new frame's values
   * - ``cfg_frame_loss``
     - in
     - 3
     - ``core_clk``
     - consecutive bad frames that drop frame and multiframe lock, 1 to 7 (0 reads as 1)
   * - ``cfg_crc_check``
     - in
     - 1
     - ``core_clk``
     - count and act on header CRC errors (while low, every header counts as good)
   * - ``test_clk``
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - ``scan_mode``
     - in
     - 1
     - static
     - selects ``test_clk`` at every clock root and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``test_clk``
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - ``test_clk``
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``test_clk``
     - chain outputs, low in the RTL until the chains are stitched

``realigner`` ports
-------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``rx_lane_clk_N``, ``rx_lane_rst_n_N``, ``rx_lane_data_N``, ``rx_lane_valid_N`` (N = 0 to 15)
     - in
     - 1, 1, 32, 1
     - ``rx_lane_clk_N`` (reset async)
     - lane N is lane ``N % 4`` of member ``N / 4`` (W0, W1, P0, P1)
   * - ``odu_data``
     - out
     - 256
     - ``core_clk``
     - ``{member 1 beat, member 0 beat}`` of the selected group at ``p_r``
   * - ``odu_valid``
     - out
     - 1
     - ``core_clk``
     - ``odu_data`` holds the beats at the next read position; while low, ``odu_data`` is
       undefined
   * - ``odu_mf_start``
     - out
     - 1
     - ``core_clk``
     - with ``odu_valid``, the word is at ``p_r = 0``; low while ``odu_valid`` is low
   * - ``signal_fail``
     - in
     - 4
     - ``core_clk``
     - signal fail of W0, W1, P0, P1 (bits 0 to 3), from the line's defect monitors
   * - ``apb_clk``, ``apb_presetn``
     - in
     - 1
     -
     - APB clock (100 MHz) and reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - in
     -
     - ``apb_clk``
     - APB3 requester signals
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     -
     - ``apb_clk``
     - APB3 completer signals
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     -
     - core clock and reset, active low
   * - ``test_clk``, ``scan_mode``, ``scan_en``
     - in
     - 1
     -
     - as at ``member_rx``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40
     - ``test_clk``
     - chains 0 to 7 are the top's own, 8 to 39 are eight per partition from W0 to P1

Output stream
-------------

The output is a stream of words at consecutive read positions ``p_r``, ``p_r + 1`` and so on,
modulo 1,392,640, with one word for each cycle in which ``odu_valid`` is high. There is no
backpressure. Over a long window ``odu_valid`` is high in 0.8735 of the cycles (about 7 of 8),
which carries 223.6 Gb/s. The word at position ``p`` holds, in ``odu_data[127:0]``, the
beat that member 0 of the selected group received at position ``p``, and in ``odu_data[255:128]``
the beat of member 1. ``odu_mf_start`` is high with the word at ``p = 0``.

``odu_valid`` stays low while no group is selected. The read position keeps advancing while it is
low, so the stream resumes at a later position without a slip of either buffer.

Lock and loss
-------------

A lane is marker locked after a marker is found at one bit offset and found again at that offset
5,440 words later. It loses lock after three consecutive frames without its marker at the expected
word. The lane map (``stat_lane_map`` and the crossbar) is taken from each complete marker beat
whose four lane numbers differ, and is the identity map after a core reset.

The member is deskew aligned when every lane is marker locked and the four lanes' markers have
been taken together. Alignment takes the first complete set of markers, which can be the set that
completes the last lane's lock, and a lane that is still hunting never counts as skew. A lane whose
words arrive more than the deskew tolerance after the earliest lane and too late to align (see the
bounds below), or two lanes that carry the same logical lane number, raise ``stat_deskew_error``,
and the member starts alignment again at the next markers.

A reset can split a marker set, so the first overflow after it is not counted (release 1.1). The
member is settling from the assertion of ``core_rst_n``, from the assertion of any of its
``rx_lane_rst_n_N``, and in every cycle in which ``stat_lane_locked`` is not all ones. Settling ends
in the first cycle in which all four lanes hold a marker at the head of their deskew FIFO (a
complete set, aligned or with a duplicate lane number), or in the first cycle in which a lane
overflows while all four lanes are locked. That overflow, and only that one, restarts alignment
without ``stat_deskew_error`` and without a step of the deskew error count. The member aligns at
the first complete set of markers after it, as it would have without the rule.

So after each release of a reset, and after each regain of lock, only the first overflow with all
four lanes locked goes without a count. Every other overflow of a lane's deskew FIFO is counted.

How many times a marker set overflows depends on the skew between the earliest lane and the latest,
in lane words of 1.145 ns. The earliest lane overflows when its word ``DESKEW_DEPTH + 1`` places
behind its marker arrives, if the latest lane's marker has not reached its FIFO in an earlier
cycle. Alignment restarts one cycle later, and the restart flushes every lane FIFO, with any word
that reached it in the overflow cycle or in the restart cycle. A lane whose marker reaches its FIFO
after that holds the marker at its head while the following words gather behind it, and overflows
in turn when its word ``DESKEW_DEPTH + 1`` places behind the marker arrives. Each lane's words
reach the deskew at the first ``core_clk`` edge after their lane edge, so the cycles, and with them
the bounds below, are derived from the skew and the phase of the lane clocks against ``core_clk``:

- Up to ``DESKEW_DEPTH`` words every set aligns (Specification, Deskew tolerance). From there to
  ``DESKEW_DEPTH + 1`` words a set aligns or overflows once, by the phase, and the member stays
  aligned once it has aligned.
- From ``DESKEW_DEPTH + 1`` to about ``DESKEW_DEPTH + 1.9`` words no set aligns and every set
  overflows once. The latest lane's marker is less than two core cycles behind the earliest lane's
  word ``DESKEW_DEPTH + 1``, so it reaches its FIFO in the cycle of the overflow or the next, and
  the restart flushes it with the other lanes' words.
- From about ``DESKEW_DEPTH + 1.9`` to about ``DESKEW_DEPTH + 2.75`` words a set overflows once or
  twice, by the phase.
- From about ``DESKEW_DEPTH + 2.75`` to about ``2 * DESKEW_DEPTH + 3.75`` words every set
  overflows twice. The latest lane's marker arrives after the restart and that lane overflows in
  turn. The two pulses of a set are about the skew apart, and the next pair comes a frame later.
- Beyond about ``2 * DESKEW_DEPTH + 3.75`` words a set overflows twice or more. A third overflow
  comes when a lane between the earliest and the latest also catches its marker after the first
  restart and overflows at least two core cycles before the latest lane's marker reaches its FIFO.
  Each of these two steps needs more than about ``DESKEW_DEPTH + 1.9`` words between the markers
  of its two lanes. Each lane overflows once at most, so a set overflows four times at most, which
  needs more than about ``3 * DESKEW_DEPTH + 5.6`` words.

At the built depth of 16 the bounds are 16, 17, about 17.9, about 18.75 and about 35.75 words
(40.9 ns). A synchronizer that resolves a metastable sample late delays that lane's word by one
core cycle, which moves the bounds for that set by about 0.9 words.

The first overflowing set after a release or a regain of lock counts one less than it overflows, so
a set that overflows once then counts none, and the skew shows in the count from the next set, a
frame later. A duplicate lane number is counted at the first complete set also while settling. The
rule has a limit: if a lane reset or a loss of lock comes again before the next marker set, every
attempt is a first one and a skew beyond the tolerance is never counted. The member then shows as
not deskew aligned in ``MEMBER_STATUS``, and ``beat_locked`` stays low. Release 1.0 has no settling
rule and counts one deskew error for a split set.

A frame whose marker beat lacks one lane's marker counts as a bad frame, but its header is still
read at beat 1 and updates the ``oh_`` fields when it is good. Frame lock is gained after two
consecutive marker beats 5,440 beats apart, and lost after
``cfg_frame_loss`` consecutive frames whose marker beat is missing or misplaced, or whose header CRC
fails while ``cfg_crc_check`` is high. Multiframe lock is gained when two consecutive good headers
carry MFAS values that step by one, and lost after ``cfg_frame_loss`` consecutive frames with an
unexpected MFAS, or when frame lock is lost. A header whose CRC fails while ``cfg_crc_check`` is
high counts as an unexpected MFAS.

``beat_locked`` follows multiframe lock. When the member delivers no beat for 32 consecutive core
cycles, or when any of its lane resets is asserted, frame lock and multiframe lock are dropped at
once, so ``beat_locked`` falls within three core cycles and rises again only with a new multiframe
lock. Multiframe lock and ``beat_locked`` rise at beat 16 of the frame whose header completes the
lock. ``stat_lane_locked`` reads 0 during a core reset, although the lane aligners stay locked,
and shows the aligners' lock again within four core cycles of the release.

Reset behaviour
---------------

Every reset is asynchronous at its port and synchronized into its own domain, where it acts
synchronously. A reset must be held for at least four cycles of its own clock, with that clock
running.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what it leaves alone
   * - ``rx_lane_rst_n_N``
     - lane N's marker lock and aligner, both sides of its lane FIFO, its deskew lane, and the
       member's deskew alignment, frame lock and multiframe lock
     - the member's other lanes, the other members, the top
   * - ``core_rst_n``
     - everything in ``core_clk`` at both levels: deskew, frame and multiframe lock, the deskew
       buffers' pointers, the DPLL, the selector, counters, and the settings in force; the write
       side of every lane FIFO is held until the core has left reset
     - the lane aligners (they stay locked), the APB registers
   * - ``apb_presetn``
     - the APB registers to their reset values
     - the settings in force in ``core_clk``, which change only on a settings write (see Settings
       transfer)

Each side of a lane FIFO stays in reset until the other side has acknowledged the reset, so a
pointer is never sampled while the other side is half reset. Lane words that arrive while lane N
or the core is in reset are dropped. After a release of ``rx_lane_rst_n_N`` the marker search
takes the lane words from the one sampled at the third rising edge of ``rx_lane_clk_N`` after the
release (the fourth when the reset synchronizer resolves late), and the lane relocks at the next
two markers whose first word is sampled at that edge or later. After ``core_rst_n`` the aligners
stay locked, and the first word after the lane FIFO's write side is released is taken like any
other.

APB registers
-------------

The APB3 completer answers every transfer with ``apb_pready`` high in the access phase, so a
transfer takes two ``apb_clk`` cycles. Addresses are byte addresses of 32-bit registers and must be
word aligned. A read or write to an unlisted address, or to an address with ``apb_paddr[1:0]`` not
zero, completes with ``apb_pslverr`` high and no effect, and reads return zero. Writes to read-only
registers are ignored with ``apb_pslverr`` low. Unused bits read as zero.

.. list-table:: Identification and settings (read-write unless marked)
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - description
   * - 0x000
     - ``ID``
     - [31:0]
     - 0x4D52_0001
     - read-only identification
   * - 0x004
     - ``CONTROL``
     - [0] ``SELECT``
     - 0
     - preferred group, 0 working, 1 protect
   * - 0x008
     - ``FILL_TARGET``
     - [9:0]
     - 512
     - fill target T in beats, from ``LOW + 13`` to ``HIGH - 16``. The governing fill dithers by
       one beat and overshoots T by up to 11.8 beats after a downward move, and a raise stops
       where the other group would settle at ``HIGH - 16``. Other values are forbidden
   * - 0x00C
     - ``GUARD``
     - [9:0] ``LOW``, [25:16] ``HIGH``
     - 64, 960
     - guard band; a fill inside it satisfies LOW <= fill <= HIGH. LOW must be 8 or more, because
       reads run up to three beats ahead of ``p_r`` and a group is dropped a few cycles after its
       fill leaves the band. HIGH must be at most 1,016, since a fill above about 1,020 reads a
       word that has been written over, and ``HIGH - LOW`` at least 29, so that T has a legal
       value. Other values are forbidden
   * - 0x010
     - ``DPLL_GAIN``
     - [5:0] ``KP``, [13:8] ``KI``
     - 34, 18
     - proportional and integral shifts of the loop filter. KI must be even, from 18 to 26, and
       ``KP = KI/2 + 25``, which gives a damping of exactly 1 and a time constant from 32.8 us
       down to 2.0 us. Other values are forbidden
   * - 0x014
     - ``DPLL_SLEW``
     - [15:0]
     - 1024
     - cycles per beat of setpoint movement (the slew limit), 0 reads as 1. It must be at least
       ``2^((48 - KI)/2) / 32``, that is 1024 at KI = 18 and 64 at KI = 26, which holds the
       fill's lag and overshoot to 11.8 beats. Smaller values are forbidden
   * - 0x018
     - ``GOVERN``
     - [7:0] ``HYST``, [31:16] ``DWELL``
     - 16, 1024
     - fill difference in beats and time in cycles that move governance to the other locked group
   * - 0x01C
     - ``MEMBER_CFG``
     - [2:0] ``FRAME_LOSS``, [4] ``CRC_CHECK``
     - 3, 1
     - driven to every member's ``cfg_frame_loss`` and ``cfg_crc_check``
   * - 0x020
     - ``SETTINGS_STATUS``
     - [0] ``PENDING``
     - 0
     - read-only; a settings transfer to the core has not been acknowledged yet

.. list-table:: Status (read-only, sampled from ``core_clk``)
   :header-rows: 1

   * - address
     - name
     - bits
     - description
   * - 0x040
     - ``STATUS``
     - [1:0] ``SELECTED``, [2] ``GOVERNING``, [3] ``EXCESS_DELAY``, [4] ``W_LOCKED``,
       [5] ``P_LOCKED``, [6] ``W_ELIGIBLE``, [7] ``P_ELIGIBLE``
     - ``SELECTED``: 0 none, 1 working, 2 protect; ``GOVERNING``: 0 working, 1 protect
   * - 0x044 to 0x050
     - ``FILL_W0``, ``FILL_W1``, ``FILL_P0``, ``FILL_P1``
     - [31:0]
     - fill of each member, signed, sign extended from 21 bits
   * - 0x054
     - ``SETPOINT``
     - [31:0]
     - setpoint of the governing channel, signed
   * - 0x058
     - ``FREQUENCY``
     - [31:0]
     - bits [47:16] of the DPLL frequency word
   * - 0x05C
     - ``SWITCH_COUNT``
     - [15:0]
     - changes of ``SELECTED``, saturating
   * - 0x080 + 0x20 * m
     - ``MEMBER_STATUS`` (m = 0 to 3 for W0, W1, P0, P1)
     - [3:0] lane locked, [4] deskew aligned, [5] frame locked, [6] multiframe locked,
       [7] ``beat_locked``, [15:8] lane map, [16] signal fail
     - the member's ``stat_`` outputs
   * - 0x084 + 0x20 * m
     - ``MEMBER_OH0``
     - [7:0] MFAS, [15:8] STAT, [23:16] IID, [31:24] MAP
     - the member's ``oh_`` outputs
   * - 0x088 + 0x20 * m
     - ``MEMBER_OH1``
     - [19:0] GID, [31:24] AVAIL
     - the member's ``oh_`` outputs
   * - 0x08C + 0x20 * m
     - ``MEMBER_ERRORS``
     - [15:0] CRC errors, [31:16] deskew errors
     - saturating counts of the member's ``stat_crc_error`` and ``stat_deskew_error`` pulses, so a
       deskew error for each overflow of a lane's deskew FIFO, except the first after a reset or a
       regain of lock, and for each complete marker set with a duplicate lane number (Lock and loss
       gives the number of overflows of a marker set at each skew beyond the tolerance)
   * - 0x090 + 0x20 * m
     - ``MEMBER_POSITION``
     - [20:0]
     - write position ``p_w`` of the member

Status registers are copied from ``core_clk`` as one snapshot at a time, so the fields of one
register, and of all status registers read within one snapshot, are consistent, except that for
up to 16 cycles after a reload of ``p_r`` a snapshot can show the new ``GOVERNING`` and
``SETPOINT`` with the fills of the old read position. A snapshot is at most 2 us old. Counters and
status clear on ``core_rst_n``. After the release of ``apb_presetn`` every status register reads 0
for at least 6 and at most 8 ``apb_clk`` cycles: a read whose setup phase ends at or before the
seventh ``apb_clk`` edge after the release (the eighth when the reset synchronizer resolves late)
returns 0, and every later read returns status.

Settings transfer
-----------------

The settings registers (0x004 to 0x01C) live in ``apb_clk``. The values in force in ``core_clk``
are a separate copy. After a write to any settings register, all settings are carried to the core
by a request toggle and a returned acknowledge toggle, and ``PENDING`` reads as 1 until the
acknowledge is back. Writes that arrive while a transfer is pending are held and carried by one
more transfer when the first completes, so the last value written always reaches the core.

A write's settings are in force in ``core_clk`` two ``apb_clk`` cycles and three ``core_clk``
edges after the ``apb_clk`` edge that ends its access phase, 22 to 23 ns, or 24 ns when the core's
synchronizer resolves late. When a transfer is already in flight this grows to at most five
``apb_clk`` cycles and three ``core_clk`` edges (54 ns). ``cfg_frame_loss`` and
``cfg_crc_check`` reach the members one core cycle later. A ``CONTROL.SELECT`` write takes effect
at the first frame start after it is in force.

- ``apb_presetn`` alone returns the APB copy to its reset values but raises no transfer. The core
  keeps the settings in force, and it ignores any request edge from the start of the APB reset
  until both toggles agree again after its end.
- ``core_rst_n`` alone returns the core copy to the reset values and then, once the core has left
  reset, reloads it once from the APB copy, so the programmed settings are back in force within
  1 us.
- A settings write that meets a core reset is applied by that reload.
- A core reset that overlaps an APB reset, in either order, leaves ``PENDING`` clear within 1 us
  of the later release. The settings in force go from the reset values to the APB copy, and the
  settings programmed before the resets never return. The next settings write takes effect.

Protection switching
--------------------

The working group is W0 and W1, the protect group is P0 and P1. The fill of member m is
``(p_w(m) - p_r) mod 1,392,640``, read as negative above 696,320. A group is locked while both
members have ``beat_locked`` and each has delivered a beat under its present lock. Its lock rises
five cycles after the later of those first beats, once their fills are known, and falls two cycles
after either member's ``beat_locked`` falls. A group is eligible when it is locked, neither member
has signal fail, both fills lie inside the guard band, and it has no stale beats (below).

- When a member's signal fail clears, or its ``beat_locked`` rises, its present ``p_w`` is
  recorded. Its group has stale beats until ``p_r`` has passed the recorded positions of both
  members, because the beats stored before them may have been received during the fault. The
  record covers only beats that the member has already written, so ``signal_fail`` must stay high
  for at least 33 ns after the ``rx_lane_clk`` edge that samples the last faulty lane word, plus
  1.15 ns for every lane cycle in which that lane's ``rx_lane_valid`` is low before its next valid
  word. The member passes a word on up to 12.7 ns after it is sampled, a lane waits in deskew for
  up to the 18.32 ns tolerance, and a synchronizer that resolves late adds 1 ns.
- ``SELECTED`` follows the preferred group (``CONTROL.SELECT``) when it is eligible, else the
  other group when that is eligible, else none.
- A change away from a group that has become ineligible takes effect in the next cycle.
- A change away from a group that is still eligible (a ``CONTROL.SELECT`` write, or a return to
  the preferred group) takes effect at the next frame start, the first read position with
  ``p_r mod 5440 = 0``.
- A change from none takes effect in the next cycle.

Every output word is at a common position of both groups, so each change is hitless. Both groups
failing gives ``SELECTED = 0`` and ``odu_valid`` low.

Read rate control
-----------------

A 48-bit phase accumulator adds the frequency word each cycle, and its carry is the read strobe,
which advances ``p_r`` by one. The nominal word is ``0.8735 * 2^48`` (0xDF9D_B22D_0E56). The
governing group sets the frequency word through its channel's loop filter, and the other channel
tracks that word.

- The governing group is the later locked group, the one with the smaller fill, whatever its
  signal fail or guard state. Governance moves to the other locked group only when the governing
  group loses lock, or when the other group's fill has been more than ``HYST`` beats smaller for
  ``DWELL`` consecutive cycles. For governance and the loop error, the fill of a group is the
  smaller of its members' fills. For the rules below that watch the other group against
  ``GUARD.HIGH``, it is the larger of its members' fills.
- The error is the governing group's fill minus the setpoint. The frequency word is the nominal
  word plus the integral plus ``error << KP``, and the integral adds ``error << KI`` each cycle.
- On a change of governance the setpoint moves by the difference of the two groups' fills, so the
  error is unchanged, and the new channel starts from the old frequency word. When the old group
  has lost lock, the error kept is that of its last cycle in which both members had delivered a
  beat in that cycle or the one before. A member that stops delivering beats keeps
  ``beat_locked`` for 32 cycles while its fill falls, and those cycles do not count.
- The frequency word is clamped to the range 0 to 2^48 - 1 and the integral to +/-2^47, so a large
  error can never wrap either of them.
- The setpoint then moves towards its goal by one beat every ``DPLL_SLEW`` cycles. The goal is the
  larger of T and the setpoint, except while the other locked group would settle above
  ``GUARD.HIGH - 16``, when the goal is T. The other group settles at the setpoint plus its larger
  member fill minus the governing group's fill, which is where it ends once the governing group's
  fill has reached the setpoint.
- A move that raises the setpoint stops while the other locked group would settle at or above
  ``GUARD.HIGH - 16``, and once stopped it goes on only when that group would settle below
  ``GUARD.HIGH - 20``. ``EXCESS_DELAY`` is set when a raise is stopped this way and stays set
  until the setpoint reaches its goal or the governing group loses lock. After the stop the other
  group's fill overshoots where it settles by up to 11.8 beats with the legal ``DPLL_SLEW``
  (APB registers), and dithers by one beat, so it stays inside its band. The overshoot grows as the
  slew period falls (23.5 beats at 512 with KI = 18), and the other group could then pass
  ``GUARD.HIGH``.
- While no group is selected and none is eligible, and some locked group without signal fail has
  a member fill outside the guard band, ``p_r`` is loaded with ``p_w - T`` of that group's later
  member (the working group first), the setpoint with T, and that group governs. Otherwise
  ``p_r`` is kept, so a short fault on both groups never moves the read position.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - read and write of one deskew macro in one cycle
     - the read goes ahead and the write waits one cycle in the member's holding register; no
       beat is lost, because no macro is read in two consecutive cycles, so a write held by a read
       always goes in the next cycle, before the member's next word is packed
   * - ``CONTROL.SELECT`` write and signal fail of the requested group
     - signal fail wins; the requested group is ineligible, so the selector keeps or takes the
       other group
   * - settings write and ``core_rst_n``
     - the core reloads the APB copy when it leaves reset, so the write is in force
   * - settings write and ``apb_presetn``
     - a transfer already acknowledged stays in force; one not yet acknowledged may or may not be
       taken, and the core never takes the reset values of the APB copy
   * - both groups failing
     - ``SELECTED`` becomes none, ``odu_valid`` stays low, and ``p_r`` keeps advancing
