"""Cycle-level model of the realigner's fill monitor, DPLL, hand-over and protection selector.

Runs of milliseconds can take a step of n cycles, in which the inputs, fills and error are held
while the accumulator, integral, slew and dwell counters advance by n cycles at once. A change
due "in the next cycle" then lands up to n cycles late. A frame-start switch still lands on its
exact read position.
"""

import heapq
import itertools
from dataclasses import dataclass, field

from . import flexo

POSITIONS = flexo.POSITIONS
HALF = flexo.HALF_POSITIONS
FRAME = flexo.FRAME_BEATS
ACC_BITS = 48
ACC_ONE = 1 << ACC_BITS
ACC_MASK = ACC_ONE - 1
NOMINAL_WORD = 0xDF9D_B22D_0E56
INTEGRAL_MAX = (1 << 47) - 1
WORKING, PROTECT = 0, 1
MEMBER_NAMES = ("W0", "W1", "P0", "P1")
FRAME_CYCLES = round(FRAME / flexo.BEATS_PER_CYCLE)


def group_name(group):
    return "none" if group is None else "WP"[group]


def line_word(ppm):
    """Beats per core cycle of a line ppm away from nominal, in units of 2^-48."""
    return round(NOMINAL_WORD * (1.0 + ppm * 1e-6))


# settings

@dataclass
class Settings:
    select: int = WORKING
    fill_target: int = 512
    guard_low: int = 64
    guard_high: int = 960
    kp: int = 34
    ki: int = 18
    slew: int = 1024
    hysteresis: int = 16
    dwell: int = 1024
    frame_loss: int = 3
    crc_check: int = 1

    def write(self, address, data):
        """Apply an APB write to a settings register, as the core takes it."""
        if address == 0x004:
            self.select = data & 1
        elif address == 0x008:
            self.fill_target = data & 0x3FF
        elif address == 0x00C:
            self.guard_low = data & 0x3FF
            self.guard_high = (data >> 16) & 0x3FF
        elif address == 0x010:
            self.kp = data & 0x3F
            self.ki = (data >> 8) & 0x3F
        elif address == 0x014:
            self.slew = data & 0xFFFF
        elif address == 0x018:
            self.hysteresis = data & 0xFF
            self.dwell = (data >> 16) & 0xFFFF
        elif address == 0x01C:
            self.frame_loss = data & 7
            self.crc_check = (data >> 4) & 1
        else:
            raise ValueError(f"not a settings register: {address:#05x}")

    @property
    def slew_cycles(self):
        return max(1, self.slew)


@dataclass
class Rules:
    """Rules of the control law. The defaults are the behaviour of the specification.

    The other values turn off or change one rule, so that a test can show what the rule prevents.
    """
    hysteresis: bool = True
    keep_error: bool = True
    stale_beats: bool = True
    # "guard": the goal is T while the other locked group is above GUARD.HIGH - guard_margin,
    # else the larger of T and the setpoint. "hold": always the larger of T and the setpoint.
    # "target": always T.
    setpoint_goal: str = "guard"
    # The goal and raise rules act on the other group this many beats below its GUARD.HIGH.
    guard_margin: int = 16
    reload_outside_guard: bool = True
    # With keep_error off, a hand-over either keeps the frequency word (True) or keeps the
    # integral and drops the proportional term (False).
    handover_keeps_word: bool = True


# member write side

class Line:
    """One member's write side as the top sees it: beat_locked and the write position p_w.

    p_w is the position of the latest beat written. It follows the far end's transmit
    position less the path delay, at the line rate.
    """

    def __init__(self, position=0.0, ppm=0.0, locked=True, no_beat_cycles=32, relock_cycles=3 * FRAME_CYCLES,
                 jitter=0.0, seed=0):
        self.rate = line_word(ppm)
        self.jitter = round(jitter * 65536)
        self.seed = seed
        self.phase = round(position * ACC_ONE)
        self.locked = locked
        self.delivering = True
        self.frozen = None
        self.no_beat_cycles = no_beat_cycles
        self.relock_cycles = relock_cycles
        self.token = 0

    def position(self, cycle):
        if self.frozen is not None:
            return self.frozen
        here = self.phase + self.rate * cycle
        beat = here >> ACC_BITS
        if self.jitter and self.late(beat, here & ACC_MASK):
            beat -= 1
        return beat % POSITIONS

    def late(self, beat, fraction):
        # Each beat reaches the top up to `jitter` cycles after its nominal time, by a fixed
        # pseudo-random amount, as the lane crossings and the deskew take it.
        mixed = ((beat ^ self.seed) * 0x9E3779B1) & 0xFFFFFFFF
        mixed ^= mixed >> 15
        delay = (mixed & 0xFFFF) * self.jitter
        return delay * self.rate > fraction << 32

    def _relock_at(self, model, cycle):
        self.token += 1
        token = self.token

        def relock(model, now):
            if self.token == token and self.delivering:
                self.locked = True
        model.schedule(cycle, relock)

    def lose(self, model, cycle, outage=0):
        """Loss of lock (a path fault). The member relocks after the outage and a multiframe lock."""
        self.locked = False
        self._relock_at(model, cycle + outage + self.relock_cycles)

    def reroute(self, model, cycle, later_by, outage=0):
        """A path change that makes the member's beats arrive later_by beats later."""
        self.phase -= round(later_by * ACC_ONE)
        self.lose(model, cycle, outage)

    def stop(self, model, cycle):
        """The member stops delivering beats, for example a lane valid stop."""
        self.frozen = self.position(cycle)
        self.delivering = False
        self.token += 1
        if self.no_beat_cycles is not None:
            token = self.token

            def timeout(model, now):
                if self.token == token:
                    self.locked = False
            model.schedule(cycle + self.no_beat_cycles, timeout)

    def resume(self, model, cycle):
        self.frozen = None
        self.delivering = True
        if not self.locked:
            self._relock_at(model, cycle + self.relock_cycles)


# control law

@dataclass
class Sample:
    cycle: list = field(default_factory=list)
    fill: list = field(default_factory=list)
    setpoint: list = field(default_factory=list)
    governing: list = field(default_factory=list)
    selected: list = field(default_factory=list)
    word: list = field(default_factory=list)
    eligible: list = field(default_factory=list)


class Realigner:
    """The top's control law over four member write sides."""

    def __init__(self, lines, settings=None, rules=None, sample_every=1000):
        self.lines = list(lines)
        self.settings = settings or Settings()
        self.rules = rules or Rules()
        self.cycle = 0
        self.queue = []
        self.sequence = itertools.count()

        self.p_r = 0
        self.accumulator = 0
        self.integral = 0
        self.word = NOMINAL_WORD
        self.error = 0
        self.setpoint = self.settings.fill_target
        self.governing = None
        self.selected = None
        self.pending = None
        self.dwell_count = 0
        self.slew_count = 0
        self.excess_delay = False
        self.signal_fail = [False] * 4
        self.stale = [False] * 4
        self.record = [0] * 4
        self.was_locked = [False] * 4
        self.was_failed = [False] * 4
        self.group_was_ready = [False, False]
        self.switch_count = 0
        self.governance_changes = 0

        self.segments = []
        self.selections = []
        self.jumps = []
        self.slips = []
        self.samples = Sample()
        self.words_out = 0
        self.stimuli = []
        self.status_reads = []
        self.sample_every = sample_every
        self.next_sample = 0
        self.fill = [0] * 4
        self.group_locked = [False, False]
        self.group_fill = [0, 0]
        self.eligible = [False, False]
        self.positions = [0] * 4

    # events

    def schedule(self, cycle, action):
        heapq.heappush(self.queue, (cycle, next(self.sequence), action))

    def at(self, cycle, action, *arguments):
        """Schedule action(model, cycle, *arguments)."""
        self.schedule(cycle, lambda model, now: action(model, now, *arguments))

    def set_signal_fail(self, member, value):
        self.signal_fail[member] = bool(value)

    def write(self, address, data):
        self.settings.write(address, data)

    # stimuli that also go into the trace

    def fail_at(self, cycle, member, value):
        self.stimuli.append((cycle, f"kind=signal_fail member={MEMBER_NAMES[member]} value={int(bool(value))}"))
        self.at(cycle, lambda model, now: model.set_signal_fail(member, value))

    def write_at(self, cycle, address, data):
        self.stimuli.append((cycle, f"kind=apb_write addr={address:#05x} data={data:#x}"))
        self.at(cycle, lambda model, now: model.write(address, data))

    def line_event_at(self, cycle, member, kind, action, *arguments):
        """Schedule a write-side event of one member, logged as a STIM line of the given kind."""
        self.stimuli.append((cycle, f"kind={kind} member={MEMBER_NAMES[member]}"))
        line = self.lines[member]
        self.at(cycle, lambda model, now: action(line, model, now, *arguments))

    def status_at(self, cycle):
        def snapshot(model, now):
            model.status_reads.append((now, model.status_fields()))
        self.at(cycle, snapshot)

    # run

    def run(self, until, step=1):
        while self.cycle < until:
            while self.queue and self.queue[0][0] <= self.cycle:
                _, _, action = heapq.heappop(self.queue)
                action(self, self.cycle)
            limit = until
            if self.queue:
                limit = min(limit, self.queue[0][0])
            count = min(step, limit - self.cycle)
            if count > 0:
                self.advance(count)
        return self

    def advance(self, count):
        settings = self.settings
        rules = self.rules
        cycle = self.cycle
        low = settings.guard_low
        high = settings.guard_high
        target = settings.fill_target

        positions = []
        locked = []
        for line in self.lines:
            if line.frozen is not None:
                positions.append(line.frozen)
            else:
                here = line.phase + line.rate * cycle
                beat = here >> ACC_BITS
                if line.jitter and line.late(beat, here & ACC_MASK):
                    beat -= 1
                positions.append(beat % POSITIONS)
            locked.append(line.locked)
        failed = self.signal_fail

        # stale beats
        if locked != self.was_locked or failed != self.was_failed:
            for member in (0, 1, 2, 3):
                if (locked[member] and not self.was_locked[member]) or (self.was_failed[member] and not failed[member]):
                    self.record[member] = positions[member]
                    self.stale[member] = rules.stale_beats
            self.was_locked = locked
            self.was_failed = list(failed)

        fills, eligible = self._monitor(positions, locked)
        group_locked = [locked[0] and locked[1], locked[2] and locked[3]]

        # acquisition and reload of p_r
        ready = [group_locked[0] and not failed[0] and not failed[1],
                 group_locked[1] and not failed[2] and not failed[3]]
        if self.selected is None and not (eligible[0] or eligible[1]):
            reload = None
            for group in (WORKING, PROTECT):
                if not ready[group]:
                    continue
                first = fills[2 * group]
                second = fills[2 * group + 1]
                if rules.reload_outside_guard:
                    if not (low <= first <= high and low <= second <= high):
                        reload = group
                        break
                elif not self.group_was_ready[group]:
                    reload = group
                    break
            if reload is not None:
                later = 2 * reload if fills[2 * reload] <= fills[2 * reload + 1] else 2 * reload + 1
                old = self.p_r
                self.p_r = (positions[later] - target) % POSITIONS
                if self.p_r != old:
                    self.jumps.append((cycle, old, self.p_r))
                self.setpoint = target
                if self.governing != reload:
                    self.governance_changes += 1
                self.governing = reload
                self.dwell_count = 0
                self.slew_count = 0
                fills, eligible = self._monitor(positions, locked)
        self.group_was_ready = ready
        group_fill = [fills[0] if fills[0] < fills[1] else fills[1], fills[2] if fills[2] < fills[3] else fills[3]]

        # governance
        governing = self.governing
        if governing is None or not group_locked[governing]:
            if group_locked[0] or group_locked[1]:
                if group_locked[0] and group_locked[1]:
                    new = WORKING if group_fill[0] <= group_fill[1] else PROTECT
                else:
                    new = WORKING if group_locked[0] else PROTECT
                self._hand_over(new, group_fill)
        else:
            other = 1 - governing
            if group_locked[other]:
                if rules.hysteresis:
                    if group_fill[other] < group_fill[governing] - settings.hysteresis:
                        self.dwell_count += count
                        if self.dwell_count >= settings.dwell:
                            self._hand_over(other, group_fill)
                    else:
                        self.dwell_count = 0
                elif group_fill[other] < group_fill[governing] or (
                        group_fill[other] == group_fill[governing] and other == WORKING):
                    self._hand_over(other, group_fill)
            else:
                self.dwell_count = 0
        governing = self.governing

        if governing is not None and group_locked[governing]:

            # setpoint slew
            other = 1 - governing
            other_fill = max(fills[2 * other], fills[2 * other + 1]) if group_locked[other] else None
            setpoint = self.setpoint
            limit = high - rules.guard_margin
            goal = target if target > setpoint else setpoint
            if rules.setpoint_goal == "target" or (
                    rules.setpoint_goal == "guard" and other_fill is not None and other_fill > limit):
                goal = target
            blocked = goal > setpoint and other_fill is not None and other_fill >= limit
            self.excess_delay = goal > setpoint and (self.excess_delay or blocked)
            if goal != setpoint and not blocked:
                self.slew_count += count
                slew = settings.slew_cycles
                if self.slew_count >= slew:
                    moves = self.slew_count // slew
                    self.slew_count -= moves * slew
                    if goal > setpoint:
                        setpoint = min(goal, setpoint + moves)
                    else:
                        setpoint = max(goal, setpoint - moves)
                    self.setpoint = setpoint
            else:
                self.slew_count = 0

            # loop filter
            error = group_fill[governing] - setpoint
            self.error = error
            word = NOMINAL_WORD + self.integral + (error << settings.kp)
            self.word = 0 if word < 0 else (ACC_MASK if word > ACC_MASK else word)
            if error:
                integral = self.integral + count * (error << settings.ki)
                self.integral = INTEGRAL_MAX if integral > INTEGRAL_MAX else (
                    -INTEGRAL_MAX - 1 if integral < -INTEGRAL_MAX - 1 else integral)
        else:
            self.excess_delay = False

        # accumulator and reads
        total = self.accumulator + count * self.word
        strobes = total >> ACC_BITS
        self.accumulator = total & ACC_MASK
        if strobes:
            selected = self.selected
            if selected is None:
                self.p_r = (self.p_r + strobes) % POSITIONS
            else:
                self._read(cycle, strobes, fills, selected)

        # selection for the following cycle
        preferred = settings.select
        if eligible[preferred]:
            desired = preferred
        elif eligible[1 - preferred]:
            desired = 1 - preferred
        else:
            desired = None
        selected = self.selected
        if desired == selected:
            self.pending = None
        elif selected is None or not eligible[selected]:
            self._select(cycle + count, self.p_r, desired)
            self.pending = None
        else:
            self.pending = desired

        self.fill = fills
        self.group_locked = group_locked
        self.group_fill = group_fill
        self.eligible = eligible
        self.positions = positions
        if cycle >= self.next_sample:
            self.next_sample = cycle + self.sample_every
            samples = self.samples
            samples.cycle.append(cycle)
            samples.fill.append(fills)
            samples.setpoint.append(self.setpoint)
            samples.governing.append(-1 if governing is None else governing)
            samples.selected.append(-1 if self.selected is None else self.selected)
            samples.word.append(self.word)
            samples.eligible.append(eligible)
        self.cycle = cycle + count

    def _monitor(self, positions, locked):
        p_r = self.p_r
        fills = []
        for position in positions:
            fill = (position - p_r) % POSITIONS
            fills.append(fill - POSITIONS if fill > HALF else fill)

        stale = self.stale
        if stale[0] or stale[1] or stale[2] or stale[3]:
            record = self.record
            for member in (0, 1, 2, 3):
                if stale[member]:
                    passed = (p_r - record[member]) % POSITIONS
                    if 0 < passed <= HALF:
                        stale[member] = False

        low = self.settings.guard_low
        high = self.settings.guard_high
        failed = self.signal_fail
        eligible = [
            locked[0] and locked[1] and not failed[0] and not failed[1]
            and low <= fills[0] <= high and low <= fills[1] <= high and not stale[0] and not stale[1],
            locked[2] and locked[3] and not failed[2] and not failed[3]
            and low <= fills[2] <= high and low <= fills[3] <= high and not stale[2] and not stale[3],
        ]
        return fills, eligible

    def _hand_over(self, new, group_fill):
        target = self.settings.fill_target
        if self.governing is None or self.rules.keep_error:
            self.setpoint = group_fill[new] - self.error
        else:
            old_error = self.error
            self.setpoint = max(group_fill[new], target)
            new_error = group_fill[new] - self.setpoint
            if self.rules.handover_keeps_word:
                self.integral += (old_error - new_error) << self.settings.kp
        if self.governing != new:
            self.governance_changes += 1
        self.governing = new
        self.dwell_count = 0
        self.slew_count = 0

    def _select(self, cycle, position, group):
        if group != self.selected:
            self.switch_count = min(self.switch_count + 1, 0xFFFF)
            self.selections.append((cycle, position, group))
        self.selected = group

    def _read(self, cycle, strobes, fills, selected):
        first = self.p_r
        self.p_r = (first + strobes) % POSITIONS
        if self.pending is not None:
            to_boundary = (-first) % FRAME
            if to_boundary < strobes:
                if to_boundary:
                    self._emit(cycle, first, to_boundary, selected, fills)
                boundary = (first + to_boundary) % POSITIONS
                self._select(cycle, boundary, self.pending)
                self.pending = None
                self._emit(cycle, boundary, strobes - to_boundary, self.selected, fills)
                return
        self._emit(cycle, first, strobes, selected, fills)

    def _emit(self, cycle, first, count, group, fills):
        self.words_out += count
        for member in (2 * group, 2 * group + 1):
            if not 0 <= fills[member] <= flexo.BUFFER_BEATS - 1:
                self.slips.append((cycle, MEMBER_NAMES[member], fills[member]))
        segments = self.segments
        if segments:
            last_cycle, last_first, last_count, last_group = segments[-1]
            if last_group == group and (last_first + last_count) % POSITIONS == first:
                segments[-1] = (last_cycle, last_first, last_count + count, group)
                return
        segments.append((cycle, first, count, group))

    # results

    def words_from(self, group, first, last):
        """Output words of group at positions in [first, last], modulo the multiframe."""
        span = (last - first) % POSITIONS + 1
        total = 0
        for _, start, count, segment_group in self.segments:
            if segment_group != group:
                continue
            offset = (start - first) % POSITIONS
            if offset < span:
                total += min(count, span - offset)
            elif (first - start) % POSITIONS < count:
                total += min(count - (first - start) % POSITIONS, span)
        return total

    def status_fields(self):
        fields = {f"fill_{name.lower()}": fill for name, fill in zip(MEMBER_NAMES, self.fill)}
        if self.governing is not None:
            fields["governing"] = group_name(self.governing)
        fields.update({
            "setpoint": self.setpoint,
            "selected": group_name(self.selected),
            "excess_delay": int(self.excess_delay),
            "w_locked": int(self.group_locked[0]),
            "p_locked": int(self.group_locked[1]),
            "w_eligible": int(self.eligible[0]),
            "p_eligible": int(self.eligible[1]),
            "switch_count": self.switch_count,
        })
        return fields

    def trace(self, run, seed=1):
        """The run as testbench log lines: STIM for each stimulus, TRACE for selections, jumps and status."""
        events = [(cycle, 0, f"STIM t={cycle} {text}") for cycle, text in self.stimuli]
        events += [(cycle, 1, f"TRACE t={cycle} kind=select group={group_name(group)} pos={position}")
                   for cycle, position, group in self.selections]
        events += [(cycle, 1, f"TRACE t={cycle} kind=jump from={old} to={new}") for cycle, old, new in self.jumps]
        for cycle, fields in self.status_reads:
            text = " ".join(f"{key}={value}" for key, value in fields.items())
            events.append((cycle, 2, f"TRACE t={cycle} kind=status {text}"))
        events.sort(key=lambda event: (event[0], event[1]))
        return [f"SCENARIO run={run} seed={seed}"] + [text for _, _, text in events]

    def register_status(self):
        """STATUS and fill registers as software reads them."""
        selected = 0 if self.selected is None else self.selected + 1
        bits = selected | (int(self.governing == PROTECT) << 2) | (int(self.excess_delay) << 3)
        bits |= int(self.group_locked[0]) << 4 | int(self.group_locked[1]) << 5
        bits |= int(self.eligible[0]) << 6 | int(self.eligible[1]) << 7
        return {
            "STATUS": bits,
            "FILL_W0": self.fill[0] & 0xFFFFFFFF,
            "FILL_W1": self.fill[1] & 0xFFFFFFFF,
            "FILL_P0": self.fill[2] & 0xFFFFFFFF,
            "FILL_P1": self.fill[3] & 0xFFFFFFFF,
            "SETPOINT": self.setpoint & 0xFFFFFFFF,
            "FREQUENCY": (self.word >> 16) & 0xFFFFFFFF,
            "SWITCH_COUNT": self.switch_count,
        }
