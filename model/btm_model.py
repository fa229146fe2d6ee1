#!/usr/bin/env python3
# ===========================================================================
# btm_model.py : bit-exact transaction model of Volans-BTM
# ===========================================================================

import argparse
import math
import random
import sys
from dataclasses import dataclass, field

# ---------------------------------------------------------------------------
# Sizes
# ---------------------------------------------------------------------------

ENGINES      = 4
RING_SLOTS   = 1024
MAX_CAND     = 32
LOST_MARGIN  = 48
KEPT_BINS    = 60
TABLE_BINS   = 64
STEP_LIMIT   = 64
SEQ_MOD      = 1 << 16
BIN_MOD      = 1 << 8
D_MAX        = 65535
SCORE_FIELD  = 1023

CODE_MATCH   = 0
CODE_EMPTY   = 1
CODE_LOST    = 2
CODE_ABOVE   = 3

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------

# address: (name, reset, writable mask)
REGISTERS = {
    0x0000: ("ID",           0x42544D01, 0x00000000),
    0x0004: ("DZ",           0x00000100, 0x00000FFF),
    0x0008: ("WEIGHTS",      0x00000101, 0x0000FFFF),
    0x000C: ("THRESHOLD",    0x00FFFFFF, 0x00FFFFFF),
    0x0010: ("SCORE_SHIFT",  0x00000004, 0x0000001F),
    0x0014: ("N_FLOOR",      0x00000010, 0x0000FFFF),
    0x0018: ("GAP_LIMIT",    0x00000080, 0x0000FFFF),
    0x001C: ("BEAM_DROPPED", 0x00000000, 0x00000000),
    0x0020: ("BIST_STATUS",  0x00000000, 0x00000000),
    0x0024: ("BIST_CYCLES",  0x00000000, 0x00000000),
    0x0028: ("ENGINE_OFF",   0x00000000, 0x0000000F),
}

ADDRESS = {name: address for address, (name, _, _) in REGISTERS.items()}


class Config:

    def __init__(self):
        self.values = {}
        self.reset()

    def reset(self):
        self.values = {address: reset for address, (_, reset, _) in REGISTERS.items()}

    def write(self, address, data):
        if address in REGISTERS:
            mask = REGISTERS[address][2]
            self.values[address] = (self.values[address] & ~mask) | (data & mask)

    def read(self, address):
        return self.values.get(address, 0)

    @property
    def dz(self):
        return self.values[ADDRESS["DZ"]] & 0xFFF

    @property
    def w_d(self):
        return self.values[ADDRESS["WEIGHTS"]] & 0xFF

    @property
    def w_t(self):
        return (self.values[ADDRESS["WEIGHTS"]] >> 8) & 0xFF

    @property
    def threshold(self):
        return self.values[ADDRESS["THRESHOLD"]] & 0xFFFFFF

    @property
    def score_shift(self):
        return self.values[ADDRESS["SCORE_SHIFT"]] & 0x1F

    @property
    def n_floor(self):
        return self.values[ADDRESS["N_FLOOR"]] & 0xFFFF

    @property
    def gap_limit(self):
        return self.values[ADDRESS["GAP_LIMIT"]] & 0xFFFF

    @property
    def engine_off(self):
        return self.values[ADDRESS["ENGINE_OFF"]] & 0xF

# ---------------------------------------------------------------------------
# Formats
# ---------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bits_of(value, msb, lsb):
    return (value >> lsb) & ((1 << (msb - lsb + 1)) - 1)


def place(value, msb, lsb):
    width = msb - lsb + 1
    if not -(1 << width) < value < (1 << width):
        raise ValueError(f"{value} does not fit bits {msb}:{lsb}")
    return (value & ((1 << width) - 1)) << lsb


@dataclass(frozen=True)
class BeamWord:
    x: int
    y: int
    tx: int
    ty: int
    fine: int

    @classmethod
    def unpack(cls, word):
        return cls(x=signed(bits_of(word, 31, 23), 9),
                   y=signed(bits_of(word, 22, 14), 9),
                   tx=signed(bits_of(word, 13, 9), 5),
                   ty=signed(bits_of(word, 8, 4), 5),
                   fine=bits_of(word, 3, 0))

    def pack(self):
        check_range(self.x, -256, 255, "x_b")
        check_range(self.y, -256, 255, "y_b")
        check_range(self.tx, -16, 15, "tx_b")
        check_range(self.ty, -16, 15, "ty_b")
        check_range(self.fine, 0, 15, "fine_b")
        return (place(self.x, 31, 23) | place(self.y, 22, 14) | place(self.tx, 13, 9)
                | place(self.ty, 8, 4) | place(self.fine, 3, 0))


@dataclass(frozen=True)
class DownTrack:
    x: int
    y: int
    tx: int
    ty: int
    bin: int
    fine: int
    id: int

    @classmethod
    def unpack(cls, data):
        return cls(x=signed(bits_of(data, 63, 52), 12),
                   y=signed(bits_of(data, 51, 40), 12),
                   tx=signed(bits_of(data, 39, 30), 10),
                   ty=signed(bits_of(data, 29, 20), 10),
                   bin=bits_of(data, 19, 12),
                   fine=bits_of(data, 11, 8),
                   id=bits_of(data, 7, 0))

    def pack(self):
        check_range(self.x, -2048, 2047, "x_d")
        check_range(self.y, -2048, 2047, "y_d")
        check_range(self.tx, -512, 511, "tx_d")
        check_range(self.ty, -512, 511, "ty_d")
        check_range(self.bin, 0, 255, "bin_d")
        check_range(self.fine, 0, 15, "fine_d")
        check_range(self.id, 0, 255, "id")
        return (place(self.x, 63, 52) | place(self.y, 51, 40) | place(self.tx, 39, 30)
                | place(self.ty, 29, 20) | place(self.bin, 19, 12) | place(self.fine, 11, 8)
                | place(self.id, 7, 0))


@dataclass(frozen=True)
class Record:
    id: int
    slot: int = 0
    score: int = 0
    truncated: int = 0
    incomplete: int = 0
    code: int = CODE_EMPTY

    @classmethod
    def unpack(cls, word):
        return cls(id=bits_of(word, 31, 24),
                   slot=bits_of(word, 23, 14),
                   score=bits_of(word, 13, 4),
                   truncated=bits_of(word, 3, 3),
                   incomplete=bits_of(word, 2, 2),
                   code=bits_of(word, 1, 0))

    def pack(self):
        return (place(self.id, 31, 24) | place(self.slot, 23, 14) | place(self.score, 13, 4)
                | place(self.truncated, 3, 3) | place(self.incomplete, 2, 2)
                | place(self.code, 1, 0))

    def __str__(self):
        names = {CODE_MATCH: "match", CODE_EMPTY: "empty", CODE_LOST: "lost", CODE_ABOVE: "above"}
        flags = ("T" if self.truncated else "-") + ("I" if self.incomplete else "-")
        return (f"id {self.id:3d} {names[self.code]:5s} slot {self.slot:4d} "
                f"score {self.score:4d} {flags}")


def check_range(value, low, high, name):
    if not low <= value <= high:
        raise ValueError(f"{name} = {value} is outside {low} .. {high}")


def beam_data(bin_number, word):
    return ((bin_number & 0xFF) << 32) | (word & 0xFFFFFFFF)

# ---------------------------------------------------------------------------
# Pair arithmetic
# ---------------------------------------------------------------------------

def rsqrt_entry(m):
    # T[m] = floor(4096 / sqrt(m) + 1/2), found in integers: the largest T
    # with (2T - 1)^2 * m <= 8192^2.
    if m == 0:
        return 0
    entry = int(4096 / math.sqrt(m) + 0.5) + 1
    while (2 * entry - 1) ** 2 * m > 8192 ** 2:
        entry -= 1
    return entry


RSQRT_TABLE = [rsqrt_entry(m) for m in range(64)]


def extrapolate(track, dz):
    return (track.x - ((track.tx * dz) >> 8),
            track.y - ((track.ty * dz) >> 8))


def normalise(n):
    k = 0
    while (n >> (2 * k)) >= 64:
        k += 1
    return k, n >> (2 * k)


def distance(dx, dy, dtx, dty, n_floor):
    cross = dx * dty - dy * dtx
    n = dtx * dtx + dty * dty
    if n >= max(n_floor, 1):
        k, m = normalise(n)
        return min(D_MAX, (abs(cross) * RSQRT_TABLE[m]) >> (12 + k))
    low = min(abs(dx), abs(dy))
    high = max(abs(dx), abs(dy))
    return min(D_MAX, high + (low >> 1))


@dataclass(frozen=True)
class PairResult:
    score: int
    d: int
    dt: int
    dx: int
    dy: int
    dtx: int
    dty: int


def pair_score(beam_word, track, offset, config):
    """Score of one beam word (packed or BeamWord) in bin offset 0..4 against a
    downstream track, with the track moved to the reference plane by config.dz."""
    beam = BeamWord.unpack(beam_word) if isinstance(beam_word, int) else beam_word
    x_e, y_e = extrapolate(track, config.dz)
    dx = 4 * beam.x - x_e
    dy = 4 * beam.y - y_e
    dtx = 16 * beam.tx - track.tx
    dty = 16 * beam.ty - track.ty
    d = distance(dx, dy, dtx, dty, config.n_floor)
    dt = abs(16 * (offset - 2) + beam.fine - track.fine)
    score = config.w_d * d + config.w_t * dt
    return PairResult(score, d, dt, dx, dy, dtx, dty)

# ---------------------------------------------------------------------------
# Ring and bin table
# ---------------------------------------------------------------------------

def lag_of(newest, t):
    return signed(newest - t, 8)


def sequence_lost(first, wseq):
    # Both are unwrapped, so a window of 65,536 words or more is not taken
    # for a short one.
    return wseq - first + LOST_MARGIN >= RING_SLOTS


def gap_cycles(gap_limit):
    return gap_limit if gap_limit else SEQ_MOD


@dataclass(frozen=True)
class WriterState:
    """The beam writer as a lookup sees it. Bins and sequences are unwrapped
    integers within one clear epoch; the table keeps the low 8 and 16 bits."""
    epoch: int
    started: bool
    newest: int
    depth: int
    wseq: int
    starts: dict = field(compare=False, repr=False)
    log: list = field(compare=False, repr=False)

    def lag(self, t):
        return lag_of(self.newest, t)

    def lag_lost(self, t):
        return self.started and self.lag(t) + 2 >= self.depth


@dataclass(frozen=True)
class Candidate:
    sequence: int
    slot: int
    offset: int
    word: int


@dataclass(frozen=True)
class Window:
    t: int
    lost: bool
    incomplete: bool = False
    first: int = 0
    count: int = 0
    bounds: tuple = (0, 0, 0, 0)
    candidates: tuple = ()

    @property
    def truncated(self):
        return self.count > MAX_CAND

    @property
    def key(self):
        return (self.lost, self.incomplete, self.first, self.count, self.bounds)


class BeamWriter:
    """WSEQ, the bin table, the gap timer and the ring that every engine holds
    a copy of."""

    def __init__(self, gap_limit=REGISTERS[ADDRESS["GAP_LIMIT"]][1]):
        self.gap_limit = gap_limit
        self.epoch = 0
        self.ring = [0] * RING_SLOTS
        self.reset()

    def reset(self):
        self.wseq = 0
        self.log = []
        self.idle_cycles = 0
        self.clear()

    def clear(self):
        self.epoch += 1
        self.started = False
        self.newest = 0
        self.depth = 0
        self.starts = {}

    def write(self, bin_number, word):
        if not self.started:
            self.started = True
            self.newest = bin_number
            self.depth = 1
            self.starts[self.newest] = self.wseq
        else:
            step = (bin_number - self.newest) % BIN_MOD
            if step >= STEP_LIMIT:
                self.clear()
                return self.write(bin_number, word)
            for c in range(self.newest + 1, self.newest + step + 1):
                self.starts[c] = self.wseq
            self.newest += step
            self.depth = min(KEPT_BINS, self.depth + step)
        slot = self.wseq % RING_SLOTS
        self.ring[slot] = word
        self.log.append(word)
        self.wseq += 1
        self.idle_cycles = 0
        return slot

    def idle(self, cycles=1):
        self.idle_cycles += cycles
        if self.started and self.idle_cycles >= gap_cycles(self.gap_limit):
            self.clear()
            return True
        return False

    @property
    def newest_bin(self):
        return self.newest % BIN_MOD

    @property
    def wseq16(self):
        return self.wseq % SEQ_MOD

    @property
    def table(self):
        entries = [0] * TABLE_BINS
        for c in range(self.newest - self.depth + 1, self.newest + 1):
            entries[c % TABLE_BINS] = self.starts[c] % SEQ_MOD
        return entries

    def state(self):
        return WriterState(self.epoch, self.started, self.newest, self.depth, self.wseq,
                           self.starts, self.log)

    def lookup(self, t, state=None):
        state = state or self.state()
        return self.fill(self.locate(t, state), state)

    def locate(self, t, state=None):
        """Window S/E, bin bounds and the lookup's lost and incomplete rules."""
        state = state or self.state()
        if not state.started:
            return Window(t, lost=True)
        lag = state.lag(t)
        if lag + 2 >= state.depth:
            return Window(t, lost=True)
        oldest = state.newest - lag - 2

        def start(c):
            return state.starts[c] if c <= state.newest else state.wseq

        first = start(oldest)
        if sequence_lost(first, state.wseq):
            return Window(t, lost=True)
        count = start(oldest + 5) - first
        bounds = tuple(start(oldest + k) - first for k in range(1, 5))
        return Window(t, lost=False, incomplete=lag <= 2, first=first % SEQ_MOD, count=count,
                      bounds=bounds)

    def fill(self, window, state=None):
        """The window's scanned candidates, read from the ring."""
        state = state or self.state()
        if window.lost:
            return window
        base = state.wseq - (state.wseq - window.first) % SEQ_MOD
        candidates = []
        for i in range(min(window.count, MAX_CAND)):
            sequence = base + i
            offset = sum(1 for bound in window.bounds if bound <= i)
            candidates.append(Candidate(sequence % SEQ_MOD, sequence % RING_SLOTS, offset,
                                        self.read(sequence, state)))
        return Window(window.t, window.lost, window.incomplete, window.first, window.count,
                      window.bounds, tuple(candidates))

    def read(self, sequence, state):
        # The slot holds the newest word written to it before the state's WSEQ.
        newest = state.wseq - 1 - ((state.wseq - 1 - sequence) % RING_SLOTS)
        if state.log is self.log and state.wseq == self.wseq:
            return self.ring[sequence % RING_SLOTS]
        return state.log[newest] if 0 <= newest < len(state.log) else 0

# ---------------------------------------------------------------------------
# Sticky lost flag
# ---------------------------------------------------------------------------

class TrackWait:
    """The lost flag that travels with one track from its offer to its first
    fetch address."""

    def __init__(self, track):
        self.track = track
        self.lost = False
        self.window = None
        self.first = None
        self.wseq = None

    def offered(self, state):
        if state.lag_lost(self.track.bin):
            self.lost = True

    def cleared(self):
        self.lost = True

    def looked_up(self, writer, state=None):
        state = state or writer.state()
        self.window = writer.lookup(self.track.bin, state)
        self.lost = self.lost or self.window.lost
        self.first = self.window.first
        self.wseq = state.wseq

    def waiting(self, wseq):
        # Every write that passes the waiting track is checked, so a wait of
        # more than 65,536 writes cannot look fresh again.
        if self.lost or self.window.lost:
            return
        passed = wseq - self.wseq
        if (self.wseq - self.first) % SEQ_MOD + passed + LOST_MARGIN >= RING_SLOTS:
            self.lost = True

    def record(self, config):
        return record(self.track, self.window, config, lost=self.lost)

# ---------------------------------------------------------------------------
# Selection and record
# ---------------------------------------------------------------------------

def best_candidate(track, window, config):
    best = None
    best_score = None
    for candidate in window.candidates:
        score = pair_score(candidate.word, track, candidate.offset, config).score
        if best is None or score < best_score:
            best = candidate
            best_score = score
    return best, best_score


def record(track, window, config, lost=False):
    if lost or window.lost:
        return Record(track.id, code=CODE_LOST)
    incomplete = int(window.incomplete)
    if window.count == 0:
        return Record(track.id, incomplete=incomplete, code=CODE_EMPTY)
    best, score = best_candidate(track, window, config)
    code = CODE_MATCH if score <= config.threshold else CODE_ABOVE
    return Record(track.id, slot=best.slot, score=min(SCORE_FIELD, score >> config.score_shift),
                  truncated=int(window.truncated), incomplete=incomplete, code=code)

# ---------------------------------------------------------------------------
# Engine choice
# ---------------------------------------------------------------------------

def choose_engine(waiting, in_flight, engine_off):
    """Engine that the dispatch register's track goes to, or None while it
    waits. waiting and in_flight are per engine, engine_off is the register.
    A record does not depend on its engine, so record() never calls this, and
    the queue model of btm_timing still dispatches to all four engines."""
    free = [e for e in range(ENGINES) if not waiting[e] and not (engine_off >> e) & 1]
    unused = [e for e in free if in_flight[e] == 0]
    return (unused or free or [None])[0]

# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------

def closest_approach(dx, dy, dtx, dty):
    # Smallest transverse separation of the two lines over z, in floating point.
    n = dtx * dtx + dty * dty
    if n == 0:
        return math.hypot(dx, dy)
    z = -(dx * dtx + dy * dty) / n
    return math.hypot(dx + dtx * z, dy + dty * z)


def selftest(verbose=False):
    failures = []

    def expect(name, seen, wanted):
        if seen != wanted:
            failures.append(f"{name}: {seen}, expected {wanted}")
        elif verbose:
            print(f"ok  {name}: {seen}")

    # Table entries worked by hand
    expect("T[1]", RSQRT_TABLE[1], 4096)
    expect("T[16]", RSQRT_TABLE[16], 1024)
    expect("T[17]", RSQRT_TABLE[17], 993)
    expect("T[20]", RSQRT_TABLE[20], 916)
    expect("T[63]", RSQRT_TABLE[63], 516)
    for m in range(1, 64):
        expect(f"T[{m}] float", RSQRT_TABLE[m], math.floor(4096 / math.sqrt(m) + 0.5))

    # Directed pairs worked by hand
    expect("n 256, k 2, m 16", distance(40, 0, 0, 16, 16), 40)
    expect("n 20, k 0", distance(100, 0, 2, 4, 16), 89)
    expect("n 1131008, k 8, m 17", normalise(752 * 752 * 2), (8, 17))
    expect("parallel, dx 200", distance(200, 0, 0, 0, 16), 200)
    expect("nearly parallel, one LSB", distance(200, -100, 1, 0, 16), 250)
    expect("floor 0 still parallel at n 0", distance(-30, 90, 0, 0, 0), 105)
    expect("n at floor uses table", distance(100, 0, 2, 4, 20), 89)
    expect("n below floor uses plane", distance(100, 0, 2, 4, 21), 100)

    # Whole pair with extrapolation, W_D 3, W_T 5, DZ 0x180
    config = Config()
    config.write(ADDRESS["WEIGHTS"], 0x0503)
    config.write(ADDRESS["DZ"], 0x180)
    beam = BeamWord(x=10, y=-3, tx=2, ty=0, fine=7)
    track = DownTrack(x=88, y=-12, tx=32, ty=16, bin=0, fine=2, id=1)
    # x_e = 88 - floor(32 * 384 / 256) = 40, y_e = -12 - 24 = -36
    # dx = 0, dy = 24, dtx = 0, dty = -16: the lines cross, so d = 0
    result = pair_score(beam.pack(), track, 3, config)
    expect("pair dx", (result.dx, result.dy, result.dtx, result.dty), (0, 24, 0, -16))
    expect("pair d", result.d, 0)
    expect("pair dt", result.dt, 21)
    expect("pair score", result.score, 105)

    # Engine out of service
    config = Config()
    expect("ENGINE_OFF reset", config.read(ADDRESS["ENGINE_OFF"]), 0)
    config.write(ADDRESS["ENGINE_OFF"], 0xFFFFFFF5)
    expect("ENGINE_OFF bits 3:0 only", config.read(ADDRESS["ENGINE_OFF"]), 0x5)
    expect("ENGINE_OFF field", config.engine_off, 0x5)
    config.reset()
    expect("ENGINE_OFF after reset", config.engine_off, 0)
    idle = [False] * ENGINES
    nothing = [0] * ENGINES
    expect("choice, all in service", choose_engine(idle, nothing, 0x0), 0)
    expect("choice skips engines 0 and 2", choose_engine(idle, nothing, 0x5), 1)
    expect("choice prefers an idle engine", choose_engine(idle, [1, 0, 1, 0], 0x2), 3)
    expect("choice of a busy engine", choose_engine(idle, [1, 1, 0, 1], 0x4), 0)
    expect("no choice with a full waiting register",
           choose_engine([False, True, False, False], nothing, 0xD), None)
    expect("no choice, all out of service", choose_engine(idle, nothing, 0xF), None)

    # Record packing
    sample = Record(id=0xA5, slot=0x2C3, score=0x3FF, truncated=1, incomplete=0, code=CODE_ABOVE)
    expect("record round trip", Record.unpack(sample.pack()), sample)
    expect("record word", f"{sample.pack():08X}", "A5B0FFFB")

    # Floating-point closest approach
    generator = random.Random(1)
    worst = 0.0
    for _ in range(20000):
        dx = generator.randint(-11261, 11246)
        dy = generator.randint(-11261, 11246)
        dtx = generator.randint(-767, 752)
        dty = generator.randint(-767, 752)
        if generator.random() < 0.5:
            dtx //= 37
            dty //= 37
        n = dtx * dtx + dty * dty
        if n < 16:
            continue
        exact = closest_approach(dx, dy, dtx, dty)
        seen = distance(dx, dy, dtx, dty, 16)
        if exact >= 100:
            worst = max(worst, abs(seen - exact) / exact)
        if abs(seen - exact) > 0.035 * exact + 2:
            failures.append(f"table distance {seen} against {exact:.1f} for {(dx, dy, dtx, dty)}")
            break
    if verbose:
        print(f"ok  table distance within {100 * worst:.2f}% of closest approach above 100")

    # Parallel rule against the plane distance
    for _ in range(5000):
        dx = generator.randint(-11261, 11246)
        dy = generator.randint(-11261, 11246)
        dtx = generator.choice((-1, 0, 0, 1))
        dty = generator.choice((-1, 0, 0, 1))
        exact = math.hypot(dx, dy)
        seen = distance(dx, dy, dtx, dty, 16)
        if not 0.99 * exact - 1 <= seen <= 1.125 * exact + 1:
            failures.append(f"parallel distance {seen} against {exact:.1f} "
                            f"for {(dx, dy, dtx, dty)}")
            break

    # Window and record
    writer = BeamWriter()
    for bin_number, count in ((10, 3), (11, 0), (12, 2), (14, 4), (15, 1), (16, 1)):
        for i in range(count):
            writer.write(bin_number, BeamWord(x=i, y=0, tx=0, ty=0, fine=i).pack())
    window = writer.lookup(13)
    expect("window first", window.first, 3)
    expect("window count", window.count, 7)
    expect("window bounds", window.bounds, (0, 2, 2, 6))
    expect("window offsets", [c.offset for c in window.candidates], [1, 1, 3, 3, 3, 3, 4])
    expect("window complete", window.incomplete, False)
    expect("window lost before start", writer.lookup(11).lost, True)
    expect("window lost at depth", writer.lookup(12).lost, False)
    expect("window incomplete", writer.lookup(14).incomplete, True)
    flat = DownTrack(x=0, y=0, tx=0, ty=0, bin=13, fine=0, id=9)
    expect("record of window", record(flat, window, Config()),
           Record(id=9, slot=3, score=1, code=CODE_MATCH))
    expect("table entries", [writer.table[b] for b in range(10, 17)], [0, 3, 3, 5, 5, 9, 10])
    expect("newest and WSEQ", (writer.newest_bin, writer.wseq16, writer.depth), (16, 11, 7))

    # Sticky rules
    waiting = TrackWait(flat)
    for step in (32,) * 8:
        writer.write((writer.newest_bin + step) % BIN_MOD, 0)
        waiting.offered(writer.state())
    expect("newest after 256 bins", writer.newest_bin, 16)
    expect("aliased window alone", writer.lookup(13).lost, False)
    waiting.looked_up(writer)
    expect("aliased window with the port check", waiting.record(Config()).code, CODE_LOST)
    waiting = TrackWait(DownTrack(x=0, y=0, tx=0, ty=0, bin=writer.newest_bin - 3, fine=0, id=1))
    waiting.looked_up(writer)
    expect("fresh window", waiting.lost, False)
    waiting.waiting(writer.wseq + SEQ_MOD + 10)
    expect("wait of 65,546 writes", waiting.record(Config()).code, CODE_LOST)
    writer.write((writer.newest_bin + STEP_LIMIT) % BIN_MOD, 0)
    restarted = (writer.depth, writer.lookup(writer.newest_bin - 3).lost)
    expect("step of 64 restarts", restarted, (1, True))
    writer.idle(writer.gap_limit)
    expect("gap clears", writer.started, False)

    # Gap timer edges
    writer = BeamWriter(100)
    writer.write(7, 0)
    writer.idle(99)
    writer.write(8, 0)
    expect("word after 99 idle cycles of 100", writer.depth, 2)
    cleared = writer.idle(100)
    writer.write(9, 0)
    expect("word after exactly 100 idle cycles", (cleared, writer.depth), (True, 1))
    writer = BeamWriter(1000)
    for bin_number in range(12):
        writer.write(bin_number, 0)
    writer.idle(300)
    writer.gap_limit = 100
    expect("GAP_LIMIT lowered below the idle time", writer.idle(), True)
    writer = BeamWriter(0)
    writer.write(5, 0)
    writer.idle(SEQ_MOD - 1)
    expect("GAP_LIMIT 0, 65,535 idle cycles", writer.started, True)
    writer.idle()
    expect("GAP_LIMIT 0, 65,536 idle cycles", writer.started, False)

    # Window age in words
    writer = BeamWriter(0xFFFF)
    writer.write(40, 0)
    for _ in range(RING_SLOTS - LOST_MARGIN - 2):
        writer.write(41, 0)
    expect("bin 40 passed by 975 words", writer.lookup(42).lost, False)
    writer.write(41, 0)
    expect("bin 40 passed by 976 words", writer.lookup(42).lost, True)
    for extra in (5, 40):
        writer = BeamWriter(0xFFFF)
        for bin_number in (20, 21):
            for _ in range(SEQ_MOD // 2 - 1):
                writer.write(bin_number, 0)
        for _ in range(extra):
            writer.write(22, 0)
        waiting = TrackWait(DownTrack(x=0, y=0, tx=0, ty=0, bin=22, fine=0, id=2))
        waiting.looked_up(writer)
        expect(f"window of {writer.wseq} words", waiting.record(Config()),
               Record(id=2, code=CODE_LOST))

    if failures:
        for line in failures:
            print("FAIL", line)
        print(f"selftest: {len(failures)} failed")
        return 1
    print("selftest: passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Volans-BTM reference model")
    parser.add_argument("--selftest", action="store_true", help="check the arithmetic")
    parser.add_argument("--verbose", action="store_true")
    parser.add_argument("--table", action="store_true",
                        help="print the reciprocal square root table")
    arguments = parser.parse_args()
    if arguments.table:
        for m, entry in enumerate(RSQRT_TABLE):
            print(f"{m:2d} {entry:4d}")
    if arguments.selftest:
        return selftest(arguments.verbose)
    return 0


if __name__ == "__main__":
    sys.exit(main())
