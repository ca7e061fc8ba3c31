"""Word-level model of one member_rx: lane lock, deskew, reorder, frame and multiframe lock."""

import math
from collections import deque
from dataclasses import dataclass, field

import numpy as np

from . import flexo

FRAME = flexo.FRAME_BEATS


@dataclass
class MemberConfig:
    deskew_depth: int = 12
    frame_loss: int = 3
    crc_check: bool = True
    lane_loss_frames: int = 3
    crossing_cycles: int = 3
    # None turns the no-beat rule off, which only the review tests do
    no_beat_cycles: int | None = 32

    @property
    def frame_loss_count(self):
        return max(1, self.frame_loss & 7)


@dataclass
class Event:
    cycle: int
    kind: str
    lane: int = -1
    value: object = None


@dataclass
class AlignedLane:
    cycles: np.ndarray
    words: np.ndarray
    flags: np.ndarray
    numbers: np.ndarray
    events: list


@dataclass
class MemberResult:
    beat_cycle: np.ndarray
    beat_data: np.ndarray
    beat_pos: np.ndarray
    beat_locked: np.ndarray
    events: list
    lane_map: list
    overhead: dict = field(default_factory=dict)

    def times(self, kind):
        return [event.cycle for event in self.events if event.kind == kind]

    def count(self, kind):
        return len(self.times(kind))


def core_cycle(time_ns, crossing):
    return int(math.ceil(time_ns - 1e-9)) + crossing


# lane alignment

def align_lane(lane, lane_index, config):
    """Marker lock of one physical lane and the aligned words it hands to the core side."""
    words = np.asarray(lane.words, dtype=np.uint32)
    times = np.asarray(lane.times, dtype=np.float64)
    keep = np.ones(len(words), dtype=bool)
    for start, end in lane.resets:
        keep &= ~((times >= start) & (times < end))

    # segments between resets
    segments = []
    index = 0
    count = len(words)
    while index < count:
        if not keep[index]:
            index += 1
            continue
        end = index
        while end < count and keep[end]:
            end += 1
        segments.append((index, end))
        index = end

    cycles, out_words, flags, numbers, events = [], [], [], [], []
    for first, last in segments:
        segment_words = words[first:last]
        segment_times = times[first:last]
        hit_index, hit_offset = flexo.marker_hits(segment_words)
        hits = set(zip(hit_index.tolist(), hit_offset.tolist()))
        usable = len(segment_words)

        cursor = 0
        start = 0
        while True:
            while cursor < len(hit_index) and hit_index[cursor] < start:
                cursor += 1
            if cursor >= len(hit_index):
                break
            found, offset = int(hit_index[cursor]), int(hit_offset[cursor])
            confirm = found + FRAME
            limit = usable - (1 if offset else 0)
            if confirm >= limit:
                break
            if (confirm, offset) not in hits:
                start = confirm
                continue

            # locked at this offset
            misses = 0
            slot = confirm + FRAME
            loss = None
            while slot < limit:
                misses = 0 if (slot, offset) in hits else misses + 1
                if misses == config.lane_loss_frames:
                    loss = slot
                    break
                slot += FRAME
            end = loss if loss is not None else limit

            aligned = flexo.align(segment_words, offset)[confirm:end]
            arrival = segment_times[confirm + (1 if offset else 0):end + (1 if offset else 0)]
            number = flexo.marker_lane(aligned[0])
            lane_cycles = np.ceil(arrival - 1e-9).astype(np.int64) + config.crossing_cycles
            lane_cycles = np.maximum.accumulate(lane_cycles - np.arange(len(lane_cycles))) + np.arange(len(lane_cycles))
            cycles.append(lane_cycles)
            out_words.append(aligned)
            flags.append((np.arange(len(aligned)) % FRAME) == 0)
            numbers.append(np.full(len(aligned), number))
            events.append(Event(int(lane_cycles[0]), "lane_lock", lane_index, number))
            if loss is None:
                break
            loss_time = segment_times[min(loss + (1 if offset else 0), usable - 1)]
            events.append(Event(core_cycle(loss_time, config.crossing_cycles), "lane_unlock", lane_index))
            start = loss + 1

    for start, _ in lane.resets:
        events.append(Event(core_cycle(start, config.crossing_cycles), "lane_reset", lane_index))

    def joined(parts, dtype):
        return np.concatenate(parts).astype(dtype) if parts else np.zeros(0, dtype=dtype)

    return AlignedLane(joined(cycles, np.int64), joined(out_words, np.uint32), joined(flags, bool),
                       joined(numbers, np.int64), sorted(events, key=lambda event: event.cycle))


# core side

class FrameSync:
    def __init__(self, config):
        self.config = config
        self.clear()
        self.overhead = None
        self.overhead_count = 0

    def clear(self):
        self.state = "hunt"
        self.count = 0
        self.beat = 0
        self.bad_frames = 0
        self.marker_good = False
        self.clear_multiframe()

    def clear_multiframe(self):
        self.mf_locked = False
        self.expected = 0
        self.last_mfas = None
        self.mf_bad = 0

    @staticmethod
    def is_marker_beat(beat):
        return all(int(beat[lane]) == flexo.marker(lane) for lane in range(flexo.LANES))

    def step(self, beat, cycle, events):
        """Take one beat and return its position, or -1 while not multiframe locked."""
        if self.state == "hunt":
            if self.is_marker_beat(beat):
                self.state = "confirm"
                self.count = 0
            return -1
        if self.state == "confirm":
            self.count += 1
            if self.count < FRAME:
                return -1
            if not self.is_marker_beat(beat):
                self.state = "hunt"
                return -1
            self.state = "locked"
            self.beat = -1
            self.bad_frames = 0
            events.append(Event(cycle, "frame_lock"))

        self.beat = (self.beat + 1) % FRAME
        if self.beat == 0:
            self.marker_good = self.is_marker_beat(beat)
            if self.mf_locked:
                self.expected = (self.expected + 1) % flexo.MULTIFRAME_FRAMES
        elif self.beat == 1:
            self.end_of_header(beat, cycle, events)
            if self.state != "locked":
                return -1
        if not self.mf_locked:
            return -1
        return self.expected * FRAME + self.beat

    def end_of_header(self, beat, cycle, events):
        header, crc_good = flexo.parse_header(beat)
        checked = self.config.crc_check
        header_good = crc_good or not checked
        if checked and not crc_good:
            events.append(Event(cycle, "crc_error"))
        if header_good:
            self.overhead = header
            self.overhead_count += 1
            events.append(Event(cycle, "oh_update", value=header))

        if self.marker_good and header_good:
            self.bad_frames = 0
        else:
            self.bad_frames += 1
            if self.bad_frames >= self.config.frame_loss_count:
                events.append(Event(cycle, "frame_unlock"))
                if self.mf_locked:
                    events.append(Event(cycle, "mf_unlock"))
                self.clear()
                return

        if self.mf_locked:
            if header_good and header.mfas == self.expected:
                self.mf_bad = 0
            else:
                self.mf_bad += 1
                if self.mf_bad >= self.config.frame_loss_count:
                    events.append(Event(cycle, "mf_unlock"))
                    self.clear_multiframe()
            return
        if not header_good:
            self.last_mfas = None
            return
        if self.last_mfas is not None and header.mfas == (self.last_mfas + 1) % flexo.MULTIFRAME_FRAMES:
            self.mf_locked = True
            self.expected = header.mfas
            self.mf_bad = 0
            events.append(Event(cycle, "mf_lock"))
        self.last_mfas = header.mfas


class Member:
    """One member_rx from its four physical lane inputs to its beat output."""

    def __init__(self, config=None):
        self.config = config or MemberConfig()

    def run(self, lanes, until_cycle=None):
        config = self.config
        aligned = [align_lane(lane, index, config) for index, lane in enumerate(lanes)]
        events = []
        lane_events = sorted((event for lane in aligned for event in lane.events), key=lambda event: event.cycle)
        events.extend(lane_events)

        last = max((int(lane.cycles[-1]) for lane in aligned if len(lane.cycles)), default=0)
        first = min((int(lane.cycles[0]) for lane in aligned if len(lane.cycles)), default=0)
        if lane_events:
            first = min(first, lane_events[0].cycle)
            last = max(last, lane_events[-1].cycle)
        end = until_cycle if until_cycle is not None else last + 8

        queues = [deque() for _ in range(flexo.LANES)]
        pointers = [0] * flexo.LANES
        locked = [False] * flexo.LANES
        numbers = [0] * flexo.LANES
        deskew = "idle"
        frame_sync = FrameSync(config)
        beat_locked = False
        last_beat = None
        depth = config.deskew_depth
        capacity = depth + 3

        out_cycle, out_data, out_pos, out_locked = [], [], [], []
        event_cursor = 0

        def restart(cycle, error):
            nonlocal deskew, beat_locked
            if error:
                events.append(Event(cycle, "deskew_error"))
            if deskew == "aligned":
                events.append(Event(cycle, "deskew_unaligned"))
            deskew = "aligning" if all(locked) else "idle"
            if frame_sync.state != "hunt":
                events.append(Event(cycle, "frame_unlock"))
                if frame_sync.mf_locked:
                    events.append(Event(cycle, "mf_unlock"))
            frame_sync.clear()
            if beat_locked:
                beat_locked = False
                events.append(Event(cycle, "beat_unlock"))

        sources = [(lane.cycles.tolist(), lane.words.tolist(), lane.flags.tolist()) for lane in aligned]

        for cycle in range(first, end + 1):

            # lane lock changes and resets
            while event_cursor < len(lane_events) and lane_events[event_cursor].cycle <= cycle:
                event = lane_events[event_cursor]
                event_cursor += 1
                lane = event.lane
                if event.kind == "lane_lock":
                    locked[lane] = True
                    numbers[lane] = event.value
                else:
                    locked[lane] = False
                    queues[lane].clear()
                    if deskew != "idle" or frame_sync.state != "hunt" or beat_locked:
                        restart(cycle, False)
                    deskew = "idle"

            # arrivals from the lane FIFOs
            for lane in range(flexo.LANES):
                lane_cycles, lane_words, lane_flags = sources[lane]
                index = pointers[lane]
                while index < len(lane_cycles) and lane_cycles[index] <= cycle:
                    if locked[lane]:
                        queues[lane].append((lane_words[index], lane_flags[index]))
                    index += 1
                pointers[lane] = index

            if not all(locked):
                for queue in queues:
                    queue.clear()
                deskew = "idle"
            elif deskew == "idle":
                # start from the next markers of every lane, so that a lane which locked early
                # does not count its wait for the others as skew
                for queue in queues:
                    queue.clear()
                deskew = "aligning"

            # deskew
            if deskew == "aligning":
                for queue in queues:
                    while queue and not queue[0][1]:
                        queue.popleft()
                heads = [bool(queue) for queue in queues]
                if all(heads):
                    if any(len(queue) > depth + 1 for queue in queues):
                        events.append(Event(cycle, "deskew_error"))
                        for queue in queues:
                            queue.popleft()
                    elif sorted(numbers) != list(range(flexo.LANES)):
                        for queue in queues:
                            queue.popleft()
                        events.append(Event(cycle, "deskew_error", value="lane numbers"))
                    else:
                        deskew = "aligned"
                        events.append(Event(cycle, "deskew_aligned"))
                elif any(len(queue) > depth + 1 for queue in queues):
                    events.append(Event(cycle, "deskew_error"))
                    for queue in queues:
                        if queue:
                            queue.popleft()

            if deskew == "aligned":
                if any(len(queue) > capacity for queue in queues):
                    for queue in queues:
                        queue.clear()
                    restart(cycle, True)
                elif all(queues):
                    taken = [queue.popleft() for queue in queues]
                    if len({flag for _, flag in taken}) != 1:
                        restart(cycle, True)
                    else:
                        beat = [0] * flexo.LANES
                        for physical, (word, _) in enumerate(taken):
                            beat[numbers[physical]] = word
                        was_locked = frame_sync.mf_locked
                        position = frame_sync.step(beat, cycle, events)
                        if frame_sync.mf_locked and not was_locked:
                            beat_locked = True
                            events.append(Event(cycle, "beat_lock"))
                        if beat_locked and not frame_sync.mf_locked:
                            beat_locked = False
                            events.append(Event(cycle, "beat_unlock"))
                        last_beat = cycle
                        out_cycle.append(cycle)
                        out_data.append(beat)
                        out_pos.append(position if beat_locked else -1)
                        out_locked.append(beat_locked)

            # no-beat rule
            if (beat_locked and config.no_beat_cycles is not None and last_beat is not None
                    and cycle - last_beat >= config.no_beat_cycles):
                beat_locked = False
                frame_sync.clear_multiframe()
                events.append(Event(cycle, "mf_unlock", value="no beat"))
                events.append(Event(cycle, "beat_unlock", value="no beat"))

        events.sort(key=lambda event: event.cycle)
        return MemberResult(
            beat_cycle=np.asarray(out_cycle, dtype=np.int64),
            beat_data=np.asarray(out_data, dtype=np.uint32).reshape(-1, flexo.LANES),
            beat_pos=np.asarray(out_pos, dtype=np.int64),
            beat_locked=np.asarray(out_locked, dtype=bool),
            events=events,
            lane_map=numbers,
            overhead={"header": frame_sync.overhead, "updates": frame_sync.overhead_count},
        )
