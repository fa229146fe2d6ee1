#!/usr/bin/env python3
# ===========================================================================
# gen_cases.py : stimulus and expected records of the testbench runs
# ===========================================================================

import argparse
import bisect
import random
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

import btm_model as model
import btm_timing as timing

ROOT     = Path(__file__).resolve().parent.parent
CASES    = ROOT / "tests" / "cases"
PACKAGE  = ROOT / "rtl" / "btm_pkg.sv"

# ---------------------------------------------------------------------------
# Timing assumptions
# ---------------------------------------------------------------------------

DELAYS         = (1, 2, 3)
GAP_SHIFTS     = (-2, 2)
DROP_SURE      = 3
DROP_UNSURE    = 12
RESET_DEAD     = timing.RESET_CYCLES + timing.RESET_SYNC + 1
CORE_KINDS     = (1, 3)


def package_pair_pipes():
    text = PACKAGE.read_text()
    found = re.search(r"localparam\s+int\s+PAIR_PIPES\s*=\s*(\d+)\s*;", text)
    if not found:
        raise SystemExit(f"PAIR_PIPES not found in {PACKAGE}")
    return int(found.group(1))

# ---------------------------------------------------------------------------
# Beam history
# ---------------------------------------------------------------------------

class BeamHistory:
    """Writer states over time for one entry delay and one gap timer offset."""

    def __init__(self, words, core_resets, gap_limits, delay, gap_shift):
        self.writer = model.BeamWriter()
        self.times = [-(1 << 40)]
        self.states = [self.writer.state()]
        self.reset_marks = [False]
        self.epochs = [0]
        resets = sorted(core_resets)
        pending = list(resets)
        epoch = 0
        last_arrival = None
        gap_limit = gap_limits[0]

        def snap(time, reset=False):
            self.times.append(time)
            self.states.append(self.writer.state())
            self.reset_marks.append(reset)
            self.epochs.append(epoch)

        def gap_clear(before):
            nonlocal last_arrival
            if self.writer.started and last_arrival is not None:
                clear_time = last_arrival + model.gap_cycles(gap_limit) + gap_shift
                if clear_time < before:
                    self.writer.clear()
                    snap(clear_time)
                    last_arrival = None

        def core_reset(time):
            nonlocal epoch, last_arrival, gap_limit
            gap_clear(time)
            self.writer.reset()
            epoch += 1
            gap_limit = gap_limits[min(epoch, len(gap_limits) - 1)]
            last_arrival = None
            snap(time, reset=True)

        for cycle, bin_number, word in words:
            visible = cycle + delay
            while pending and pending[0] <= visible:
                core_reset(pending.pop(0))
            if any(r - delay <= cycle <= r + DROP_SURE for r in resets):
                continue
            if any(r + DROP_SURE < cycle <= r + DROP_UNSURE for r in resets):
                raise ValueError(f"beam word at cycle {cycle} is too close to a core reset")
            gap_clear(cycle + 1)
            self.writer.write(bin_number, word)
            last_arrival = cycle + 1
            snap(visible)
        for reset_time in pending:
            core_reset(reset_time)
        gap_clear(1 << 40)

    def index(self, time):
        return bisect.bisect_right(self.times, time) - 1

    def state(self, time):
        return self.states[self.index(time)]

# ---------------------------------------------------------------------------
# Outcomes over the lookup envelope
# ---------------------------------------------------------------------------

@dataclass
class Outcome:
    lost: bool
    window: model.Window
    state: model.WriterState
    history: BeamHistory
    epoch: int


def dead(time, core_resets):
    return any(r <= time < r + RESET_DEAD for r in core_resets)


def window_outcomes(t, bounds, histories, core_resets):
    outcomes = {}
    for history in histories:
        for start in sorted({bounds.offer_low + 1, bounds.offer_high + 1}):
            scan(t, bounds, history, start, core_resets, outcomes)
    return outcomes


def scan(t, bounds, history, start, core_resets, outcomes):
    first = history.index(start)
    low = history.index(bounds.lookup_low)
    high = history.index(bounds.lookup_high)
    flag = False
    unsure = False
    later_resets = [k for k in range(first + 1, high + 1) if history.reset_marks[k]]
    for k in range(first, high + 1):
        state = history.states[k]
        if k > first:
            if history.reset_marks[k]:
                flag = False
                unsure = False
            elif state.epoch != history.states[k - 1].epoch:
                flag = True
        if not state.started:
            unsure = True
        elif state.lag_lost(t):
            flag = True
        if k < low:
            continue
        if any(bounds.accept_high < r <= history.times[k] for r in core_resets):
            break
        begin = max(history.times[k], bounds.lookup_low)
        end = min(history.times[k + 1] - 1 if k + 1 < len(history.times) else bounds.lookup_high,
                  bounds.lookup_high)
        if end < start + 2:
            continue
        if all(dead(time, core_resets) for time in range(begin, end + 1)):
            continue
        evaluate(t, bounds, history, k, max(begin, start + 2), flag, unsure, outcomes)
        if flag and not any(r > k for r in later_resets):
            break


def evaluate(t, bounds, history, k, time, flag, unsure, outcomes):
    state = history.states[k]
    epoch = history.epochs[k]
    window = history.writer.locate(t, state)
    losts = set()
    if flag or window.lost:
        losts.add(True)
    else:
        distance = (state.wseq - window.first) % model.SEQ_MOD
        for fetch in (max(time, bounds.fetch_low - 2), max(time, bounds.fetch_high)):
            later = history.index(fetch)
            if history.epochs[later] != epoch:
                continue
            passed = max(0, history.states[later].wseq - state.wseq)
            losts.add(distance + passed + model.LOST_MARGIN >= model.RING_SLOTS)
    if unsure and state.started:
        losts.add(True)
    for lost in losts:
        key = ("lost",) if lost else (window.key, epoch)
        if key not in outcomes:
            outcomes[key] = Outcome(lost, window, state, history, epoch)

# ---------------------------------------------------------------------------
# Track plans
# ---------------------------------------------------------------------------

@dataclass
class Plan:
    cycle: int
    id: int
    bin: int = None
    track: model.DownTrack = None
    shape: object = "aim"
    want: object = None
    check: object = None
    quiet: bool = False
    note: str = ""
    fetch_low: int = 1
    fetch_high: int = None
    bounds: timing.Bounds = None
    records: list = field(default_factory=list)
    absent: bool = False


def clamp(value, low, high):
    return max(low, min(high, value))


def random_word(rng, x_range=(-256, 255)):
    return model.BeamWord(x=rng.randint(*x_range), y=rng.randint(-256, 255),
                          tx=rng.randint(-16, 15), ty=rng.randint(-16, 15),
                          fine=rng.randint(0, 15)).pack()


def place_track(x_e, y_e, tx, ty, bin_number, fine, track_id, dz):
    x = clamp(x_e + ((tx * dz) >> 8), -2048, 2047)
    y = clamp(y_e + ((ty * dz) >> 8), -2048, 2047)
    return model.DownTrack(x=x, y=y, tx=clamp(tx, -512, 511), ty=clamp(ty, -512, 511),
                           bin=bin_number % 256, fine=clamp(fine, 0, 15), id=track_id)


def aim(rng, candidate, bin_number, track_id, dz, spread=24, slope_spread=6):
    beam = model.BeamWord.unpack(candidate.word)
    fine = beam.fine + 16 * (candidate.offset - 2) + rng.randint(-2, 2)
    return place_track(4 * beam.x + rng.randint(-spread, spread),
                       4 * beam.y + rng.randint(-spread, spread),
                       16 * beam.tx + rng.randint(-slope_spread, slope_spread),
                       16 * beam.ty + rng.randint(-slope_spread, slope_spread),
                       bin_number, fine, track_id, dz)


def random_track(rng, bin_number, track_id):
    return model.DownTrack(x=rng.randint(-2048, 2047), y=rng.randint(-2048, 2047),
                           tx=rng.randint(-512, 511), ty=rng.randint(-512, 511),
                           bin=bin_number % 256, fine=rng.randint(0, 15), id=track_id)

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

class Run:

    def __init__(self, name, seed, pair_pipes):
        self.name = name
        self.rng = random.Random(seed)
        self.pair_pipes = pair_pipes
        self.full_fetch = model.MAX_CAND // pair_pipes
        self.config_writes = []
        self.beam = []
        self.plans = []
        self.ready = []
        self.resets = []
        self.time = 0
        self.live = model.BeamWriter()
        self.last_word = None

    # Configuration
    def write(self, name, value):
        self.config_writes.append((model.ADDRESS[name], value))

    def config(self):
        config = model.Config()
        for address, value in self.config_writes:
            config.write(address, value)
        return config

    def configs(self):
        return [self.config()] + [model.Config() for _ in self.core_resets()]

    def core_resets(self):
        return sorted(cycle for cycle, kind in self.resets if kind in CORE_KINDS)

    # Scene building
    def put(self, bin_number, word=None, gap=1):
        word = random_word(self.rng) if word is None else word
        limit = model.gap_cycles(self.config().gap_limit)
        if self.last_word is not None and self.time - self.last_word > limit:
            self.live.clear()
        self.beam.append((self.time, bin_number % 256, word))
        self.live.write(bin_number % 256, word)
        self.last_word = self.time
        self.time += gap

    def fill(self, bin_number, count, gap=1, maker=None):
        for _ in range(count):
            self.put(bin_number, maker() if maker else None, gap)

    def idle(self, cycles):
        self.time += cycles

    def offer(self, bin_number=None, track=None, shape="aim", want=None, check=None, note="",
              spacing=2, fetch_low=1, quiet=False):
        plan = Plan(self.time, len(self.plans),
                    bin=None if bin_number is None else bin_number % 256, shape=shape, want=want, check=check, quiet=quiet, note=note,
                    fetch_low=fetch_low, fetch_high=self.full_fetch)
        if track is not None:
            plan.bin = track.bin
            plan.track = model.DownTrack(track.x, track.y, track.tx, track.ty, track.bin,
                                         track.fine, plan.id)
        self.plans.append(plan)
        self.time += spacing
        return plan

    def hold(self, bin_number, cycles, every=60):
        end = self.time + cycles
        while self.time < end:
            self.put(bin_number, gap=min(every, end - self.time))

    def ready_level(self, level, cycle=None):
        self.ready.append((self.time if cycle is None else cycle, level))

    # Expectations
    def finish(self):
        if len(self.plans) > 256:
            raise ValueError(f"{self.name}: {len(self.plans)} tracks, ids are 8 bits")
        configs = self.configs()
        core_resets = self.core_resets()
        limit = max([cycle for cycle, _, _ in self.beam] + [p.cycle for p in self.plans]) + 200000
        bounds = timing.envelope(self.pair_pipes, [p.cycle for p in self.plans],
                                 [p.fetch_low for p in self.plans],
                                 [p.fetch_high for p in self.plans],
                                 self.ready, core_resets, limit)
        gap_limits = [c.gap_limit for c in configs]
        histories = [BeamHistory(self.beam, core_resets, gap_limits, delay, shift)
                     for delay in DELAYS for shift in GAP_SHIFTS]
        for plan, bound in zip(self.plans, bounds):
            plan.bounds = bound
            if plan.bin is None:
                plan.bin = self.choose_bin(plan, histories, core_resets)
            outcomes = window_outcomes(plan.bin, bound, histories, core_resets)
            if not outcomes and not bound.absent:
                raise ValueError(f"{self.name}: track {plan.id} has no lookup")
            if plan.track is None:
                plan.track = self.shape_track(plan, outcomes, configs)
            records = []
            for outcome in outcomes.values():
                window = outcome.history.writer.fill(outcome.window, outcome.state)
                found = model.record(plan.track, window, configs[outcome.epoch], lost=outcome.lost)
                if found not in records:
                    records.append(found)
            records.sort(key=lambda r: (r.code == model.CODE_LOST, r.incomplete, r.code, r.slot))
            plan.records = records
            plan.absent = bound.absent
            if len(records) > 2:
                listing = "\n  ".join(str(r) for r in records)
                raise ValueError(f"{self.name}: track {plan.id} ({plan.note}) has {len(records)} "
                                 f"records:\n  {listing}")
            if not records:
                plan.records = [model.Record(plan.id, code=model.CODE_LOST)]
            if plan.check and not plan.check(plan.records, plan.absent):
                listing = ", ".join(str(r) for r in plan.records)
                raise ValueError(f"{self.name}: track {plan.id} ({plan.note}) gives {listing}")
            if plan.quiet and any(plan.cycle <= c <= bound.leave_high for c, _, _ in self.beam):
                raise ValueError(f"{self.name}: beam resumes before track {plan.id} has its record")

    def choose_bin(self, plan, histories, core_resets):
        bound = plan.bounds
        late = histories[0].state(bound.lookup_high)
        early = histories[-1].state(bound.lookup_low)
        bases = [state for state in (early, histories[0].state(bound.lookup_low), late)
                 if state.started]
        if not bases:
            raise ValueError(f"{self.name}: track {plan.id} is offered before the beam starts")
        drift = late.newest - early.newest if early.started and early.epoch == late.epoch else 0
        top = max(3, min(model.KEPT_BINS - 4 - drift, 40))
        middle = 3 + min(4, (top - 3) // 2)
        lags = sorted(range(3, top + 1), key=lambda lag: (abs(lag - middle), lag))
        wants = plan.want if isinstance(plan.want, tuple) else (plan.want,)
        tried = {}
        for want in wants:
            for base in bases:
                for lag in lags:
                    t = (base.newest - lag) % 256
                    if t not in tried:
                        tried[t] = list(window_outcomes(t, bound, histories, core_resets).values())
                    if want(tried[t], bound):
                        return t
        raise ValueError(f"{self.name}: no bin suits track {plan.id} ({plan.note})")

    def shape_track(self, plan, outcomes, configs):
        if plan.shape == "random":
            return random_track(self.rng, plan.bin, plan.id)
        kept = [o for o in outcomes.values() if not o.lost and o.window.count]
        if not kept:
            return random_track(self.rng, plan.bin, plan.id)
        outcome = kept[0]
        window = outcome.history.writer.fill(outcome.window, outcome.state)
        candidate = self.rng.choice(window.candidates)
        return aim(self.rng, candidate, plan.bin, plan.id, configs[outcome.epoch].dz)

    # Files
    def save(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        beam = [(cycle << 40) | model.beam_data(bin_number, word)
                for cycle, bin_number, word in self.beam]
        cycles = [cycle for cycle, _, _ in self.beam]
        if any(b <= a for a, b in zip(cycles, cycles[1:])):
            raise ValueError(f"{self.name}: beam cycles do not increase")
        down = [(p.cycle << 64) | p.track.pack() for p in self.plans]
        ready = [(cycle << 8) | level for cycle, level in sorted(self.ready)]
        resets = [(cycle << 8) | kind for cycle, kind in sorted(self.resets)]
        config = [(address << 32) | value for address, value in self.config_writes]
        expected = []
        for p in self.plans:
            flags = (1 if len(p.records) > 1 else 0) | (2 if p.absent else 0)
            other = p.records[1].pack() if len(p.records) > 1 else 0
            expected.append((flags << 64) | (p.records[0].pack() << 32) | other)
        for suffix, width, entries in (("cfg", 48, config), ("beam", 72, beam), ("down", 96, down),
                                       ("ready", 40, ready), ("rst", 40, resets),
                                       ("exp", 72, expected)):
            path = folder / f"{self.name}.{suffix}.hex"
            digits = width // 4
            # The note shares the count's line, because a reader may take word 0
            # with a plain scan of the first token.
            lines = [f"{len(entries):0{digits}x} // {path.name} : generated by model/gen_cases.py"]
            lines += [f"{entry:0{digits}x}" for entry in entries]
            path.write_text("\n".join(lines) + "\n")

    def summary(self):
        codes = {}
        for p in self.plans:
            key = {model.CODE_LOST: "lost", model.CODE_EMPTY: "empty", model.CODE_MATCH: "match",
                   model.CODE_ABOVE: "above"}[p.records[0].code]
            codes[key] = codes.get(key, 0) + 1
        truncated = sum(1 for p in self.plans if p.records[0].truncated)
        incomplete = sum(1 for p in self.plans if p.records[0].incomplete)
        alternatives = sum(1 for p in self.plans if len(p.records) > 1)
        absent = sum(1 for p in self.plans if p.absent)
        last = max([c for c, _, _ in self.beam] + [p.bounds.leave_high for p in self.plans
                                                    if p.bounds.leave_high != timing.FOREVER])
        listing = " ".join(f"{k} {v}" for k, v in sorted(codes.items()))
        return (f"{self.name:13s} tracks {len(self.plans):3d}  beam {len(self.beam):6d}  "
                f"last cycle {int(last):6d}  {listing}  truncated {truncated}  "
                f"incomplete {incomplete}  alternatives {alternatives}  may be absent {absent}")

# ---------------------------------------------------------------------------
# Acceptance rules for chosen bins
# ---------------------------------------------------------------------------

def one_complete_window(outcomes, bound, count=None):
    if len(outcomes) != 1 or outcomes[0].lost or outcomes[0].window.incomplete:
        return False
    return count is None or outcomes[0].window.count == count


def few_outcomes(outcomes, bound):
    kept = [o for o in outcomes if not o.lost]
    if not kept:
        return False
    epochs = {o.epoch for o in outcomes}
    if len(epochs) == 1 and not bound.absent:
        return len(outcomes) == 1 and not outcomes[0].window.incomplete
    return len(outcomes) <= 2


def at_most_two(outcomes, bound):
    return len(outcomes) <= 2


def one_code(code):
    return lambda records, absent: len(records) == 1 and records[0].code == code and not absent


def one_record(records, absent):
    return len(records) == 1 and not absent

# ---------------------------------------------------------------------------
# workload
# ---------------------------------------------------------------------------

def build_workload(pair_pipes):
    run = Run("workload", 11, pair_pipes)
    run.write("WEIGHTS", 0x0402)
    run.write("SCORE_SHIFT", 3)
    run.write("THRESHOLD", 400)

    idle_tracks = 4
    burst = 240
    pace = 4 * 2 // pair_pipes
    start = 300
    burst_start = start + 80 * idle_tracks
    end = burst_start + burst * pace * 3 // 2 + 300

    # Every five consecutive bins hold 32 words. The beam slows with the
    # track pace, two words in five cycles for each pipe, so that the spread
    # of lookup times over the burst stays well inside the 60 bins kept.
    counts = (7, 7, 6, 6, 6)
    bin_number = 16
    index = 0
    left = counts[0]
    for cycle in range(0, end):
        if cycle % 5 >= 2 * pair_pipes:
            continue
        if left == 0:
            index += 1
            bin_number += 1
            left = counts[index % len(counts)]
        run.time = cycle
        run.put(bin_number)
        left -= 1

    def want(outcomes, bound):
        return one_complete_window(outcomes, bound, count=model.MAX_CAND)

    for i in range(idle_tracks):
        run.time = start + 80 * i
        run.offer(want=want, check=one_record, note="idle engine", fetch_low=run.full_fetch)
    for i in range(burst):
        run.time = burst_start + i
        shape = "aim" if run.rng.random() < 0.85 else "random"
        run.offer(shape=shape, want=want, check=one_record, note="burst", fetch_low=run.full_fetch)
    return run

# ---------------------------------------------------------------------------
# backpressure
# ---------------------------------------------------------------------------

def build_backpressure(pair_pipes):
    run = Run("backpressure", 23, pair_pipes)
    run.write("WEIGHTS", 0x0301)
    run.write("SCORE_SHIFT", 2)

    # About half the best scores lie above 40, so records of code 0 and
    # code 3 both wait in the queues while match_ready is low.
    run.write("THRESHOLD", 40)
    rng = run.rng

    # match_ready low for 50 to 300 cycles at a time
    cycle = 300
    for _ in range(12):
        run.ready_level(0, cycle)
        cycle += rng.randint(50, 300)
        run.ready_level(1, cycle)
        cycle += rng.randint(80, 260)
    stall_end = cycle

    tracks = 250
    cycle = 100
    offers = []
    for _ in range(tracks):
        offers.append(cycle)
        cycle += rng.randint(4, 30)

    end = max(stall_end, cycle) + 1500
    bin_number = 40
    left = 0
    for cycle in range(0, end):
        if left == 0:
            bin_number += 1
            left = rng.randint(6, 18) if rng.random() < 0.5 else rng.randint(1, 6)
        run.time = cycle
        run.put(bin_number)
        left -= 1

    for cycle in offers:
        run.time = cycle
        shape = "aim" if rng.random() < 0.8 else "random"
        run.offer(shape=shape, want=one_complete_window, check=one_record, note="stream")
    return run

# ---------------------------------------------------------------------------
# windows
# ---------------------------------------------------------------------------

def build_windows(pair_pipes):
    run = Run("windows", 31, pair_pipes)
    run.write("DZ", 0x0C0)
    # W_D = 19 gives the Booth digits -1, +1 and +1 to the distance weight,
    # so that every digit row of the score product carries a partial product.
    run.write("WEIGHTS", 0x0513)
    run.write("THRESHOLD", 3800)
    run.write("SCORE_SHIFT", 2)
    run.write("N_FLOOR", 40)
    run.write("GAP_LIMIT", 512)
    config = run.config()
    dz = config.dz
    rng = run.rng

    def settle(tracks, extra=0):
        run.idle(80 + 12 * tracks + extra)

    def craft(base, dx, dy, dtx, dty, fine_step=0):
        x_e, y_e = model.extrapolate(base, dz)
        assert (x_e + dx) % 4 == 0 and (y_e + dy) % 4 == 0
        assert (base.tx + dtx) % 16 == 0 and (base.ty + dty) % 16 == 0
        return model.BeamWord(x=(x_e + dx) // 4, y=(y_e + dy) // 4, tx=(base.tx + dtx) // 16,
                              ty=(base.ty + dty) // 16, fine=base.fine + fine_step).pack()

    def far_from(base):
        # Same slopes within one LSB, so the plane distance applies and stays large
        x_e, _ = model.extrapolate(base, dz)
        side = (-250, -230) if x_e > 0 else (230, 250)
        return lambda: model.BeamWord(x=rng.randint(*side), y=rng.randint(-200, 200),
                                      tx=round(base.tx / 16), ty=round(base.ty / 16),
                                      fine=rng.randint(0, 15)).pack()

    def base_track(bin_number, x_e=400, y_e=-200, tx=32, ty=-16, fine=5):
        return place_track(x_e, y_e, tx, ty, bin_number, fine, 0, dz)

    def code_is(code, truncated=None, incomplete=None, score=None, slot=None):
        def check(records, absent):
            if len(records) != 1 or absent or records[0].code != code:
                return False
            found = records[0]
            return ((truncated is None or found.truncated == truncated)
                    and (incomplete is None or found.incomplete == incomplete)
                    and (score is None or found.score == score)
                    and (slot is None or found.slot == slot))
        return check

    def next_slot():
        return run.live.wseq % model.RING_SLOTS

    # Warm-up and empty bins inside windows
    for b in range(10, 22):
        if b in (13, 16):
            continue
        run.fill(b, rng.randint(2, 6), gap=2)
    run.idle(6)
    run.offer(12, note="empty bin 13 inside", check=code_is(model.CODE_MATCH, 0, 0))
    run.offer(15, note="empty bins 13 and 16 inside", check=code_is(model.CODE_MATCH, 0, 0))
    run.offer(18, note="empty bin 16 inside", check=code_is(model.CODE_MATCH, 0, 0))
    settle(3)

    # Incomplete windows with the beam paused in bin 26
    for b in range(22, 27):
        run.fill(b, 3, gap=2)
    run.idle(6)
    run.offer(23, note="lag 3, complete", check=code_is(model.CODE_MATCH, 0, 0))
    run.offer(24, note="lag 2, incomplete", check=code_is(model.CODE_MATCH, 0, 1),
              quiet=True)
    run.offer(25, note="lag 1, incomplete", check=code_is(model.CODE_MATCH, 0, 1),
              quiet=True)
    run.offer(26, note="lag 0, incomplete", check=code_is(model.CODE_MATCH, 0, 1),
              quiet=True)
    run.offer(27, note="lag -1, incomplete", check=code_is(model.CODE_MATCH, 0, 1),
              quiet=True)
    run.offer(28, note="lag -2, only the newest bin", check=code_is(model.CODE_MATCH, 0, 1),
              quiet=True)
    run.offer(29, note="lag -3, empty and incomplete", check=code_is(model.CODE_EMPTY, 0, 1),
              quiet=True)
    run.offer(33, note="lag -7, empty and incomplete", check=code_is(model.CODE_EMPTY, 0, 1),
              quiet=True)
    settle(8, extra=60)

    # Window age against the 60 bins kept
    for b in range(27, 96):
        run.fill(b, 1 + b % 2, gap=2)
    run.idle(6)
    run.offer(39, note="lag 56", check=code_is(model.CODE_MATCH))
    run.offer(38, note="lag 57, oldest kept bin", check=code_is(model.CODE_MATCH))
    run.offer(37, note="lag 58, lost", check=code_is(model.CODE_LOST))
    run.offer(25, note="lag 70, lost", check=code_is(model.CODE_LOST))
    run.offer(95 - 120, note="lag 120, lost", check=code_is(model.CODE_LOST))
    settle(5)

    # Empty window
    run.fill(96, 3)
    run.fill(102, 2)
    run.put(103)
    run.idle(6)
    run.offer(99, note="empty window", check=code_is(model.CODE_EMPTY, 0, 0))
    settle(1)

    # More than 32 candidates, with the best word beyond the scan
    wide = base_track(106)
    words = [far_from(wide)() for _ in range(40)]
    words[10] = craft(wide, 40, 0, 0, 16)
    words[35] = craft(wide, 0, 0, 0, 16)
    wide_slot = (next_slot() + 10) % model.RING_SLOTS
    for b in range(104, 109):
        for word in words[(b - 104) * 8:(b - 103) * 8]:
            run.put(b, word)
    run.put(109)

    # Exactly 32, then 33
    for b, count in zip(range(110, 115), (7, 7, 6, 6, 6)):
        run.fill(b, count)
    for b, count in zip(range(115, 120), (7, 7, 6, 6, 7)):
        run.fill(b, count)
    run.put(120)
    run.idle(6)
    # d 40 and dt 16 give 19 * 40 + 5 * 16 = 840
    run.offer(track=wide, note="40 candidates, best beyond the scan",
              check=code_is(model.CODE_MATCH, 1, 0, score=210, slot=wide_slot))
    run.offer(112, note="exactly 32", check=code_is(model.CODE_MATCH, 0, 0))
    run.offer(117, note="33, truncated", check=code_is(model.CODE_MATCH, 1, 0))
    settle(3)

    # Parallel pair: d 200 by the plane rule loses to d 48
    parallel = base_track(124)
    run.fill(122, 3, maker=far_from(parallel))
    run.fill(123, 3, maker=far_from(parallel))
    run.put(124, craft(parallel, 200, 0, 0, 0))
    parallel_slot = next_slot()
    run.put(124, craft(parallel, 0, 48, 16, 0))
    run.fill(125, 2, maker=far_from(parallel))
    run.fill(126, 2, maker=far_from(parallel))

    # One LSB of slope: plane distance 250 loses to 152, the table would give 100
    near = base_track(130, tx=31)
    run.fill(128, 2, maker=far_from(near))
    run.put(130, craft(near, 200, 100, 1, 0))
    near_slot = next_slot()
    run.put(130, craft(near, 152, 0, 1, 16))
    run.fill(131, 2, maker=far_from(near))

    # n at N_FLOOR takes the table (d 94), n below it the plane (d 100)
    floor_table = base_track(135, tx=30, ty=-22)
    run.put(135, craft(floor_table, 100, 0, 2, 6))
    run.put(138)
    floor_plane = base_track(141, tx=31, ty=-22)
    run.put(141, craft(floor_plane, 100, 0, 1, 6))
    run.put(145)
    run.idle(6)
    run.offer(track=parallel, note="parallel pair",
              check=code_is(model.CODE_MATCH, score=228, slot=parallel_slot))
    run.offer(track=near, note="one LSB of slope",
              check=code_is(model.CODE_MATCH, score=722, slot=near_slot))
    run.offer(track=floor_table, note="n at N_FLOOR", check=code_is(model.CODE_MATCH, score=446))
    run.offer(track=floor_plane, note="n below N_FLOOR", check=code_is(model.CODE_MATCH, score=475))
    settle(4)

    # Saturated record scores, and a large score against a small one
    saturated = base_track(150, x_e=-2000, y_e=0, tx=0, ty=0)
    run.put(148, far_from(saturated)())
    run.put(150, craft(saturated, 3000, 0, 0, 0))
    saturated_slot = next_slot()
    run.put(150, craft(saturated, 1800, 0, 0, 0))
    run.put(153)
    mixed = base_track(158, x_e=0, y_e=0, tx=0, ty=0)
    run.put(158, craft(mixed, 1000, 1000, 0, 0))
    mixed_slot = next_slot()
    run.put(158, craft(mixed, 20, 0, 0, 0))
    run.put(161)
    run.idle(6)
    run.offer(track=saturated, note="both saturate, lower full score wins",
              check=code_is(model.CODE_ABOVE, score=1023, slot=saturated_slot))
    run.offer(track=mixed, note="large and small score",
              check=code_is(model.CODE_MATCH, score=95, slot=mixed_slot))
    settle(2)

    # Equal scores: the older candidate wins
    tie = base_track(166)
    twin = craft(tie, 40, 0, 0, 16)
    run.fill(164, 2, maker=far_from(tie))
    run.put(165, far_from(tie)())
    twin_slot = next_slot()
    run.put(166, twin)
    run.put(166, far_from(tie)())
    run.put(166, twin)
    run.put(169)
    mirror = base_track(174)
    run.put(172, far_from(mirror)())
    mirror_slot = next_slot()
    run.put(174, craft(mirror, -40, 0, 0, 0))
    run.put(174, craft(mirror, 40, 0, 0, 0))
    run.put(177)
    run.idle(6)
    run.offer(track=tie, note="identical words", check=code_is(model.CODE_MATCH, slot=twin_slot))
    run.offer(track=mirror, note="mirrored words",
              check=code_is(model.CODE_MATCH, slot=mirror_slot))
    settle(2)

    # Threshold edges: 3800 matches, 3801 is above
    at_threshold = base_track(182, x_e=-200, y_e=0, tx=0, ty=0)
    run.put(182, craft(at_threshold, 200, 0, 0, 0))
    run.put(185)
    above = base_track(188, x_e=-199, y_e=0, tx=0, ty=0)
    run.put(188, craft(above, 199, 0, 0, 0, fine_step=4))
    run.put(192)
    run.idle(6)
    run.offer(track=at_threshold, note="score equal to THRESHOLD",
              check=code_is(model.CODE_MATCH, score=950))
    run.offer(track=above, note="score one above THRESHOLD",
              check=code_is(model.CODE_ABOVE, score=950))
    for _ in range(4):
        run.offer(rng.randint(180, 189), shape="random", note="random geometry", check=one_record)
    settle(6)

    # Bin wrap from 255 to 0
    for b in range(193, 250, 4):
        run.put(b, gap=2)
    for b in range(250, 263):
        run.fill(b, 2, gap=2)
    run.idle(6)
    for b in (254, 255, 256, 257, 258):
        run.offer(b, note=f"wrap, bin {b % 256}", check=code_is(model.CODE_MATCH, 0, 0))
    settle(5)

    # Step of 63 keeps the table, step of 64 clears it
    run.fill(270, 3, gap=2)
    run.fill(270 + 63, 3, gap=2)
    run.idle(6)
    run.offer(270 + 10, note="skipped bins, empty", check=code_is(model.CODE_EMPTY, 0, 0))
    run.offer(270 + 60, note="skipped bins, empty", check=code_is(model.CODE_EMPTY, 0, 0))
    run.offer(270 + 62, note="after step 63, incomplete", check=code_is(model.CODE_MATCH, 0, 1),
              quiet=True)
    run.offer(270 + 2, note="before step 63, lost", check=code_is(model.CODE_LOST))
    settle(4)
    run.fill(340, 3, gap=2)
    run.fill(340 + 64, 3, gap=2)
    run.idle(6)
    run.offer(340, note="before step 64, lost", check=code_is(model.CODE_LOST))
    run.offer(340 + 62, note="opened before step 64, lost", check=code_is(model.CODE_LOST))
    settle(2)
    for b in range(405, 411):
        run.fill(b, 2, gap=2)
    run.idle(6)
    run.offer(406, note="after step 64", check=code_is(model.CODE_MATCH, 0, 0))
    settle(1)

    # Spill gap longer than GAP_LIMIT
    for b in range(411, 422):
        run.fill(b, 2, gap=2)
    run.idle(20)
    run.offer(416, note="in the gap before the clear", check=code_is(model.CODE_MATCH, 0, 0))
    run.idle(config.gap_limit + 100)
    run.offer(418, note="in the gap after the clear", check=code_is(model.CODE_LOST))
    run.idle(200)
    run.fill(426, 2, gap=2)
    run.idle(6)
    run.offer(416, note="old window after the gap", check=code_is(model.CODE_LOST))
    run.offer(423, note="window before the restart", check=code_is(model.CODE_LOST))
    settle(2)
    for b in range(427, 433):
        run.fill(b, 2, gap=2)
    run.idle(6)
    run.offer(428, note="after the restart", check=code_is(model.CODE_MATCH, 0, 0))
    run.offer(428, shape="random", note="after the restart, random", check=one_record)
    settle(2)

    # Lost tracks dispatched behind full windows. Each engine fetches a
    # track whose best word lies near the end of its 32 candidates while a
    # lost track arrives in its waiting register, which must not cut the
    # fetch short.
    full_bin = 442
    fulls = [base_track(full_bin, y_e=-200 + 160 * k) for k in range(timing.ENGINES)]
    fill_words = [far_from(fulls[0])() for _ in range(model.MAX_CAND)]
    full_slots = []
    for k, full in enumerate(fulls):
        fill_words[26 + k] = craft(full, 0, 0, 0, 0)
        full_slots.append((next_slot() + 26 + k) % model.RING_SLOTS)
    index = 0
    for b, count in zip(range(full_bin - 2, full_bin + 3), (7, 7, 6, 6, 6)):
        for word in fill_words[index:index + count]:
            run.put(b, word)
        index += count
    run.put(full_bin + 3)
    run.idle(6)
    for _ in range(2):
        for k, full in enumerate(fulls):
            run.offer(track=full, note="full window ahead of a lost track", spacing=1,
                      fetch_low=run.full_fetch,
                      check=code_is(model.CODE_MATCH, 0, 0, score=40, slot=full_slots[k]))
        for _ in range(timing.ENGINES):
            run.offer(full_bin - 70, note="lost behind a full window", spacing=1,
                      check=code_is(model.CODE_LOST))
        settle(8)

    # Distance products near a multiple of 2^20
    # d is bits 35:20 of |cross| * T[m] * 2^(8 - k). The low 20 bits end
    # within 32 of 2^20 in the first two pairs and at 0 in the third, so an
    # error in one low bit of the product moves d by one.
    def low_product_bits(dx, dy, dtx, dty):
        k, m = model.normalise(dtx * dtx + dty * dty)
        return (abs(dx * dty - dy * dtx) * model.RSQRT_TABLE[m] << (8 - k)) % (1 << 20)

    # tx_d, ty_d, dx, dy, dtx, dty, record score (d 127, 61, 79)
    product_pairs = (
        (-145, -276,  120,  -52,  385,  516, 603),
        ( 287,   -4,  -12,   72, -543,  228, 289),
        (   4,    0,  -48,   64,   92,   48, 375),
    )
    product_tracks = []
    for b, (tx, ty, dx, dy, dtx, dty, score) in zip(range(450, 468, 6), product_pairs):
        low = low_product_bits(dx, dy, dtx, dty)
        assert low == 0 or low >= (1 << 20) - 32
        track = base_track(b, tx=tx, ty=ty)
        product_tracks.append((track, next_slot(), score))
        word = craft(track, dx, dy, dtx, dty)
        run.put(b, word)
        run.put(b + 3, word)
    run.idle(6)

    # Idle engines take tracks in order, so four offers reach every engine
    for track, slot, score in product_tracks:
        for _ in range(timing.ENGINES):
            run.offer(track=track, note="product near a multiple of 2^20", spacing=1,
                      check=code_is(model.CODE_MATCH, 0, 0, score=score, slot=slot))
        settle(timing.ENGINES)

    # Distance with bit 12 set
    # The plane distances 4200 and 3000 score 79,800 and 57,000, so the
    # second word wins. Bit 12 of 4200 weighs 2^16 in the third Booth digit
    # row of W_D * d, and a score that lost it would make the first word win.
    distant = base_track(472, x_e=-2000, y_e=-2000, tx=0, ty=0)
    run.put(472, craft(distant, 2800, 2800, 0, 0))
    distant_slot = next_slot()
    run.put(472, craft(distant, 2400, 1200, 0, 0))
    run.put(475)
    run.idle(6)
    for _ in range(timing.ENGINES):
        run.offer(track=distant, note="distance with bit 12 set", spacing=1,
                  check=code_is(model.CODE_ABOVE, 0, 0, score=1023, slot=distant_slot))
    settle(timing.ENGINES)
    return run

# ---------------------------------------------------------------------------
# stall_alias
# ---------------------------------------------------------------------------

def build_stall_alias(pair_pipes):
    run = Run("stall_alias", 41, pair_pipes)
    rng = run.rng
    keep_alive = 60
    bin_number = 100

    for steps in ((32,) * 8, (63, 63, 63, 63, 4)):
        start_bin = bin_number
        for b in range(start_bin, start_bin + 40):
            run.fill(b, 2, gap=2)
        newest = start_bin + 39
        run.idle(6)
        run.ready_level(0)
        run.idle(4)
        for _ in range(26):
            run.offer(rng.randint(newest - 14, newest - 3), note="filler", spacing=1,
                      check=lambda r, a: not a)
        run.offer(newest - 5, note="held at the port over the alias", spacing=1,
                  check=one_code(model.CODE_LOST))

        # The jump waits until the held track is surely at the port
        run.hold(newest, 380, keep_alive)
        for step in steps:
            newest += step
            run.put(newest, gap=6)
        for _ in range(3):
            run.put(newest, gap=keep_alive)
        run.ready_level(1)
        for _ in range(4):
            run.put(newest, gap=keep_alive)
        for b in range(newest + 1, newest + 8):
            run.fill(b, 3, gap=2)
        newest += 7
        run.idle(6)
        run.offer(newest - 4, note="new window after the alias", check=one_code(model.CODE_MATCH))
        run.offer(newest - 18, note="aliased bins", check=one_record)
        run.offer(newest - 5, note="new window after the alias", check=one_code(model.CODE_MATCH))
        run.idle(120)
        bin_number = newest + 5

    # A step of 64 or more while a track ahead of the beam waits at the port.
    # The restart alone leaves its window looking fresh, so only the clear
    # marks it lost.
    start_bin = bin_number
    for b in range(start_bin, start_bin + 40):
        run.fill(b, 2, gap=2)
    newest = start_bin + 39
    run.idle(6)
    run.ready_level(0)
    run.idle(4)
    for _ in range(26):
        run.offer(rng.randint(newest - 14, newest - 3), note="filler", spacing=1,
                  check=lambda r, a: not a)
    run.offer(newest + 70, note="ahead of the beam, held over a restart", spacing=1,
              check=one_code(model.CODE_LOST))
    run.hold(newest, 380, keep_alive)
    newest += 68
    run.put(newest, gap=6)
    for _ in range(3):
        run.put(newest, gap=keep_alive)
    run.ready_level(1)
    for _ in range(4):
        run.put(newest, gap=keep_alive)
    for b in range(newest + 1, newest + 8):
        run.fill(b, 3, gap=2)
    newest += 7
    run.idle(6)
    run.offer(newest - 4, note="new window after the restart", check=one_code(model.CODE_MATCH))
    run.idle(120)
    return run

# ---------------------------------------------------------------------------
# long_wait
# ---------------------------------------------------------------------------

LONG_WAIT_WRITES = 65536 + 200


def build_long_wait(pair_pipes, writes=LONG_WAIT_WRITES):
    run = Run("long_wait", 53, pair_pipes)
    rng = run.rng
    keep_alive = 60

    for b in range(60, 81):
        run.fill(b, 2, gap=2)
    newest = 80
    run.idle(6)
    run.ready_level(0)
    run.idle(4)
    for _ in range(26):
        run.offer(rng.randint(newest - 14, newest - 3), note="filler", spacing=1,
                  check=lambda r, a: not a)
    run.offer(newest - 5, note="held at the port over the wait", spacing=1,
              check=one_code(model.CODE_LOST))
    run.hold(newest, 380, keep_alive)

    # The bins advance by 256 while the tracks wait, and the writes beyond
    # 65,536 stay in the newest bin, so that the sequence distance and the
    # lag of a waiting track both look fresh again at the end.
    stepped = min(writes, model.SEQ_MOD)
    for _ in range(writes - stepped):
        run.put(newest)
    per_bin = max(1, stepped // 256)
    for k in range(stepped):
        run.put(newest + 1 + min(255, k // per_bin))
    newest += 1 + min(255, (stepped - 1) // per_bin)
    run.idle(20)
    run.ready_level(1)
    for _ in range(3):
        run.put(newest, gap=keep_alive)
    for b in range(newest + 1, newest + 8):
        run.fill(b, 3, gap=2)
    newest += 7
    run.idle(6)
    run.offer(newest - 4, note="after the wait", check=one_code(model.CODE_MATCH))
    run.offer(newest - 3, note="after the wait", check=one_code(model.CODE_MATCH))
    run.idle(120)
    return run

# ---------------------------------------------------------------------------
# resets
# ---------------------------------------------------------------------------

def build_resets(pair_pipes):
    run = Run("resets", 67, pair_pipes)
    run.write("DZ", 0x140)
    run.write("WEIGHTS", 0x0302)
    run.write("THRESHOLD", 0x180)
    run.write("SCORE_SHIFT", 2)
    run.write("N_FLOOR", 0x20)
    run.write("GAP_LIMIT", 0x100)
    rng = run.rng

    resets = [(900, 1), (1700, 2), (2500, 3), (3300, 1)]
    run.resets = list(resets)
    run.ready_level(0, 3240)
    run.ready_level(1, 3380)
    core = [cycle for cycle, kind in resets if kind in CORE_KINDS]

    # Beam, with two dropped words and a quiet gap at each core reset
    end = 4200
    bin_number = 30
    left = 4
    cycle = 0
    while cycle < end:
        hit = [r for r in core if r - 3 <= cycle <= r + DROP_UNSURE]
        if hit:
            r = hit[0]
            run.time = r + 1
            run.put(bin_number + 100)
            run.time = r + 2
            run.put(bin_number + 100)
            cycle = r + DROP_UNSURE + 1
            bin_number += 30
            left = 4
            continue
        run.time = cycle
        run.put(bin_number)
        left -= 1
        if left == 0:
            bin_number += 1
            left = 4
        cycle += 2

    # Tracks, with one offered as each core reset ends
    cycle = 100
    while len(run.plans) < 250 and cycle < end - 300:
        near = [r for r in core if r - 2 <= cycle < r + 60]
        if near:
            r = near[0]
            run.time = r + timing.RESET_CYCLES
            run.offer((newest_before(run, r) - 5) % 256, note="first cycle after the reset",
                      check=one_code(model.CODE_LOST))
            cycle = r + 60
        run.time = cycle
        run.offer(want=(few_outcomes, at_most_two), note="stream")
        cycle += rng.randint(8, 20)
    return run


def newest_before(run, cycle):
    return [b for c, b, _ in run.beam if c < cycle - 3][-1]

# ---------------------------------------------------------------------------
# Replay
# ---------------------------------------------------------------------------

def replay(run, delay=2, pick="fast"):
    """Step the model cycle by cycle at one queue model's times and check that
    every record is among the expected ones."""
    configs = run.configs()
    core_resets = run.core_resets()
    epoch = 0
    writer = model.BeamWriter(configs[0].gap_limit)
    words = {}
    for cycle, bin_number, word in run.beam:
        if not any(r - delay <= cycle <= r + DROP_SURE for r in core_resets):
            words[cycle + delay] = (bin_number, word)
    waits = [model.TrackWait(plan.track) for plan in run.plans]
    looked_up = [None] * len(run.plans)
    chosen = [getattr(plan.bounds, pick) for plan in run.plans]
    last = max(max(words), max(times.fetch or 0 for times in chosen)) + 1
    for cycle in range(last + 1):
        if cycle in core_resets:
            epoch += 1
            writer.reset()
            writer.gap_limit = configs[epoch].gap_limit
        if cycle in words:
            epoch_before = writer.epoch
            writer.write(*words[cycle])
            cleared = writer.epoch != epoch_before
        else:
            cleared = writer.idle()
        state = writer.state()
        for plan, wait, times in zip(run.plans, waits, chosen):
            if times.lookup is None or times.offer >= cycle:
                continue
            if cycle < times.lookup:
                if cleared:
                    wait.cleared()
                wait.offered(state)
            elif cycle == times.lookup:
                wait.looked_up(writer, state)
                looked_up[plan.id] = epoch
            elif times.fetch is not None and cycle <= times.fetch:
                wait.waiting(writer.wseq)
    failures = 0
    for plan, wait, lookup_epoch, times in zip(run.plans, waits, looked_up, chosen):
        if times.flushed:
            if not plan.absent:
                print(f"{run.name}: track {plan.id} flushed but not allowed to be absent")
                failures += 1
            continue
        found = wait.record(configs[lookup_epoch])
        if found not in plan.records:
            print(f"{run.name}: track {plan.id} replays as {found}, expected "
                  + " or ".join(str(r) for r in plan.records))
            failures += 1
    return failures

# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

BUILDERS = {
    "workload":     build_workload,
    "backpressure": build_backpressure,
    "windows":      build_windows,
    "stall_alias":  build_stall_alias,
    "long_wait":    build_long_wait,
    "resets":       build_resets,
}


def main():
    parser = argparse.ArgumentParser(description="write the testbench case files")
    parser.add_argument("runs", nargs="*", help="runs to write, all by default")
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("--pair-pipes", type=int, default=None,
                        help="pair pipelines per engine, by default that of btm_pkg")
    parser.add_argument("--long-wait-writes", type=int, default=LONG_WAIT_WRITES,
                        help="beam writes that pass the waiting tracks of long_wait")
    parser.add_argument("--list", action="store_true", help="print every track's records")
    parser.add_argument("--replay", action="store_true",
                        help="also step the model through each run at the queue models' times")
    arguments = parser.parse_args()
    pair_pipes = arguments.pair_pipes or package_pair_pipes()
    unknown = [name for name in arguments.runs if name not in BUILDERS]
    if unknown:
        parser.error(f"unknown runs {unknown}; known: {list(BUILDERS)}")
    failures = 0
    for name in arguments.runs or list(BUILDERS):
        if name == "long_wait":
            run = build_long_wait(pair_pipes, arguments.long_wait_writes)
        else:
            run = BUILDERS[name](pair_pipes)
        run.finish()
        run.save(arguments.out)
        print(run.summary())
        if arguments.replay:
            for delay in DELAYS:
                for pick in ("fast", "slow"):
                    failures += replay(run, delay, pick)
        if arguments.list:
            for plan in run.plans:
                records = " | ".join(str(r) for r in plan.records)
                print(f"  {plan.cycle:6d} bin {plan.bin:3d} {'absent ok ' if plan.absent else ''}"
                      f"{records}  {plan.note}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
