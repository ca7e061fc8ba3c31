"""FlexO lane stream, frame header and beat positions as seen by the realigner."""

from dataclasses import dataclass, field

import numpy as np

FRAME_BEATS = 5440
MULTIFRAME_FRAMES = 256
POSITIONS = FRAME_BEATS * MULTIFRAME_FRAMES
HALF_POSITIONS = POSITIONS // 2
BUFFER_BEATS = 1024
LANES = 4

MARKER_BASE = 0x9A4FC100
MARKER_MASK = 0xFFFFFFFC
WORD_MASK = 0xFFFFFFFF

CRC_POLY = 0x1021
CRC_BITS = 112

LANE_RATE_MHZ = 873.5
CORE_RATE_MHZ = 1000.0
LANE_WORD_NS = 1000.0 / LANE_RATE_MHZ
BEATS_PER_CYCLE = LANE_RATE_MHZ / CORE_RATE_MHZ


# positions

def position(mfas, beat):
    return mfas * FRAME_BEATS + beat


def split_position(p):
    return divmod(p % POSITIONS, FRAME_BEATS)


def wrap(p):
    return p % POSITIONS


def signed_distance(a, b):
    """(a - b) mod 1,392,640, read as negative above 696,320."""
    d = (a - b) % POSITIONS
    return d - POSITIONS if d > HALF_POSITIONS else d


def buffer_address(p):
    """Macro, macro address and half of the 256-bit word that hold position p."""
    slot = p % BUFFER_BEATS
    return (slot >> 1) & 1, slot >> 2, slot & 1


# markers

def marker(lane):
    return MARKER_BASE | (lane & 3)


def marker_lane(word):
    """Logical lane number of a marker word, or None."""
    if (int(word) & MARKER_MASK) == MARKER_BASE:
        return int(word) & 3
    return None


# header CRC

def crc16(value, bits=CRC_BITS):
    """CRC-16, x^16 + x^12 + x^5 + 1, initial value zero, most significant bit first."""
    crc = 0
    for index in range(bits - 1, -1, -1):
        feedback = ((value >> index) & 1) ^ (crc >> 15)
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


@dataclass
class Header:
    mfas: int = 0
    stat: int = 0
    iid: int = 0
    map: int = 0
    gid: int = 0
    avail: int = 0
    management: int = 0

    def words(self):
        lane0 = (self.mfas & 0xFF) << 24 | (self.stat & 0xFF) << 16 | (self.iid & 0xFF) << 8 | (self.map & 0xFF)
        lane1 = (self.gid & 0xFFFFF) << 12 | (self.avail & 0xFF)
        lane2 = self.management & WORD_MASK
        covered = lane0 << 80 | lane1 << 48 | lane2 << 16
        lane3 = crc16(covered)
        return [lane0, lane1, lane2, lane3]


def parse_header(words):
    """Header fields of beat 1 and whether its CRC is good."""
    lane0, lane1, lane2, lane3 = (int(word) for word in words)
    header = Header(
        mfas=lane0 >> 24,
        stat=(lane0 >> 16) & 0xFF,
        iid=(lane0 >> 8) & 0xFF,
        map=lane0 & 0xFF,
        gid=lane1 >> 12,
        avail=lane1 & 0xFF,
        management=lane2,
    )
    covered = lane0 << 80 | lane1 << 48 | lane2 << 16 | (lane3 >> 16)
    return header, crc16(covered) == (lane3 & 0xFFFF)


# frames

def payload(positions, lanes=LANES, seed=0):
    """Payload words that encode their position, so a beat can be traced to where it came from."""
    p = np.asarray(positions, dtype=np.uint64)[:, None]
    lane = np.arange(lanes, dtype=np.uint64)[None, :]
    x = (p * np.uint64(4) + lane + np.uint64(seed) * np.uint64(0x9E3779B97F4A7C15)) & np.uint64(0xFFFFFFFFFFFFFFFF)
    x ^= x >> np.uint64(31)
    x = (x * np.uint64(0x7FB5D329728EA185)) & np.uint64(0xFFFFFFFFFFFFFFFF)
    x ^= x >> np.uint64(27)
    x = (x * np.uint64(0x81DADEF4BC2DD44D)) & np.uint64(0xFFFFFFFFFFFFFFFF)
    x ^= x >> np.uint64(33)
    words = (x & np.uint64(WORD_MASK)).astype(np.uint32)

    # keep payload clear of the marker pattern, so a test never hunts on a false marker at offset zero
    hit = (words & np.uint32(MARKER_MASK)) == np.uint32(MARKER_BASE)
    words[hit] ^= np.uint32(0x00010000)
    return words


def frame(mfas, header=None, seed=0):
    """One frame as an array of 5,440 beats by 4 logical lanes."""
    header = header or Header()
    header = Header(**{**header.__dict__, "mfas": mfas})
    beats = payload(position(mfas, np.arange(FRAME_BEATS)), seed=seed)
    beats[0] = [marker(lane) for lane in range(LANES)]
    beats[1] = header.words()
    return beats


def frames(first_mfas, count, header=None, seed=0, corrupt=None):
    """Consecutive frames from multiframe count first_mfas.

    corrupt maps a frame index to a dict of faults for that frame: 'marker' (a list of logical
    lanes whose marker is replaced), 'crc' (flip the CRC) and 'mfas' (send this MFAS instead).
    """
    corrupt = corrupt or {}
    out = []
    for index in range(count):
        mfas = (first_mfas + index) % MULTIFRAME_FRAMES
        beats = frame(mfas, header, seed)
        fault = corrupt.get(index, {})
        if "mfas" in fault:
            h = Header(**{**(header or Header()).__dict__, "mfas": fault["mfas"]})
            beats[1] = h.words()
        if fault.get("crc"):
            beats[1, 3] ^= 0x0001
        for lane in fault.get("marker", []):
            beats[0, lane] = 0x12345678
        out.append(beats)
    return np.concatenate(out)


# lane stream

def rotate(words, offset):
    """Received words of a lane whose FlexO word starts offset bits into each received word."""
    w = np.asarray(words, dtype=np.uint64)
    if offset == 0:
        return w.astype(np.uint32)
    previous = np.concatenate([np.zeros(1, dtype=np.uint64), w[:-1]])
    mask = np.uint64(WORD_MASK)
    out = ((previous << np.uint64(32 - offset)) | (w >> np.uint64(offset))) & mask
    return out.astype(np.uint32)


def align(words, offset):
    """Inverse of rotate: FlexO word m from received words m and m + 1."""
    w = np.asarray(words, dtype=np.uint64)
    if offset == 0:
        return w.astype(np.uint32)
    following = np.concatenate([w[1:], np.zeros(1, dtype=np.uint64)])
    mask = np.uint64(WORD_MASK)
    out = ((w << np.uint64(offset)) | (following >> np.uint64(32 - offset))) & mask
    return out.astype(np.uint32)


def marker_hits(words):
    """Indices and bit offsets at which a received word window holds a marker."""
    w = np.asarray(words, dtype=np.uint64)
    following = np.concatenate([w[1:], np.zeros(1, dtype=np.uint64)])
    pair = (w << np.uint64(32)) | following
    indices = []
    offsets = []
    for offset in range(32):
        candidate = (pair >> np.uint64(32 - offset)) & np.uint64(WORD_MASK)
        found = np.nonzero((candidate & np.uint64(MARKER_MASK)) == np.uint64(MARKER_BASE))[0]
        if offset:
            found = found[found < len(w) - 1]
        indices.append(found)
        offsets.append(np.full(len(found), offset))
    index = np.concatenate(indices)
    offset = np.concatenate(offsets)
    order = np.lexsort((offset, index))
    return index[order], offset[order]


@dataclass
class LaneInput:
    """Words of one physical lane and the time in ns at which each is clocked in."""
    words: np.ndarray
    times: np.ndarray
    resets: list = field(default_factory=list)


def lane_times(count, start_ns=0.0, ppm=0.0, stops=()):
    """Clock-in times of count words at the lane rate, with (after_word, gap_ns) valid stops."""
    period = LANE_WORD_NS / (1.0 + ppm * 1e-6)
    times = start_ns + period * np.arange(count, dtype=np.float64)
    for after_word, gap_ns in stops:
        times[after_word:] += gap_ns
    return times


def member_lanes(beats, lane_map=(0, 1, 2, 3), rotation=(0, 0, 0, 0), skew_ns=(0.0, 0.0, 0.0, 0.0),
                 start_ns=0.0, ppm=0.0, stops=()):
    """Physical lane inputs of one member from its logical beats.

    Physical lane n carries logical lane lane_map[n], rotated by rotation[n] bits and delayed
    by skew_ns[n].
    """
    lanes = []
    for physical in range(LANES):
        words = rotate(beats[:, lane_map[physical]], rotation[physical])
        times = lane_times(len(words), start_ns + skew_ns[physical], ppm, stops)
        lanes.append(LaneInput(words, times))
    return lanes
