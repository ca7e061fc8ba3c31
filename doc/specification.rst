Specification
=============

malimbe-pra is the ODUC2 hitless protection realigner of a coherent line-card framer. It receives
one protection group as four 100G FlexO members, two working (W0, W1) and two protect (P0, P1).
Every member arrives on four lanes from the PHY, and each member is framed in its own hardened
partition, ``member_rx``. The top, ``realigner``, writes each member's beats into a deskew buffer
at the address given by the beat's frame position, reads the four buffers in lockstep at one read
position ``p_r``, and sends the selected group on as one 256-bit stream. Because a beat's address
follows only from its position, the two groups are aligned on the multiframe boundary by
construction, and a switch between them at any word is hitless. A DPLL sets the read rate from the
fill of the later group, so the buffers neither run dry nor overflow.

The block is built on ASAP7 at a 1.0 GHz core clock. What is seen at the ports and registers of
both levels is bound by the Interface page, and we do not repeat it here.

Data rates
----------

A FlexO frame (ITU-T G.709.1, "Flexible OTN short-reach interfaces", clause 8) is 128 rows of
5,440 bits including the FEC parity, so it is exactly 5,440 beats of 128 bits. FEC decoding is done
outside the block and the parity passes through. The lane alignment markers (clause 9.1), the
overhead (clause 9.2) and the MFAS (clause 9.2.1) are taken in the simplified header view given in
the Interface page.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - lane rate
     - 27.952 Gb/s
     - 32 bits at 873.5 MHz
   * - member rate
     - 111.8 Gb/s
     - four lanes, or 0.8735 beats of 128 bits per core cycle
   * - output rate
     - 223.6 Gb/s
     - 256 bits at 0.8735 strobes per cycle of 1.0 GHz
   * - frame
     - 6.228 us
     - 5,440 beats at 0.8735 beats per ns
   * - multiframe
     - 1.594 ms
     - 256 frames, 1,392,640 beats
   * - deskew buffer
     - 1.172 us
     - 1,024 beats

The read strobe therefore fires in 0.8735 of the core cycles. The lanes of one member come from
one transmitter, so their long-term rates are equal and only their phases differ. Both groups
carry the same ODUC2 from one source, so they too have one rate, which can be up to 100 ppm from
nominal against ``core_clk``. One read rate therefore serves both groups.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup / hold uncertainty
   * - ``core_clk``
     - line-card PLL, 1.0 GHz
     - 1.000 ns
     - 30 / 10 ps
   * - ``rx_lane_clk_N``
     - PHY lane CDR, 873.5 MHz +/-100 ppm
     - 1.144 ns (fastest lane)
     - 35 / 10 ps
   * - ``apb_clk``
     - control plane, 100 MHz
     - 10 ns
     - 300 / 10 ps
   * - ``test_clk``
     - chip test controller, shift only
     - 10 ns
     - 300 / 10 ps

The partition has ``core_clk``, ``rx_lane_clk_0`` to ``rx_lane_clk_3`` and ``test_clk``. The top has
``core_clk``, ``rx_lane_clk_0`` to ``rx_lane_clk_15``, ``apb_clk`` and ``test_clk``, and its lane
clocks only pass through to the partitions. In the ``func`` mode ``core_clk``, ``apb_clk`` and
each lane clock are asynchronous groups of their own, because every lane has its own CDR.

In the ``shift`` mode ``scan_mode`` is 1, and a ``clock_mux`` at each clock root of each level
selects ``test_clk``. The partition has five roots (``core_clk`` and its four lane clocks), and the
top has two of its own (``core_clk`` and ``apb_clk``), so ``test_clk`` drives every register of
both levels. ``scan_mode`` also bypasses every ``reset_sync``. ASAP7 scan flops have no
asynchronous reset, so every control register resets synchronously behind a per-domain
``reset_sync`` (two stages), and datapath registers have no reset.

Every signal that leaves its clock domain crosses by one of the schemes below, each built from
``sync_cell`` (two stages).

.. list-table::
   :header-rows: 1

   * - crossing
     - direction
     - scheme
   * - lane FIFO write pointer
     - lane to core
     - 4-bit Gray code, one ``sync_cell`` per bit
   * - lane FIFO read pointer
     - core to lane
     - 4-bit Gray code, one ``sync_cell`` per bit
   * - lane FIFO storage
     - lane to core
     - an entry is read only after its pointer has crossed, two core cycles or more after the
       write
   * - lane reset
     - port to lane and core
     - ``reset_sync`` in each domain, with an acknowledge returned to the lane side
   * - core reset
     - port to core and every lane
     - ``reset_sync`` in each domain, with an acknowledge returned to the core side
   * - settings
     - APB to core
     - request and acknowledge toggles over a held bus
   * - status snapshot
     - core to APB
     - request and acknowledge toggles over a held bus
   * - ``apb_presetn``
     - port to core
     - ``sync_cell``, which holds off settings requests from the start of an APB reset
   * - ``signal_fail``
     - port, already in ``core_clk``
     - input register
   * - ``scan_mode``
     - static
     - case analysis

The member partition
--------------------

A member passes through the units below in order. ``lane_align`` and the write side of ``lane_fifo``
run in each lane's clock, and the rest in ``core_clk``. From the lane pins to ``beat_data`` we plan
about 12 core cycles, plus the time that a lane waits in deskew for the latest lane. A lane passes
each word on with the lane word after the one that holds its first bit, so at bit offset 0 a word
waits for the lane's next valid word.

``lane_align``
   The input register takes the lane word and its valid. A 64-bit window of the last two words
   is searched for the lane alignment marker at all 32 bit offsets, and the compare results are
   registered before the offset is chosen, to keep the 32 comparators off the lock logic's path.
   A lane locks, confirms and loses lock as the Interface page states (Lock and loss). A word
   counter of 5,440 predicts the next marker. The bit aligner then selects the 32 bits of the
   window at the locked offset and marks the marker word, whose low two bits are the logical lane
   number.

``lane_fifo``
   Each lane crosses into ``core_clk`` through an 8-entry elastic buffer of 32-bit words with a
   marker flag. The write side runs in the lane clock and the read side in ``core_clk``, and both
   pointers cross in Gray code. The read side reads whenever the buffer is not empty. Its pointer
   increment, Gray encode and empty compare form one single-cycle loop, which we keep as it is.
   About six words are in flight around the pointer round trip (at most 3.8 ns to the read, and
   3.1 ns for the read pointer to return), so the eight entries never fill while both sides run.
   Both sides are reset together, each held until the other acknowledges.

``lane_deskew``
   Each lane has a FIFO of ``DESKEW_DEPTH + 2`` words. A lane that shows its marker at the head
   waits there until all four lanes hold their markers, and then one word of every lane is taken
   in each cycle in which all four are not empty. The take starts in the cycle in which the last
   marker is written, which is why two extra entries are enough (see Deskew tolerance below). A
   lane that would overflow its FIFO while it waits raises ``stat_deskew_error``, the lanes are
   flushed, and alignment starts again at the next markers. Once aligned, the four markers must
   reach the heads together in every frame, or the member realigns in the same way. We accept only
   a lane map in which the four markers carry four different lane numbers.

   From release 1.1 a ``settling`` register keeps a reset from counting as a skew error. A reset
   released while the markers pass can split a marker set: some lanes lose their marker before the
   lane words flow again, and the others catch theirs and overflow while they wait for the rest,
   whose markers come only at the next frame. The register is set by the core reset, by any lane
   clear and while any lane is not marker locked. It is cleared by the first take of a complete set,
   or by the first overflow with all four lanes locked, and that overflow restarts alignment without
   ``stat_deskew_error``. The rule is given exactly in the Interface page (Lock and loss). Release
   1.0 counts one deskew error for such a split set.

``lane_reorder``
   A 4 x 4 crossbar puts the physical lanes into logical order, by the lane number that each lane
   took from its marker at lock. The map is shown on ``stat_lane_map``.

``frame_sync``
   Frame and multiframe lock follow the rules of the Interface page. A beat counter of 5,440 runs
   from the marker beat, and once multiframe lock is reached a 21-bit position counter is loaded
   with ``MFAS * 5440 + b`` and then counts on, wrapping from 1,392,639 to 0. The loaded MFAS is
   checked against every later header. This unit also drives ``beat_locked``, with its 32-cycle
   timer of missing beats.

``oh_extract``
   Beat 1 of each frame holds the header. The unit checks its CRC-16 over the 112 bits in one
   cycle (a six-level XOR tree), captures the fields of a good header and pulses ``oh_update``.
   While ``cfg_crc_check`` is high, a failed CRC pulses ``stat_crc_error`` and counts as a bad
   frame for ``frame_sync``.

Output register
   ``beat_data``, ``beat_valid``, ``beat_pos`` and ``beat_locked`` leave from one register stage,
   with the ``stat_`` and ``oh_`` outputs, all on the partition's north edge.

The top
-------

``deskew_buffer``
   Each member has one buffer of two ``sram_256x256`` wrappers around ``fakeram7_256x256`` (single
   port, 256 words of 256 bits). The buffer holds 1,024 beats, and a beat at position ``p`` is
   stored at ``p mod 1024``. Two beats are packed per 256-bit word, so the beat goes to word
   ``p[9:1]`` (in the low half when ``p[0]`` is 0), the word to macro ``p[1]``, and the macro
   address is ``p[9:2]``. The same position sits at the same address in all four buffers.

   Consecutive words alternate between the two macros, and a word covers two beats. At no more
   than one beat or one strobe per cycle, each macro therefore sees at most one write and one read
   in any four cycles. Reads have priority. A write that meets a read on the same macro waits one
   cycle in the member's holding register, and it cannot meet a read again in the next cycle, so
   one holding register per member is enough and no beat is lost.

   The read side prefetches one word ahead. When the strobe moves ``p_r`` onto word ``k``, word
   ``k + 1`` is read from its macro. It is needed only after two more strobes, which is at least
   two cycles later, so the macro's 218 ps clock-to-output (typical view) is well inside the
   cycle. The output half is then chosen by ``p_r[0]``. We expect the macro read path to use
   about 435 of the 1,000 ps.

``fill_monitor``
   The monitor keeps each member's write position ``p_w``, the position of its latest beat, and
   its fill against ``p_r`` (see Positions and fill). It gives the lock, fill, stale-beat state and
   eligibility of each group as the Interface page defines them (Protection switching). The
   subtraction and its modulo correction take two register stages. After a loss ``p_w`` keeps the
   position from before it, so a relocked member counts towards group lock only once its first new
   beat has passed these stages and the guard compare, which takes five cycles in all.

``dpll``
   A 48-bit phase accumulator makes the read strobe for all four buffers. It has two channels,
   one per group, each a proportional-integral filter on its group's fill, and the channel of the
   governing group sets the frequency word. Its control law is given below under Read rate control.

``protection_select``
   The selector chooses the working or the protect group for every word, and its output register
   drives ``odu_data``, ``odu_valid`` and ``odu_mf_start``. ``odu_valid`` is the strobe, delayed
   through the read pipeline, while a group is selected. ``signal_fail`` is registered at the
   port, and we plan the first word of the other group to leave three cycles after
   ``signal_fail`` is first sampled high.

``apb_regs``
   The APB3 completer decodes only in the access phase and answers every transfer in it. The
   settings live in ``apb_clk`` and are carried to a copy in ``core_clk`` by a request toggle and a
   returned acknowledge toggle, over a settings bus that the APB side holds still while a transfer
   is pending. The core takes no request from the moment it sees an APB reset, through its own
   ``sync_cell`` about 3 ns after the port, until both toggles agree again. The APB reset loads
   the request from the synchronized acknowledge. A request that is still unequal to the
   acknowledge when the core stops seeing the reset is acknowledged without its settings, so the
   toggles agree and no stale settings come into force. When the core leaves its own reset it
   sends a reload request back, and the APB side answers it with an ordinary transfer, well
   inside the 1 us that the Interface page allows.

   Status comes back the other way. The APB side keeps a snapshot request running, the core
   copies all status into a held snapshot register on each request and acknowledges, and the APB
   side copies the snapshot when the acknowledge arrives. One round trip takes four ``apb_clk``
   cycles (40 ns), far
   inside the 2 us bound.

Positions and fill
------------------

The position of a beat is ``p = MFAS * 5440 + b``, from 0 to 1,392,639. The multiframe length
1,392,640 is 1,360 x 1,024, so ``p mod 1024`` steps from 1,023 to 0 at the multiframe wrap exactly
as it does everywhere else, and the buffer address never jumps. For the same reason the beat pairs
stay aligned across the wrap, since 1,392,640 is even.

The fill of a member is ``(p_w - p_r) mod 1,392,640``, read as negative above 696,320, and it
needs 21 bits with sign. The modulo matters at the wrap. Take ``p_w`` = 100 just after the wrap
and ``p_r`` = 1,392,540. The fill is 200, whereas a plain 21-bit difference would give 704,712.
Swapping the two gives 1,392,440, which reads as -200.

The fill of a beat stream dithers by one beat as writes and strobes interleave, so a group whose
mean fill is ``f`` shows fills from ``f - 1`` to ``f + 1``.

Read rate control
-----------------

The binding rules are in the Interface page (Read rate control). Here we explain the loop and its
default settings.

Accumulator and nominal word
   The accumulator adds the frequency word ``F`` each cycle and its carry is the strobe, so the
   strobe rate is ``F / 2^48`` per cycle. The nominal word is ``0.8735 * 2^48`` =
   245,868,392,156,758.03, truncated to 0xDF9D_B22D_0E56, an error of 1.2e-16. The accumulator,
   its adder and the carry form the second single-cycle loop that we keep as it is. The filter in
   front of it may take as many cycles as it needs, since the loop is 100,000 times slower than
   the clock.

Loop filter
   Let the error be ``x = fill - setpoint`` in beats. With ``Kp = 2^(KP-48)`` and
   ``Ki = 2^(KI-48)``, the strobe rate is the nominal rate plus the integral plus ``Kp * x``, and
   the integral grows by ``Ki * x`` per cycle. The fill rises at the write rate minus the strobe
   rate, so for a constant write rate the error obeys::

      x'' + Kp x' + Ki x = 0

   This is a second-order loop with ``wn = sqrt(Ki)`` and damping ``Kp / (2 sqrt(Ki))``, which is
   ``2^(KP - KI/2 - 25)``.

Default gains
   The defaults KP = 34 and KI = 18 give ``Kp = 2^-14`` and ``Ki = 2^-30`` per cycle, so
   ``wn = 2^-15`` per cycle and the damping is exactly 1. The loop is critically damped with a
   time constant of 2^15 cycles, 32.8 us, and a crossover near 10 kHz with 76 degrees of phase
   margin. One beat of error moves the read rate by 2^-14 strobes per cycle, 70 ppm.

   At 100 ppm between the line and ``core_clk`` the fill would drift by 87 beats per ms without the
   loop. With it, the integral settles at 8.735e-5 strobes per cycle (2^34.5 in word units) and the
   steady error is zero. The largest error, just after a 100 ppm step, is
   ``0.8735e-4 * 2^15 / e`` = 1.05 beats. A proportional loop alone would hold 1.43 beats.

   The defaults are stable with a wide margin. The loop's own delay is a few cycles (fill
   subtraction, filter and accumulator), which costs 0.01 degrees at 10 kHz, and the one-beat
   dither of the fill only modulates the strobe rate by 70 ppm around its mean. Any setting with
   ``KP >= KI/2 + 24`` keeps the damping at 0.5 or more. The integral must hold the 100 ppm offset
   plus the slew ramp below (together 2^38.1 in word units), so it is a signed register of at
   least 40 bits that saturates.

Governance
   The governing group is the later locked group, the one with the smaller fill, because the
   later group is the one that could run dry. Governance moves only when the governing group loses
   lock, or when the other group's fill has been more than HYST = 16 beats smaller for DWELL =
   1,024 cycles. Two groups with near-equal delays differ by no more than the one-beat dither, so
   governance stays where it is. The dwell of about 1 us is short against the loop's 32.8 us, so a
   returning later group takes over before the fills have moved, but long against the dither. On
   a hand-over the setpoint moves by the difference of the two groups' fills, and the new channel
   starts from the old frequency word. The error and the rate therefore do not step, and the read
   position never moves when a group is lost or returns. A member that stops delivering beats
   holds ``beat_locked`` for 32 cycles while its fill falls by 0.87 beat a cycle, so the error
   kept for a hand-over after a loss of lock comes from the last cycle in which both members of
   the old group were delivering. Taken later, it would move the setpoint by up to 28 beats.

Slew
   A setpoint move runs at one beat every DPLL_SLEW = 1,024 cycles, which changes the read rate by
   1,118 ppm at most. A move of 400 beats takes 410 us. The loop follows the ramp without a steady
   error, but the fill lags the setpoint by up to ``(1/1024) * 2^15 / e`` = 11.8 beats after the
   ramp starts, and overshoots by the same amount after it stops, each decaying over about 100 us.
   Every buffer sees the same rate, so no buffer slips.

Example of a hand-over
   Take the defaults, T = 512, GUARD 64 to 960, with W 300 beats later than P. W governs at 512
   and P sits at 812. W's signal fail moves the selection to P but leaves governance and ``p_r``
   alone. When W loses lock, P governs with its setpoint at 812, the same error, and the goal
   stays at 812. If W returns over a route 100 beats longer, its fill is 412. After 1 us W governs
   with setpoint 412, and the setpoint rises at the slew limit to T = 512 in 102 us, taking P to
   912. Had W returned 200 beats later, at 312, P would settle 500 beats above the setpoint, so
   the rise would stop at a setpoint of 444 with ``EXCESS_DELAY`` set. W's fill then reaches 444
   and overshoots by up to 11.8 beats, and P's fill by the same amount above 944.

Downward moves
   With the goal at the larger of T and the setpoint alone, a setpoint could rise but never fall,
   and a group that returns over a shorter route would stay above its band. So while the other
   locked group would settle above GUARD.HIGH - 16, the goal is T, and the setpoint is brought down
   at the slew limit until that group would settle at GUARD.HIGH - 16 or the setpoint is at T. The
   differential delay that both groups can hold inside the band is thus HIGH - 16 - T = 432 beats
   (495 ns) at the target, and up to HIGH - LOW = 896 beats (1.03 us) with ``EXCESS_DELAY`` set.

Acquisition and reload
   While no group is eligible, ``p_r`` is reloaded from a locked group without signal fail whose
   fill lies outside the guard band, and the setpoint is set to T. After power-up or a core reset
   ``p_r`` restarts at 0 while the members lock anywhere in the multiframe, so without this only
   0.064% of starts (896 of 1,392,640 positions) would fall inside the band. The rule also recovers
   a group that locked long ago outside the band when the other group is lost. A short fault on
   both groups moves nothing, because a group under signal fail is never a source, and nor is a
   group inside the band. After a reload
   the group is stale until ``p_r`` passes its recorded positions, which takes T beats (586 ns) if
   it has just locked. When the groups lie further apart than the band, a reload from the other
   group can follow in that window. The sequence ends once a group whose lock is more than T beats
   old is loaded, so at most T beats after the later group locked. With no group locked the
   frequency word is the nominal word plus the integral, held, so right after a setpoint move or a
   rate step ``p_r`` runs off the line rate by what the integral still carries. After a slew that
   is up to one beat every DPLL_SLEW cycles, so 22 us with no group locked right after a ramp at
   DPLL_SLEW = 64 can leave ``p_r`` up to 343 beats off the line.

Protection switching
--------------------

The selector follows the rules of the Interface page (Protection switching). It is revertive, so the
preferred group in ``CONTROL.SELECT`` is taken back whenever it is eligible. A commanded switch, or
a return to the preferred group, waits for the next frame start (``p_r mod 5440 = 0``), so the
downstream sees clean frames. A group that becomes ineligible is left in the next cycle, and a group
is taken from none in the next cycle. Since both groups hold the same position at every address,
each switch is hitless.

A group that recovers is stale until ``p_r`` has passed the positions at which both of its members
recovered, because the beats stored before then may have been received during the fault. In
steady state this holds the group back by its fill, about 586 ns at the target. For example, if
P's signal fail clears at ``p_w`` = 200,000 with P's fill at 500, P becomes eligible when ``p_r``
reaches 200,000, 500 beats later, and not in the next cycle.

Clock gating
------------

A register that keeps its value in most cycles is clocked through a ``clock_gate``, an integrated
clock gate whose enable is the register's write condition. The register then needs no hold
multiplexer. Its D input is the new value, and the gate passes the clock edge only in the cycles
in which the register takes it. Release 1.2 added the rows marked with it, because the power of
release 1.1 went mostly to the clock pins of registers that were clocked in every cycle (the run
record "Power of release 1.1, by unit and class").

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - gates
     - clocked when
   * - ``deskew_buffer``
     - even beat, write word and address, the two word registers
     - 4 per member
     - an even or odd beat is taken, a macro's read data is captured
   * - ``status_snapshot``
     - held snapshot, APB copy
     - 2
     - a snapshot request arrives, its acknowledge arrives
   * - ``lane_deskew`` (release 1.2)
     - the 18 slots of 33 bits of each lane
     - 72
     - in a take, while the slot holds a word, since every held word moves down one slot; in
       any other cycle, when an accepted word goes into the slot as the first free one. The last
       slot only when a word is written into it.
   * - ``lane_fifo`` (release 1.2)
     - each of the 8 entries of each lane
     - 32
     - the entry is written, in the lane clock
   * - ``oh_extract`` (release 1.2)
     - header, partial CRCs, captured fields
     - 3
     - ``header_strobe``; the cycle after it, when the parts first see the new header; an
       accepted header or the core reset
   * - ``status_snapshot`` (release 1.2)
     - each of the 8 error counters
     - 8
     - its error event below saturation, or the core reset
   * - ``settings_transfer`` (release 1.2)
     - the settings in ``core_clk``
     - 1
     - a take, or the core reset
   * - ``fill_monitor`` (release 1.2)
     - each member's recovery record
     - 4
     - the record is written, or the core reset
   * - ``dpll`` (release 1.2)
     - setpoint, division remainder
     - 2
     - a reload, hand-over or slew step, or the core reset; a reload or a division step

Each gate has ``scan_en`` on its test enable, so in ``shift`` every gated register is clocked and
its chain shifts through it. In ``func``, and in the capture cycles of ``shift``, ``scan_en`` is 0
and the functional enable decides. The gates sit behind each domain's root ``clock_mux``, so
``test_clk`` reaches them as it reaches every other register.

Two gated registers take other values than before where nothing reads them. An empty deskew slot
keeps the word last written into it instead of a copy of the slot behind it. No slot is read while
it is empty, but the beat register copies slot 0 in every cycle, so a lane of ``beat_data`` shows
other words than release 1.1 while ``beat_valid`` is low, which the Interface page leaves
undefined. The partial CRCs are computed once for each header instead of in every cycle, and
since the header changes only on its strobe they hold the same value from the cycle after it on.
Before the first header after power-up they hold any value, as the header itself does.

Resets
------

The Interface page lists what each reset clears and leaves alone. Every reset passes a two-stage
synchronizer into each domain that it acts in, and the logic behind a port ignores transfers
until it has left reset.

.. list-table::
   :header-rows: 1

   * - reset
     - recovery
     - first transfer after the reset
   * - ``rx_lane_rst_n_N``
     - ``beat_locked`` of the member clears within three core cycles of the assertion. After the
       release the lane relocks on two markers, then deskew, frame and multiframe lock follow,
       about five frames (31 us) in all, and at most six (37.4 us) when the relock splits a
       marker set. Governance moves at once if the member's group governed.
     - the marker search takes lane words from the third ``rx_lane_clk_N`` edge after the
       release (Interface, Reset behaviour). The lane FIFO's write side is released once the core
       side has acknowledged, seven to nine lane cycles after the release, long before the lane's
       confirming marker
   * - ``core_rst_n``
     - the lane aligners stay locked and the FIFO write sides are held. After the release the
       settings are reloaded, deskew, frame and multiframe lock follow in about three frames
       (19 us), at most four (24.9 us) when the release splits a marker set, ``p_r`` is loaded
       from the first group to lock, and the first word leaves T beats (586 ns) later
     - the first lane word after the write side is released is taken, and the first output word
       must match the reference model
   * - ``apb_presetn``
     - the APB registers return to reset, the core keeps its settings and takes no settings
       request until the toggles agree
     - the first transfer may start its setup phase at the first ``apb_clk`` edge that samples
       ``apb_presetn`` high, as APB3 allows, and it is taken, because its access phase ends two
       edges later, after the synchronizer has released the logic

A status read in the first 2 us after a core reset can still return the snapshot taken before it.
After ``apb_presetn`` the status registers read 0 until the second snapshot copy, since the core
may have captured its snapshot while the APB reset was still held, and at power-up both snapshot
registers hold any value. Without this, a read 35 ns after power-up once showed a lane as locked
before any marker had arrived (a gate-level run from a random start).

Sizes and margins
-----------------

The figures in this section are plan figures. Those that synthesis and placement give will replace
them, and the run records keep both.

Deskew tolerance
   The skew between the lanes of a member is counted in lane words of 1.1448 ns, the time
   between the lane words that hold the first bit of each lane's marker, from the first lane to
   the last. When the latest marker is written, the
   earliest lane holds its own marker, the words of the skew, and one word more when the latest
   lane took one more core cycle to cross its synchronizer. Each lane therefore needs
   ``DESKEW_DEPTH + 2`` entries for a skew of ``DESKEW_DEPTH`` words. A pipeline that starts the
   take a cycle after the last marker is seen would need ``DESKEW_DEPTH + 3``.

   .. list-table::
      :header-rows: 1

      * - ``DESKEW_DEPTH``
        - entries per lane
        - tolerance
      * - 8
        - 10
        - 9.16 ns
      * - 12 (planned)
        - 14
        - 13.74 ns
      * - 16 (built)
        - 18
        - 18.32 ns

   A skew of up to ``DESKEW_DEPTH`` words always aligns. Because of the crossing cycle, one more
   word aligns in some phase orders and not in others, and ``DESKEW_DEPTH + 2`` words or more
   always raise ``stat_deskew_error``. At 12 the usable tolerance is 13.74 ns, and 16.03 ns (14
   words) is the first skew that must fail. The design is built with ``DESKEW_DEPTH`` = 16 (see
   Partition size), which tolerates 18.32 ns, and 18 words (20.6 ns) is the first skew that must
   fail.

   The last entry of a lane is the margin for a crossing that loses a cycle, and in simulation it
   is written only beyond the tolerance. Take the earliest lane A and the latest lane B, and let B
   send its word k a time E after A sends its word 16 + k, so the skew is 16 words plus E. Each
   lane's words reach the deskew a fixed number of cycles after the first ``core_clk`` edge that
   follows their lane edge. A holds an 18th entry only when its word 17 + k crosses no later than
   B's word k. These two words leave P_A - E apart (P_A is at least 1.1447 ns at +100 ppm), and
   any interval of 1.0 ns or more holds a core edge, so the 18th entry needs E > P_A - 1.0, about
   0.145 ns. The skew is then above 16 x 1.1447 + 0.145 = 18.46 ns. The lane periods enter only
   through E, so an offset of up to 200 ppm between lanes moves nothing. Within 18.32 ns the
   leading lane holds at most 17 entries: its marker and 16 words while aligning, and 17 words
   once aligned, only in cycles with a take. In silicon a synchronizer that resolves a metastable
   sample late adds the lost cycle at any skew, and that is the case the last entry covers. No
   bench can bring it about, because the synchronizer's model always takes exactly two edges.

Deskew buffer, fill target and guard band
   The buffer holds 1,024 beats, 1.17 us. A beat can be read from about five beats after its write
   (packing, holding register and prefetch) until it is overwritten 1,024 beats later, so fills
   from about 5 to 1,020 read correctly. The default guard band of 64 to 960 keeps about 60 beats
   (69 ns) inside each end, which covers the fill dither and the slew overshoot of 11.8 beats.

   The fill target must exceed the detection latency of a fault. Say a fault reaches the lane pins
   at time 0 and ``signal_fail`` rises at time ``L``. The first faulty beat is read ``fill`` beats
   after its write, and the block's own three cycles from ``signal_fail`` to the other group are
   covered by the member's pipeline of about 12 cycles. The switch is therefore hitless when
   ``L < fill * 1.1448 ns``. The governing group sits at T in steady state, which gives 586 ns at
   the default T = 512. While a later group is brought in, or with ``EXCESS_DELAY`` set, the
   selected group can sit as low as GUARD.LOW, and only 73 ns is then guaranteed. T = 512 shares
   the buffer between 586 ns of detection latency and 513 ns of differential delay.

Partition size
   We plan 26,000 logic cells per partition, about 5,000 of them scan flops, which is about
   3,700 um2 after synthesis. The placed and repaired design with taps, the clock trees and the
   lane hold cells adds about 13%, to 4,180 um2. At 62% utilization, counted as sign-off counts it,
   the core is 6,740 um2, and at 1.7:1 it is about 107 x 63 um. Sizing the core on the synthesis
   netlist instead (6,000 um2) would place it at 68 to 78%. The outline is derived again from the
   first placement before it is frozen.

   The first synthesis gave fewer cells than planned at every depth, with registers kept as
   written:

   .. list-table::
      :header-rows: 1

      * - ``DESKEW_DEPTH``
        - 8
        - 10
        - 12
        - 14
        - 16
      * - logic cells
        - 16,554
        - 17,417
        - 18,681
        - 19,018
        - 20,091
      * - registers
        - 4,488
        - 4,760
        - 5,032
        - 5,304
        - 5,576

   We therefore set ``DESKEW_DEPTH`` to 16, the value nearest the plan, and correct the planned
   partition size to 20,100 logic cells. The shortfall is in the estimate, not in the function:
   the marker search, deskew and framing need fewer cells than the first estimate assumed. The
   cell bar of the specification's limits stays as it is.

   The first routed layouts showed that the clock trees, the scan repeaters and the hold cells add
   about 2.5 points of utilization after placement. Since the 62% is what sign-off counts on the
   final layout, we size the core for it there: 1,874 sites by 220 rows (101.196 x 59.4 um,
   6,011 um2), which is about 59.8% after placement and 62.3% once routed. The partition's die is
   103.356 x 61.56 um (1.68:1).

   The clock gates of release 1.2 took the hold multiplexers of about 3,700 registers out, and
   the gated partition routed at 59.1% in that core. We derived the core again from the gated
   design's final layout, at the same aspect ratio and with the same pin edges and pin order:
   1,800 sites by 210 rows (97.2 x 56.7 um, 5,511 um2), which is 62.2% once routed. The die is
   99.36 x 58.86 um (1.69:1).

   The spare cells of release 1.3 took that core to 63.1% once routed, over the band of 61 to
   63%. We derived it again at 62% with four rows more and the same width, so that every pin keeps
   its edge, its place along the edge and its order: 1,800 sites by 214 rows (97.2 x 57.78 um,
   5,616 um2), which is 61.6% once routed. The die is 99.36 x 59.94 um (1.66:1).

Top size
   Four partitions and three 8 um channels are 452 um wide. A west strip of about 40 um for the
   APB registers, the DPLL and the clock and reset entry, and small edge margins, give about
   500 um. The height is about 5 um of lane port buffer rows, 63 um of partition, an 8 um channel
   and 84 um of macro, about 160 um. The top is thus about 500 x 160 um, 3.1:1. Its own logic is
   planned at 16,000 cells. Both outlines are estimates until the first placement, and the top's
   outline becomes a locked goal at RTL freeze.

   With the partition above, the top is 498.5 x 164.43 um (3.03:1, 81,968 um2). The four
   partitions and their three channels of 6.372 um take 432.5 um and the west strip 63.4 um. The
   height holds 5.4 um of lane port rows, the partition, the channel below the SRAMs and the
   84 um macros. Release 1.2 keeps the top's outline, and its pins keep their edges, layers and
   order. Its partitions are 16 um narrower in all, which the west strip takes (79.4 um), and
   2.7 um lower, which the channel below the SRAMs takes. The top's lane pins follow the
   partitions' lane pins and moved east by 1 to 16 um. Release 1.3 keeps the top's outline and
   pins too. Its partitions are 1.08 um taller, which the channel below the SRAMs takes, and their
   pins keep their places along the edges.

Partition port budgets
   The partition's budgets follow from the top's, so that the two levels add up to the top's
   port figures and to one ``core_clk`` cycle between the levels. Every input is driven by
   ``BUFx4_ASAP7_75t_R`` and every output sees 5 fF, as at the top.

   .. list-table::
      :header-rows: 1

      * - ports
        - mode
        - budget
        - against
      * - ``rx_lane_data_N``, ``rx_lane_valid_N``
        - func
        - input 0 to 450 ps on ``rx_lane_clk_N``
        - the lane clock pin, with the top's 400 ps and 50 ps for the top's port buffer and wire,
          which the top keeps no shorter than its clock path
      * - ``beat_``, ``stat_``, ``oh_`` outputs
        - func
        - output 0 to 550 ps on ``core_clk``
        - mean clock arrival, leaving the top 450 ps from the partition pin to its register
      * - ``cfg_`` inputs
        - func
        - input 0 to 500 ps on ``core_clk``
        - mean clock arrival
      * - every timed port
        - shift
        - input and output 0 to 4.0 ns on ``test_clk``
        - mean clock arrival, as at the top

   Resets and ``scan_mode`` are asynchronous or static at both levels and carry a bounded maximum
   delay or case analysis with a written reason.

Gray pointer buses
   Each partition has eight buses of four bits, a write and a read pointer per lane. Each bus is
   bounded at 800 ps from launch to the synchronizer's first stage with no clock latency, and its
   bits may differ by 200 ps at most. Gray code changes one bit per source cycle, so a sampled
   value is either the old or the new one only while the skew stays well below the shortest
   source period (1.0 ns). The 800 ps bound keeps the pointer round trip, and so the FIFO depth,
   as planned. A project script reports both figures per bus per mode.

Clock trees
   Trees are built per level.

   .. list-table::
      :header-rows: 1

      * - clock
        - target
        - plan
      * - ``core_clk``
        - 100 ps skew and 595 ps insertion at any flop, over both levels
        - about 410 ps from the top port to each partition pin and 150 ps inside the partition,
          about 561 ps with OCV, with the top's own registers and the eight SRAM clock pins
          balanced against the partition pins plus 150 ps. From release 1.2 the partition's
          registers sit about 207 ps inside its pin at SS, since its tree also reaches the
          registers behind the clock gates, and the top balances against that.
      * - ``rx_lane_clk_N``
        - 80 ps skew and 350 ps insertion, from the top port
        - about 80 ps to the partition pin, the lane input registers on the first branch at about
          120 ps, the rest at 200 ps or less, about 280 ps in all

``test_clk`` in the ``shift`` mode
   The ``shift`` mode covers the capture cycles as well as the shift cycles. Its constraints leave
   ``scan_en`` free, so every functional path between registers is timed on ``test_clk`` too, the
   paths between clock domains among them, and these meet setup and hold at 10 ns like the chains.
   The specification states no skew figure for ``test_clk``. Its trees follow the data instead.
   ``test_clk`` enters each tree at its root mux, and delay cells ahead of the muxes and the
   partitions' ``test_clk`` pins place each tree's registers as below (mean arrival at SS).

   .. list-table::
      :header-rows: 1

      * - tree
        - place in shift
        - because
      * - top ``core_clk`` tree
        - the reference
        -
      * - top ``apb_clk`` tree
        - 60 ps ahead of the reference
        - the status copy of about 700 bits from ``core_clk`` registers into ``apb_clk`` registers
          then needs no hold cell, and the settings (about 100 bits) take them instead
      * - partition registers, at the pin plus about 178 ps (237 ps from release 1.2)
        - 20 ps behind the reference
        - the beat, status and overhead outputs (about 230 bits a partition), which the top copies
          into ``core_clk`` registers, then need no hold cell

   The delay cells come in steps of about 25 ps and each place is aimed within 10 ps on estimated
   wires, so the routed top lands near the plan rather than on it: at SS the ``apb_clk`` registers
   lead the top's ``core_clk`` registers by about 78 ps, and the partitions' registers trail them
   by about 5 ps. Hold repair covers what the plan leaves.

Hold margins at the top
   Hold repair on the routed top aims every endpoint at 10 ps at FF. A flat reading of both levels
   reads the paths between the levels up to 4.7 ps otherwise than the partition's views do, so
   10 ps keeps 5 ps in the flat reading. The input ports ``signal_fail*``, ``scan_in*`` and
   ``scan_en`` keep 30 ps in both modes instead, through delay cells right behind the port where
   needed. Their delays count from the register nearest the mean clock arrival, and read flat,
   with the partitions' registers among the candidates, that reference lay up to 17 ps ahead of
   the top's own in release 1.2. The top's SRAMs are clocked at least 60 ps ahead of the nearest
   leaf of the register tree. Their write data, which the write registers launch from an early
   gated branch, want more, and their read data, which reach the prefetch registers right beside
   the SRAM, want less. At 90 ps the read data missed hold by up to 30 ps at 2,048 registers, so
   the write data take the hold cells.

Prefetch registers
   The prefetch registers (``word_q`` of each deskew buffer) stand within 20 um of their SRAM's
   read data pins. The read data toggle with every read, while the registers' outputs change only
   when a captured word differs, so the long wire to the selector belongs on the output side.

Thresholds at the top
   After the top's ECO, every LVT or SLVT cell off the clock trees that keeps at least 10 ps of
   setup beyond the ECO's aim, in both modes at SS, takes its RVT twin where the paths allow it.
   The twins share outline and pins, so no wire moves.

Hold at the lane inputs
   The lane inputs are timed from 0 ps against the lane clock pin, so each input register needs
   data delay beyond its own clock insertion. With the registers at about 120 ps this is about two
   hold cells per input. A partition has 132 lane inputs (four lanes of 32 data bits and valid),
   so we count about 260 hold cells per partition in its area. With the registers at the full
   350 ps it would take about 1,050.

IR drop
   The static drop of 2% per rail is shared as 0.3% in the partition and 1.7% at the top, because
   the drops add. At the 0.63 V slow corner these are 1.9 mV and 10.7 mV. The analysis adds 9 mW
   per SRAM macro, which is 3.2 W/mm2 over one macro and 2.1 W/mm2 over a member's pair of macros
   with its channel (18 mW over about 8,400 um2). A mesh that gives 1.3% at 1.6 W/mm2 of logic
   would give about 1.74% there, so the M8 and M9 mesh over the macro row is about twice as
   dense, with M6 and M7 straps down to the M5 straps on each macro. The top is fed at the bumps,
   taken as a staggered array in which each rail's bumps are 50 um apart, each a 16 um pad on M9,
   which is about 30 bumps per rail over the top. The top drop is estimated from the first grid
   before routing.

Floorplan
---------

The top is a rectangle of 498.5 x 164.43 um. The partitions ``u_member_w0``, ``u_member_w1``,
``u_member_p0`` and ``u_member_p1`` sit in a row along the south edge in that order from west to
east, with channels of 6.372 um between them (8 um at most) and a few microns of rows below them
for the lane port buffers. Above each partition, along the north edge, sit its member's two
macros, 33.25 x 84 um each. Their pins are on one long edge on M4, so the west macro of each pair
is mirrored and both pin edges face a channel of 19.44 um between them. That channel holds the
member's write packing, holding register and prefetch. The selector sits in
the channels at the middle of the macro row, and the output registers in a 200 um region of the
channel below the macros, from where the output bus rises on M5 and M7 over the macros to the north
edge. The west strip holds ``apb_regs``, the APB sides of the settings transfer and the clock and
reset entry. The DPLL and the fill monitor sit in the gap between W0's and W1's macros, next to the
deskew buffers whose positions they read and whose read strobe they drive.

.. list-table::
   :header-rows: 1

   * - edge
     - top
     - partition
   * - south
     - 16 lanes (560 pins) in member order, each member's 140 under its partition, on M5
     - 4 lanes (140 pins) in lane order, on M5
   * - north
     - ``odu_data``, ``odu_valid``, ``odu_mf_start`` (258 pins), on M5 and M7
     - ``beat_``, ``stat_``, ``oh_``, ``cfg_``, clock, reset and scan ports (254 pins), on M5
   * - west
     - APB, ``signal_fail``, ``core_clk``, ``core_rst_n`` and test ports (172 pins), on M4
     - none

The partition is a rectangle of 99.36 x 59.94 um (1.66:1) at 62% utilization (99.36 x 58.86 um in
release 1.2, 103.356 x 61.56 um up to release 1.1). Each lane's
aligner and FIFO write side take a quarter of the south band, in lane order above their pins, and
the core side fills the north, next to the ``beat_`` pins. The Gray buses thus cross a few tens of
microns.

Partitions route on M1 to M6 and bring their power pins up on M6. The top routes signals on M1 to
M7, and only on M7 over the partitions. M8 and M9 carry the top's power mesh, which reaches the
partitions' M6 pins through stacked vias, and the SRAM power pins (M4) through M5 straps.

Scan
----

Flops are swapped to scan flops after the floorplan, and chains are stitched by location after the
first global placement. Each partition has 8 chains of 714 or 715 flops, and the top has 8 of
its own, of 842 flops each. The top's ``scan_in[39:0]`` and ``scan_out[39:0]`` carry chains 0 to 7 of the top and
8 chains for each partition, from ``u_member_w0`` (8 to 15) to ``u_member_p1`` (32 to 39). In
``shift`` every tree carries ``test_clk`` but with its own insertion, so a lockup latch is placed
wherever a chain passes from one tree to another. No chain ends on a synchronizer's first stage,
because the first shift cycle would take a possibly metastable value straight to ``scan_out``.
``scan_en`` gets a buffer tree at each level. At 100 MHz a chain of 842 flops shifts in 8.42 us.

Spare cells
-----------

Both levels carry spare cells, so that a later functional fix can be made in metal alone. They
stand in clusters of one mix, each a tie cell and the eleven cells below, which cover an ordinary
fix of a few gates and a register:

.. list-table::
   :header-rows: 1

   * - cell
     - per cluster
     - use in a fix
   * - ``INVx2``
     - 2
     - inversion, a multiplexer's select
   * - ``BUFx2``
     - 1
     - buffering, a small delay
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 1
     - plain gating
   * - ``AOI21x1``, ``OAI21x1``
     - 1, 1
     - gating with a set or clear term
   * - ``XOR2x1``
     - 1
     - compare, parity, inversion by a control
   * - ``AO22x1``
     - 1
     - two-input multiplexer, with one of the inverters (the kit has no ``MUX2``)
   * - ``SDFHx1``
     - 1
     - register, the scan flop that the design's registers use

Every spare cell is RVT, the threshold with the least leakage. The flow adds the clusters after
the first global placement. It chooses their centres over the rows of the core, so that every
point of every row lies within the reach less 3 um of a centre, and the cells of a cluster are
legalized within about 3 um of it. Every logic cell, wherever a later step puts it, is thus within
20 um of a spare cell in the partition and within 40 um at the top, in the channels between the
SRAMs and in the strip north of the partitions too. The number of clusters is what 2% of the
level's netlist ahead of placement asks for, unless the reach asks for more.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spare cells
     - share of synthesis's logic cells
     - reach
   * - ``member_rx``
     - 32
     - 352
     - 2.1% of 17,041
     - 20 um
   * - ``realigner``
     - 33
     - 363
     - 2.2% of 16,739
     - 40 um

A spare's inputs are tied low through its cluster's tie cell and its outputs are left open. The
spare flops have D, SI, SE and their clock tied low. They stay out of the scan chains, which are
stitched before the spares exist, because a metal fix wires a spare flop into the logic and its
clock onto a leaf of its tree, and a chain through it would then change length with the fix.
Spares are placed fixed and are dont_touch, so no later repair moves, resizes or removes them.
They count in the utilization, which is why the partition's core was derived again for release
1.3 (see Sizes and margins).

Verification
------------

The reference model (Python) covers one member and the realigner, and every result of the
testbenches is checked against it. Each level has its own self-checking testbench, written from
this page and the Interface page, with at most 12 runs at the real frame length. The sign-off
command asks for a level's runs to take under 40 s together, and ours take about 60 s in
Verilator, most of it in the runs that release the lanes and the core next to the markers, so the
mutant and netlist checks run slower than they could. Runs that exercise the DPLL use settings that make the loop 16 times faster with the same
damping and the same lag in beats (KP = 38, KI = 26, DPLL_SLEW = 64, DWELL = 64, a 2.0 us time
constant), and one run keeps the defaults.

.. list-table:: ``member_rx_tb``
   :header-rows: 1

   * - scenario
     - checks
   * - lanes at nominal rate with bit rotations and a lane swap
     - beats, positions, lane map, overhead fields and the lock sequence
   * - lanes at +100 and -100 ppm
     - no lost or repeated beat
   * - lane skew of 16 words (18.3 ns) in both phase orders
     - alignment without ``stat_deskew_error``
   * - lane skew of 18 words
     - ``stat_deskew_error`` and realignment once the skew is removed
   * - loss and regain of marker, frame and multiframe lock
     - ``cfg_frame_loss`` values, CRC errors with ``cfg_crc_check`` high and low
   * - every cycle of every run, frames with a failing CRC among them
     - the ``oh_`` fields change only with ``oh_update`` or the clear by ``core_rst_n``, and then
       hold the fields of a header with a good CRC, at most 600 beats old
   * - traffic across the MFAS wrap
     - ``beat_pos`` steps from 1,392,639 to 0
   * - each lane reset alone in mid-traffic
     - ``beat_locked`` clears at once, relock with no false marker, a lane word in the first
       cycle after the release
   * - ``core_rst_n`` alone in mid-traffic
     - relock, a lane word in the first cycle after the release
   * - each lane reset alone, released two lane words before, on and two words after the lane's
       marker, with the other lanes placed so that the release splits the marker set
     - no ``stat_deskew_error``, the lane relocks on the expected marker, deskew alignment and
       ``beat_locked`` return within six frames (37.4 us) of the release
   * - each lane reset alone, asserted one to two and a half lane words before the last bit of the
       lane's marker reaches the pins, at rotations 0 to 31 and held 4 to 100 lane cycles, beside
       resets in mid-frame and next to the following marker
     - ``stat_lane_locked`` falls and rises within 12 ns of the end of the second marker after the
       release, the other lanes keep their lock, deskew alignment returns
   * - ``core_rst_n`` alone, released at every lane word from two before to two after a lane's
       marker, with the marker set split in the same way
     - no ``stat_deskew_error``, deskew alignment and ``beat_locked`` return within four frames
       (24.9 us) of the release
   * - one lane's valid held low, and one lane's clock stopped
     - ``beat_locked`` clears after 32 cycles without a beat
   * - sustained workload
     - prints ``FIGURE member_gbps`` (goal 111.7 or more) and gives the activity for power

The scenarios are grouped into twelve runs of ``member_rx_tb``: ``scan``, ``workload``,
``tolerance``, ``core_reset``, ``crc_errors``, ``clock_stop``, ``duplicate_lane``,
``tolerance_reverse``, ``valid_stop``, ``skew_beyond``, ``lane_reset`` and ``lane_lock_loss``
(``+test=NAME``). The ``scan`` run holds ``scan_mode`` at 1 with ``test_clk`` at every clock root
and checks that each reset acts on the next ``test_clk`` edge. The releases next to the markers
and the resets next to the end of a marker close the ``lane_reset`` run (12 lane releases and six
rounds of resets) and the ``core_reset`` run (5 releases). For the releases
the lane that a release is timed on follows the earliest lane by 6 words, and the other two
lanes follow it by 4 and 8 more. After ``core_rst_n`` each lane takes the words that it sends from
about the second edge after the release, so the earliest lane's marker is lost and the last two
lanes' markers are caught at every offset. A lane reset lets the deskew start again about eight
core cycles after the release, and the lane takes its marker in hunt only on the third edge after
the release, so one word before the marker acts as the marker word and one word after as two
after. The lane releases therefore take the offsets -2, 0 and +2, and the top's bench takes the
others.

.. list-table:: ``realigner_tb``
   :header-rows: 1

   * - scenario
     - checks
   * - power-up, W and P locking in both orders
     - output within a bounded time, the first output word, no locked member's fill leaving its
       band once inside it
   * - sustained workload with both groups, 100 ppm between line and core
     - prints ``FIGURE output_gbps`` (goal 223.4 or more), fill held at the setpoint, no change of
       governance with near-equal delays
   * - fail and recovery of the later group with 400 beats of differential delay, in both orders
     - hitless output, slew to T, no locked member's fill leaving its band once inside it
   * - traffic across the MFAS wrap with both groups
     - fill and selection across the wrap
   * - APB switches, signal fail mid-frame on the selected and the standby group, both groups
       failing, and a ``CONTROL.SELECT`` write meeting signal fail
     - switch points, hitless output, ``SELECTED`` and ``SWITCH_COUNT``
   * - signal fail on P cleared, W failing 100 ns later
     - no beat stored during P's fault leaves
   * - one lane of the governing group held in reset, and its clock stopped
     - the other group governs within 40 cycles and stays inside its band
   * - a group returning 400 beats earlier than before
     - the setpoint moves down and both groups become eligible
   * - the only healthy group locked but outside the band
     - ``p_r`` is reloaded and output resumes
   * - W selected and P locked 1,500 beats earlier, outside its band; W0 fails for one cycle, so
       ``p_r`` is loaded from P, and P fails two cycles later, so it goes back to W
     - W is not taken at the fills of the old read position, then governs at T
   * - every output word
     - it leaves no sooner than ``GUARD.LOW + 1`` cycles after its group's signal fail last
       cleared
   * - differential delay above HIGH - 16 - T
     - ``EXCESS_DELAY`` and the stop of the rise
   * - each lane reset, ``core_rst_n`` and ``apb_presetn`` alone in mid-traffic, including
       ``apb_presetn`` after an odd and an even number of writes and 10 ns after a write
     - settings in force, relock, the first transfer after each release
   * - ``core_rst_n`` and each of the sixteen lane resets alone, released next to the markers
       with each member's lanes 0, 6, 10 and 14 words behind its earliest lane, and an APB read
       in the first ``apb_clk`` cycle after each release
     - no step of ``MEMBER_ERRORS``, deskew alignment and ``beat_locked`` of the member back
       within six frames (37.4 us) of a lane release and four frames (24.9 us) of ``core_rst_n``,
       the first read taken without a wait state
   * - ``core_rst_n`` asserted 2.1 ns before P0's lane 3 sends its marker, with that lane held
       back until it follows P0's earliest lane by 24 words, so the member loses the whole marker
       set of that frame
     - ``MEMBER_ERRORS`` of P0 read half a frame after each of the next three markers: no count for
       the lost set, one for the first set after the release, two for the set after it, and no count
       at the other members. Every set overflows twice at this skew (the earliest lane overflows
       while it waits for lane 3's marker, and lane 3 overflows in turn while its marker waits
       alone), and the first of these after the release is the one that the settling rule drops
   * - ``core_rst_n`` overlapping ``apb_presetn`` in ten timings, after an odd and an even number
       of writes
     - ``PENDING`` clears, the old settings never return to force, the first access and a later
       write are taken
   * - APB register map
     - reset values, ``apb_pslverr`` and ``PENDING``
   * - the setpoint's raise held at the other group's upper guard, a member relocking with no
       group selected, and a governing member that stops delivering beats, at the defaults
     - the ``rate_control`` cases below

The top's scenarios are grouped into twelve runs of ``realigner_tb``: ``scan``, ``outside_band``,
``member_faults``, ``workload``, ``resets``, ``switching``, ``later_working``, ``later_protect``,
``reset_overlap``, ``release_at_markers`` (release 1.1), ``corner_cases`` (release 1.2) and
``rate_control`` (release 1.4). ``member_faults`` injects CRC, MFAS and marker faults and lane resets
on single members and checks them through the member registers, and ``reset_overlap`` begins by
releasing ``core_rst_n`` just before the APB edge that raises a settings transfer.
``release_at_markers`` releases ``core_rst_n`` twice, timed on the member lane six words behind
the earliest, and the members follow W0 by 0 to 3 words, so every offset from -2 to +2 words
meets some member. It then resets every lane once, with the four members side by side and only
one member releasing at each marker, so the first APB read after a release has the bus to itself.
``release_at_markers`` ends with ``core_rst_n`` across a marker of P0 with its lanes skewed beyond
the tolerance, which checks that the overflow dropped after the release is the first one of the
next marker set and that every later overflow is counted.

``corner_cases`` holds three cases that the other runs do not reach, in two lines from power-up.
The first line has the full lane skew. The second runs at 100 ppm with the fast loop settings, for
the loop accuracy and then the MFAS faults.

.. list-table:: ``corner_cases``
   :header-rows: 1

   * - case
     - scenario
     - checks
   * - full skew
     - every member with one lane leading by 18.32 ns, at another physical position in each
       member (W0 lane 3, W1 lane 1, P0 lane 2, P1 lane 0), and the other lanes 2 to 14 words
       behind it (W1 lane 3 at 13 words). P is read out, then W from the next frame start
     - every output word against the expected word of its group, ``odu_mf_start``, a switch only
       at a frame start and no gap, ``MEMBER_STATUS`` locked with the right lane map and
       ``MEMBER_ERRORS`` at 0 before and after
   * - loop accuracy
     - the fast loop settings at 100 ppm, then ``FILL_TARGET`` raised from 512 to 536 once output
       runs
     - ``SETPOINT`` at 536 and, from six time constants (12 us) after the setpoint reaches it, 40
       samples of the governing fill within 536 +/- 1 (no steady error, one beat of dither). Then
       ``DPLL_SLEW`` = 255 and a raise of 64 beats, with ``SETPOINT`` read during the ramp against
       the steps that the elapsed time allows and at the goal when the ramp is due
   * - MFAS faults
     - ``FRAME_LOSS`` = 2, unexpected MFAS values in two frames of P0 and then two frames of P1,
       overlapping by one frame, with W selected
     - ``MEMBER_STATUS`` of every member half a frame after each header: multiframe lock kept
       after one unexpected MFAS and lost after two, frame lock kept, ``MEMBER_OH0`` showing the
       MFAS sent, no error count and only W at the output

The raise in the loop accuracy case is there because the fill then comes back to the setpoint from
above, through errors of 4 to 7 beats. At rest the error is only ever 0 or +1.

``rate_control`` holds three cases at the default settings, each from its own power-up, in which
the earlier group's lanes stay in reset for a frame so that ``p_r`` is loaded from the later group.

.. list-table:: ``rate_control``
   :header-rows: 1

   * - case
     - scenario
     - checks
   * - raise at the upper guard
     - P 400 beats earlier than W, signal fail on W, W's lanes reset and returned over a route 110
       beats longer, so that W governs from 402 and its setpoint rises against P's upper guard
     - P's member fills inside GUARD and ``SELECTED`` at P until P's fill has passed its peak, no
       lost word, gap or step of the read position at the output, then ``EXCESS_DELAY`` set with
       ``SETPOINT`` below T
   * - relock with no group selected
     - W 180 beats earlier than P, W0's lanes reset and 3.7 us later P0's, W0 released while P0
       is held
     - the read position across the gap within 20 beats of the line rate, W's fill back within 4
       beats of its fill before the reset, W then selected and governing
   * - governing member stops
     - W 423 beats later than P, ``CONTROL.SELECT`` at 1, then one W0 lane's ``rx_lane_valid`` held
       low
     - governance moves to P with ``SETPOINT`` and both of P's member fills within 2 beats of where
       they were, ``SELECTED`` at P and the output unchanged

The last deskew entry of a lane is written only by skews above about 16.13 words (18.46 ns), as
Deskew tolerance derives, so no run within the tolerance writes it. The partition's
``tolerance`` and ``tolerance_reverse`` runs write it in their last step, one word beyond the
tolerance, but only in the lane that leads there (lane 2 and lane 1). A last-slot enable that never
opens in one of the other lanes, or a test enable stuck at 1 on the clock gate of slot 16 in one of
them, passes every run, and these stay gaps of the benches.

Some behaviour is not covered by the benches yet. The consistency of the fields within one status
snapshot and an APB transfer during ``apb_presetn`` are not tested. A switch at beat 0 of a frame
cannot be told from one at beat 1 at the output, because both groups carry the same markers. At the
top the lanes of each member are skewed by whole words only, and sub-word lane skew is covered
by the partition's bench. The top releases each lane once, so each lane position meets four of
the five offsets from its marker, and the release splits the marker set reliably only for the
two middle lanes of a member's skew. Its recovery times are read from status snapshots, which can
be 2 us old. The partition's bench times the recovery at the ports.

On release 1.0 the releases of ``core_rst_n`` next to the markers count one deskew error at every
offset, in both benches. The lane releases count none on release 1.0 either: the released lane
reads as not locked until it relocks, and it delivers its confirming marker together with its
lock, so no split set is seen with all four lanes locked. The settling rule covers that case all
the same.

Short scripts of our own cover what the sign-off command does not: a scan shift simulation through
every chain of every level, a four-state simulation in which no control output is unknown after
reset, flat timing across the hierarchy at both corners in both modes, the Gray pointer bus report,
the clock tree report per mode, and the floorplan and scan targets (partition utilization, top
channel widths, outline aspect, SLVT share, keep-outs, pin sides, macro orientation, chains and
routing layers). Each script fails when it cannot run, and is seen to fail once on a bad input.

Sign-off is ``signoff run`` on each level in both modes at the slow and fast corners, with
extracted parasitics and 5% OCV. CI runs the bench checks with coverage and mutants, the flow
through global placement of ``member_rx`` with an equivalence check of its last netlist, the early
sign-off run on every level and the floorplan and scan script. ``make signoff`` rebuilds every
level from a clean checkout and runs the sign-off command and our scripts.

Mutants that no bench run shows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant check of the sign-off command leaves a few changes alive that no test can catch. Most
of them change a register that no port reads in any legal input sequence, and one shows only after
far more traffic than a bench run may carry. We give the reason for each here instead of a test.
Four survivors of release 1.2's first draws now have their tests: the loop error's bit 2, the
multiframe miss count of a protect member and slot 13's first-free write in W1's lane 3 are caught
by ``corner_cases`` of ``realigner_tb``, and the captured ``oh_`` fields' gate held open by the
check of those fields in every cycle of ``member_rx_tb``. Release 1.4's draw left the read rate
control's settling flag inverted, which drops the settle window after a reload, and the one-cycle
signal fail case of ``outside_band`` now catches it.

.. list-table::
   :header-rows: 1

   * - change
     - why no bench run shows it
   * - ``frame_sync``: a core or lane reset sets ``index_zero`` instead of clearing it
     - The reset also clears ``frame_confirm`` and ``frame_locked``, and every reader of
       ``index_zero`` needs one of them: the confirm step, ``frame_start``, and ``header_strobe``
       one beat later through ``index_one``. The first valid beat after the reset overwrites
       ``index_zero``, and ``frame_confirm`` cannot rise before that beat, so no reader sees the
       wrong value.
   * - ``read_sequencer``: no prime after a reload of ``p_r``
     - The prime loads the two words that hold beats ``p_r`` to ``p_r + 3``. Strobes resume three
       cycles after the reload, and no group can be taken before the settle window ends 16 cycles
       after it. The loop filter rests from the cycle before the reload, so from the third cycle
       on the frequency word is the nominal word plus the integral, at least
       0.8735 x 2^48 - 2^47, which is 0.374 strobes a cycle. At least four strobes therefore pass
       before a group can be taken, the primed beats leave with ``odu_valid`` low, and the steady
       reads have refilled both word registers before the first valid word. The prime adds nothing
       that a port can see.
   * - ``protection_select``: ``SWITCH_COUNT`` saturates at 0xFFFD instead of 0xFFFF
     - It shows only after 65,533 changes of ``SELECTED``. A change back to a group that had
       signal fail waits for its stale beats, at least ``GUARD.LOW`` (8) beats. The fastest legal
       sequence, both groups failing together and then clearing together, makes two changes in
       about ten cycles, so the count needs about 0.33 ms of traffic. That takes the simulator
       some 25 s, more than half of the 40 s that all runs of a level may take. The
       ``switching``, ``member_faults`` and ``resets`` runs check the count itself.
   * - ``lane_align``: a lane reset sets ``word_valid`` instead of clearing it
     - ``word_valid`` is read only by the write side of the lane FIFO, which ignores it while
       ``write_held`` is high. Every reset cycle sets ``lane_request``, which holds the write side
       until the acknowledge has come back, never before the second lane edge after the release.
       The change keeps ``word_valid`` high only up to the first of those edges.
   * - ``lane_align``: ``found_valid`` loses its reset
     - ``found_valid`` follows ``match_valid``, which the reset clears, so both are low after two
       reset cycles. The Interface page holds a lane reset for at least four lane cycles, so
       ``found_valid`` is low when the reset ends, as its own reset would leave it.
   * - ``lane_fifo`` (release 1.2): the clock of an entry's gate inverted
     - The entry is then written at the falling edge inside its write cycle, half a lane cycle
       early, with the same word and marker, since the aligner's output register changes only on
       rising edges. The write pointer still moves at the next rising edge, so the word is in place
       before the read side can see the entry.
   * - ``lane_deskew`` (release 1.2): ``accept`` stuck at 1 in a middle slot's next word
     - The slot then takes the incoming word instead of the slot behind it in a take without an
       accepted word, but only where it is the last slot that holds a word. After the take that
       slot is empty, so the word it took is never read.
   * - a clock gate's test enable stuck at 1 (release 1.2)
     - The gate then passes every edge, so its registers are clocked in every cycle as in release
       1.1. For most gates the register then takes a value that nothing reads. Slot 16 of a deskew
       lane (P1's lane 0 in the top's draw) also takes the incoming word while it holds one and
       no take comes, which loses that word, but only when an 18th word arrives. That needs more
       than about 16.13 words of skew (18.46 ns, see Deskew tolerance), beyond the 18.32 ns
       tolerance. The partition's tolerance runs go that far only in lanes 2 and 1, so the
       mutant in lane 0 survives both benches.

RTL freeze
----------

The RTL is frozen at commit a9c9a68. A later change to it needs a reason from a report, a review
or a failing test, and its commit names that reason. The outline is frozen with it, and joins the
specification's limits:

.. list-table::
   :header-rows: 1

   * - level
     - die
     - area
     - aspect
     - core and utilization
   * - ``realigner``
     - 498.5 x 164.43 um
     - 81,968 um2
     - 3.03:1
     - 496.314 x 162.27 um, partitions in a row with channels of 6.372 um
   * - ``member_rx``
     - 103.356 x 61.56 um
     - 6,363 um2
     - 1.68:1
     - 101.196 x 59.4 um, 62% on the final layout
   * - ``member_rx``, from release 1.2
     - 99.36 x 58.86 um
     - 5,848 um2
     - 1.69:1
     - 97.2 x 56.7 um, 62% on the final layout of the gated design
   * - ``member_rx``, from release 1.3
     - 99.36 x 59.94 um
     - 5,956 um2
     - 1.66:1
     - 97.2 x 57.78 um, 62% on the final layout with the spare cells

Changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

``settings_transfer`` changed after the ``reset_overlap`` run of ``realigner_tb`` failed on it.
After an odd number of settings writes, take a core reset of four or five core cycles that ends
within a few nanoseconds of the rise of ``apb_presetn``. The core, still seeing the APB reset,
cleared its acknowledge, but the cleared value reached the APB side after its last reset edge, so
the request stayed at 1. The core left its reset ignoring requests until both toggles agreed,
which they never did. ``PENDING`` stayed set, and no later settings write reached the core until
the next core reset. The core now acknowledges a request that is still unequal when it stops
seeing the APB reset, without taking the transfer register. The toggles then agree, and the
reload that follows the core's own reset brings the APB copy into force. Taking the transfer
register instead would put the settings from before the reset back in force for about 45 cycles,
which the same run rejects.

Release 1.2 changed the RTL for power only, with the reasons of the power breakdown: the clock
gates of the section Clock gating, and the gated lane FIFO entries and deskew slots as registers
of their own generate blocks, which sign-off's check of the netlist against the RTL needs. The
partition's outline was derived again from the gated design, and the specification's limit on
its die area (6,363 um2) is still met.

Limits and estimates
--------------------

The SRAM view is typical only (0.7 V, 25 C) and carries a 10% derate, so every figure that rests on
it is an estimate. These are the macro read path (about 435 of 1,000 ps), the prefetch margin
against its 218 ps, the output path (about 289 of 470 ps), the SRAM power of 9 mW per macro and so
the top's IR drop. The sizes, tree splits, hold cell counts and latencies above are plan figures
until the first synthesis and placement replace them.

The raise of the setpoint stops, and a downward move ends, where the other group would settle 16
beats below GUARD.HIGH, judged from the setpoint and not from that group's present fill, which
trails a moving setpoint by up to 11.8 beats. The 16 beats hold the overshoot of up to 11.8 beats
after a stopped raise, the one-beat dither of the fill, and the dither of the difference between
the two groups' fills, which we take as two beats at most, since each member's write position
moves by whole beats at its own instants. The other group's fill then peaks at most about one beat
below GUARD.HIGH at the defaults (949 against 960 in the ``rate_control`` run). A DPLL_SLEW below
the least legal value given in the Interface page (APB registers) is forbidden, because its larger
overshoot can take the other group past GUARD.HIGH.
