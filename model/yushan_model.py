"""Reference model of the Yushan-DDS slice, bit-exact to the interface specification.

Constants come from rtl/yushan_pkg.sv and the evaluator coefficients from
rtl/yushan_coef_pkg.sv, so the model follows the packages that the RTL compiles.

Modelling choices:

- Time is counted in samples from reset. Sample i has an A slot and then a B
  slot. Output sample i is the sample injected while the count reads
  count(i), where count(i) = i mod 2**21 until the first sync and
  (i - P) mod 2**21 from a sync at index P on.
- A pushed segment is in the queue before the sequencer's decision in its
  by_index sample. A push into a full queue is dropped and counted.
- In the A slot the APPLY (if due) or else the next staging beat is sent,
  then the decision is made. Staging beats of a taken segment go in the B slot
  of the decision sample and in the next slots that an APPLY leaves free.
- A segment with tone >= NUM_TONES is taken (and dropped) as soon as it is at
  the head and no staging beat is left, without the lead window test,
  because the window and late rules are defined for staged segments only.
- Each take marks the group tag S'[9:0]; in the A slot of the sample whose
  count plus UPDATE_DELAY equals the tag modulo 1024, one APPLY with that tag
  is sent and the mark is cleared. Marks are unique because every staged S'
  lies within LEAD_WINDOW of the count.
- The tone's pending bit and group tag are set by its STAGE beat. An APPLY
  with tag g applies every pending tone with tag g, at sample a + UPDATE_DELAY
  for an APPLY in sample a.
- A tone is busy for decisions from its take until sample a + BUSY_SAMPLES
  (exclusive), a being the sample of the APPLY that applied it. A second
  segment for the tone can be taken at the earliest in sample a + BUSY_SAMPLES.
- Gains are static for a run (set_gain has no time). The scaled amplitude at
  the start is computed from the gain at the segment's frequency. A gain that
  was never set is unknown, and every sample that depends on it is not exact.
- The refresh is not modelled cycle by cycle. The correct amplitude of tone t
  at sample j is A(j) = scaled_amplitude(raw, gain[f(j)[31:22]]). After A
  changes at sample c, later samples i are marked not exact until the refresh
  has surely caught up: until the samples from some c' >= c up to i
  (excluding i) give a credit of at least REFRESH_WINDOW, where each sample in
  which t is not busy earns 1, and each sequencer beat or efficiency-table read
  costs REFRESH_ROUND, since each can make one refresh attempt of t fail and
  the next attempt comes one round of 128 cycles later. Without sequencer traffic the refresh needs
  about two rounds (two AMP beats, the first to report the new frequency to
  the mirror) plus the chain return and UPDATE_DELAY, about 160 samples, so
  REFRESH_WINDOW = 256 leaves margin. Register accesses to the efficiency table
  are not modelled, so a bench that makes them during a run must not check
  samples of tones whose amplitude changes.
- Slice.beats lists the sequencer's beats (APPLY and staging) by sample and
  half. Refresh AMP beats, REPORT beats and idle beats are not listed.
- The staging registers (StagingRegisters) have no reset. They hold None from
  power-up until written, and no reset changes them, so a SEG_PUSH or
  GAIN_WRITE after a core reset sends what software wrote before it. Which
  accesses a reset loses or repeats is left to the bench, which knows their
  outcome.
- Everything else in a sample (phase, frequency, sine, product, sum, output
  rounding) is exact integer arithmetic.
"""
from bisect import bisect_right
from collections import deque, namedtuple
from dataclasses import dataclass, field

import numpy as np

import rtl_constants

PACKAGE = rtl_constants.load_constants()
EVALUATOR = rtl_constants.load_evaluator()

LANES = PACKAGE["LANES"]
TILES = PACKAGE["TILES"]
NUM_TONES = PACKAGE["NUM_TONES"]
UPDATE_DELAY = PACKAGE["UPDATE_DELAY"]
BUSY_SAMPLES = PACKAGE["BUSY_SAMPLES"]
LATE_LEAD = PACKAGE["LATE_LEAD"]
LEAD_WINDOW = PACKAGE["LEAD_WINDOW"]
QUEUE_DEPTH = PACKAGE["QUEUE_DEPTH"]
COUNT_BITS = PACKAGE["COUNT_BITS"]
TAG_BITS = PACKAGE["TAG_BITS"]
SUM_BITS = PACKAGE["SUM_BITS"]
PRODUCT_BITS = PACKAGE["PRODUCT_BITS"]

COUNT_MODULUS = 1 << COUNT_BITS
HALF_COUNT = 1 << (COUNT_BITS - 1)
COUNTER_LIMIT = 65535
GAIN_ENTRIES = 1024

REFRESH_WINDOW = 256
REFRESH_ROUND = 64

KIND_IDLE = PACKAGE["KIND_IDLE"]
KIND_MIRROR_AMP = PACKAGE["KIND_MIRROR_AMP"]
KIND_FREQ = PACKAGE["KIND_FREQ"]
KIND_PHASE = PACKAGE["KIND_PHASE"]
KIND_STAGE = PACKAGE["KIND_STAGE"]
KIND_APPLY = PACKAGE["KIND_APPLY"]

MASK32 = (1 << 32) - 1
SINE_TABLE = EVALUATOR.sine(np.arange(65536)).astype(np.int64)


# ARITHMETIC
def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sine(p16):
    return int(SINE_TABLE[p16 & 0xFFFF])


def product(sine_value, amplitude):
    return (sine_value * amplitude + (1 << 13)) >> 14


def scaled_amplitude(raw, gain):
    return (raw * gain + (1 << 15)) >> 16


def output_sample(total):
    quotient, remainder = divmod(total, 512)
    if remainder > 256 or (remainder == 256 and quotient & 1):
        quotient += 1
    return max(-32768, min(32767, quotient))


def sample_total(tones):
    """Sum of products for (phase, scaled amplitude) pairs of the active tones."""
    return sum(product(sine(phase >> 16), amplitude) for phase, amplitude in tones)


def expected_sample(tones):
    return output_sample(sample_total(tones))


def gain_index(frequency):
    return (frequency & MASK32) >> 22


def gain_word(gains, word):
    """64-bit efficiency table word from a dict of gains; unset gains read 0."""
    value = 0
    for slot in range(4):
        value |= (gains.get(4 * word + slot, 0) & 0xFFFF) << (16 * slot)
    return value


def tone_place(tone):
    """Tile, lane and half (0 for A, 1 for B) of a tone."""
    local = tone % (2 * LANES)
    return tone // (2 * LANES), local // 2, local & 1


# SEGMENTS
@dataclass
class Segment:
    start: int
    tone: int
    frequency: int
    chirp: int
    phase: int
    amplitude: int

    def __post_init__(self):
        self.start &= COUNT_MODULUS - 1
        self.tone &= 0x7F
        self.frequency &= MASK32
        self.chirp = sign_extend(self.chirp, 20)
        self.phase &= MASK32
        if not 0 <= self.amplitude <= 0xFFFF:
            raise ValueError(f"amplitude {self.amplitude} is not 16-bit unsigned")

    @property
    def word(self):
        return (self.start << 107 | self.tone << 100 | self.frequency << 68
                | (self.chirp & 0xFFFFF) << 48 | self.phase << 16 | self.amplitude)

    def words(self):
        """SEG_WORD0 to SEG_WORD3."""
        return [(self.word >> (32 * i)) & MASK32 for i in range(4)]

    @classmethod
    def from_word(cls, word):
        return cls(word >> 107, word >> 100, word >> 68, word >> 48, word >> 16, word & 0xFFFF)


# STAGING REGISTERS
SEG_WORD0 = 0x0008
GAIN_INDEX = 0x0010
GAIN_WDATA_LO = 0x0011
GAIN_WDATA_HI = 0x0012
STAGING_ADDRESSES = (SEG_WORD0, SEG_WORD0 + 1, SEG_WORD0 + 2, SEG_WORD0 + 3, GAIN_INDEX, GAIN_WDATA_LO, GAIN_WDATA_HI)


class StagingRegisters:
    """SEG_WORD0 to SEG_WORD3, GAIN_INDEX and GAIN_WDATA_LO/HI as software sees them."""

    def __init__(self):
        self.values = dict.fromkeys(STAGING_ADDRESSES)

    def write(self, address, data):
        if address in self.values:
            self.values[address] = data & (0xFF if address == GAIN_INDEX else MASK32)

    def read(self, address):
        return self.values[address]

    def _written(self, access):
        unknown = [f"0x{address:04x}" for address, value in self.values.items() if value is None]
        if unknown:
            raise ValueError(f"{access} before the first write of staging registers {', '.join(unknown)}")

    def segment(self):
        """The segment that a SEG_PUSH sends."""
        self._written("SEG_PUSH")
        return Segment.from_word(sum(self.values[SEG_WORD0 + number] << (32 * number) for number in range(4)))

    def gain_write(self):
        """(word address, 64-bit word) that a GAIN_WRITE writes."""
        self._written("GAIN_WRITE")
        return self.values[GAIN_INDEX], self.values[GAIN_WDATA_HI] << 32 | self.values[GAIN_WDATA_LO]


Beat = namedtuple("Beat", "index half kind tone data")


def beat_word(beat):
    return beat.half << 47 | beat.kind << 44 | beat.tone << 37 | (beat.data or 0)


@dataclass
class ToneRun:
    """One applied segment: the tone's state from sample start_index on."""
    tone: int
    start_index: int
    segment: Segment
    effective_start: int
    amplitude: object         # scaled amplitude, or None where the gain is unset
    active: bool
    take_index: int
    apply_index: int


@dataclass
class _Push:
    by_index: int
    order: int
    segment: Segment


# SLICE
@dataclass
class Slice:
    gains: dict = field(default_factory=dict)

    def __post_init__(self):
        self._pushes = []
        self._syncs = []
        self.late_count = 0
        self.drop_count = 0
        self.active = set()
        self.queue_level = 0
        self.runs = []
        self.beats = []
        self.busy_intervals = {}
        self.late_segments = []
        self.dropped_segments = []

    def set_gain(self, index, value):
        if not 0 <= index < GAIN_ENTRIES or not 0 <= value <= 0xFFFF:
            raise ValueError(f"gain {index} = {value} out of range")
        self.gains[index] = value

    def push(self, segment, by_index=0):
        self._pushes.append(_Push(by_index, len(self._pushes), segment))

    def sync(self, at_index):
        self._syncs.append(at_index)

    def count(self, index):
        syncs = sorted(self._syncs)
        position = bisect_right(syncs, index)
        base = syncs[position - 1] if position else 0
        return (index - base) % COUNT_MODULUS

    # SEQUENCER
    def _sequence(self, samples):
        pushes = sorted(self._pushes, key=lambda push: (push.by_index, push.order))
        syncs = sorted(self._syncs)
        queue = deque()
        marks = set()
        staging = deque()
        staged = {}
        pending = {}
        busy_end = {}
        busy_intervals = {}
        events = np.zeros(samples, dtype=np.int64)
        runs = []
        beats = []
        late = 0
        drop = 0
        next_push = 0
        sync_position = 0
        base = 0
        self.late_segments = []
        self.dropped_segments = []

        def busy(tone, index):
            if tone in staged or tone in pending:
                return True
            return index < busy_end.get(tone, -1)

        def send(index, half, beat_kind, tone, data, action=None):
            beats.append(Beat(index, half, beat_kind, tone, data))
            events[index] += 1
            if action:
                action()

        index = 0
        while index < samples:
            # Idle stretch
            if not queue and not marks and not staging:
                upcoming = pushes[next_push].by_index if next_push < len(pushes) else samples
                index = max(index, min(upcoming, samples))
                if index >= samples:
                    break

            while sync_position < len(syncs) and syncs[sync_position] <= index:
                base = syncs[sync_position]
                sync_position += 1
            count = (index - base) % COUNT_MODULUS

            while next_push < len(pushes) and pushes[next_push].by_index <= index:
                if len(queue) >= QUEUE_DEPTH:
                    drop = min(drop + 1, COUNTER_LIMIT)
                    self.dropped_segments.append(pushes[next_push].segment)
                else:
                    queue.append(pushes[next_push].segment)
                next_push += 1

            # A slot
            due = (count + UPDATE_DELAY) & ((1 << TAG_BITS) - 1)
            if due in marks:
                marks.discard(due)
                tag = due
                send(index, 0, KIND_APPLY, 0, tag)
                for tone in [t for t, entry in pending.items() if entry[0] == tag]:
                    entry = pending.pop(tone)
                    _, segment, effective, amplitude, take_index = entry
                    runs.append(ToneRun(tone, index + UPDATE_DELAY, segment, effective, amplitude,
                                        segment.amplitude != 0, take_index, index))
                    busy_end[tone] = index + BUSY_SAMPLES
                    busy_intervals[tone][-1][1] = index + BUSY_SAMPLES
            elif staging:
                send(index, 0, *staging.popleft())

            # Decision
            if not staging and queue:
                head = queue[0]
                if head.tone >= NUM_TONES:
                    queue.popleft()
                    drop = min(drop + 1, COUNTER_LIMIT)
                    self.dropped_segments.append(head)
                elif not busy(head.tone, index):
                    lead = (head.start - count) % COUNT_MODULUS
                    is_late = lead >= HALF_COUNT or lead < LATE_LEAD
                    if is_late:
                        effective = (count + LATE_LEAD) % COUNT_MODULUS
                    elif lead > LEAD_WINDOW:
                        effective = None
                    else:
                        effective = head.start
                    if effective is not None:
                        queue.popleft()
                        if is_late:
                            late = min(late + 1, COUNTER_LIMIT)
                            self.late_segments.append(head)
                        events[index] += 1
                        self._stage(head, effective, index, staging, staged, pending)
                        busy_intervals.setdefault(head.tone, []).append([index, None])
                        marks.add(effective & ((1 << TAG_BITS) - 1))

            # B slot
            if staging:
                send(index, 1, *staging.popleft())
            index += 1

        for intervals in busy_intervals.values():
            for interval in intervals:
                if interval[1] is None:
                    interval[1] = samples
        self.late_count = late
        self.drop_count = drop
        self.queue_level = len(queue)
        return runs, beats, events, busy_intervals

    def _stage(self, segment, effective, take_index, staging, staged, pending):
        tone = segment.tone
        raw = segment.amplitude
        gain = self.gains.get(gain_index(segment.frequency))
        amplitude = scaled_amplitude(raw, gain) if gain is not None else None
        enable = int(raw != 0)
        tag = effective & ((1 << TAG_BITS) - 1)
        staged[tone] = True

        def set_pending():
            staged.pop(tone, None)
            pending[tone] = (tag, segment, effective, amplitude, take_index)

        stage_data = None
        if amplitude is not None:
            stage_data = enable << 36 | (segment.chirp & 0xFFFFF) << 16 | amplitude
        staging.append((KIND_MIRROR_AMP, tone, raw))
        staging.append((KIND_FREQ, tone, (effective & 0x1F) << 32 | segment.frequency))
        staging.append((KIND_PHASE, tone, ((effective >> 5) & 0x1F) << 32 | segment.phase))
        staging.append((KIND_STAGE, tone, stage_data, set_pending))

    # SAMPLES
    def run(self, samples):
        """Output samples 0 to samples-1 since reset, and whether each is exact."""
        runs, beats, events, busy_intervals = self._sequence(samples)
        self.runs = runs
        self.beats = beats
        self.busy_intervals = busy_intervals
        totals = np.zeros(samples, dtype=np.int64)
        exact = np.ones(samples, dtype=bool)
        gains = np.full(GAIN_ENTRIES, -1, dtype=np.int64)
        for index, value in self.gains.items():
            gains[index] = value

        ends = {}
        for run in sorted(runs, key=lambda r: r.start_index, reverse=True):
            run_end = min(ends.get(run.tone, samples), samples)
            ends[run.tone] = run.start_index
            if run.start_index >= samples or not run.active:
                continue
            first = run.start_index
            length = run_end - first
            phase, frequency = self._trajectory(run.segment, length)
            run_exact, correct = self._run_exact(run, frequency, gains, events, busy_intervals.get(run.tone, []))
            # Where the sample is exact the refresh has caught up, so the amplitude in force is the one
            # of the gain at that sample's frequency.
            start_amplitude = run.amplitude if run.amplitude is not None else 0
            amplitude = np.where(correct >= 0, correct, start_amplitude)
            sines = SINE_TABLE[(phase >> 16).astype(np.int64)]
            totals[first:run_end] += (sines * amplitude + (1 << 13)) >> 14
            exact[first:run_end] &= run_exact

        self.active = {run.tone for run in self._latest_runs(runs, samples - 1) if run.active}
        output = [output_sample(int(total)) for total in totals]
        self.totals = [int(total) for total in totals]
        return output, [bool(flag) for flag in exact]

    @staticmethod
    def _latest_runs(runs, index):
        latest = {}
        for run in runs:
            if run.start_index <= index and (run.tone not in latest
                                             or run.start_index > latest[run.tone].start_index):
                latest[run.tone] = run
        return latest.values()

    @staticmethod
    def _trajectory(segment, length):
        # phase(k) = phase0 + k*f0 + chirp*k*(k-1)/2; uint64 arithmetic wraps mod 2**64, a multiple of 2**32
        k = np.arange(length, dtype=np.uint64)
        triangle = k * (k - np.uint64(1)) // np.uint64(2) if length else k
        chirp = np.uint64(segment.chirp & ((1 << 64) - 1))
        phase = (np.uint64(segment.phase) + k * np.uint64(segment.frequency) + chirp * triangle) & np.uint64(MASK32)
        frequency = (np.uint64(segment.frequency) + k * chirp) & np.uint64(MASK32)
        return phase, frequency

    @staticmethod
    def _run_exact(run, frequency, gains, events, busy_intervals):
        length = len(frequency)
        gain = gains[(frequency >> np.uint64(22)).astype(np.int64)]
        correct = np.where(gain >= 0, (run.segment.amplitude * gain + (1 << 15)) >> 16, -1)
        if run.amplitude is None:
            correct[0] = -1
        known = correct >= 0
        changes = np.flatnonzero(correct[1:] != correct[:-1]) + 1
        if not len(changes):
            return known, correct

        # Credit for the refresh to catch up after each change
        first = run.start_index
        not_busy = np.ones(length, dtype=np.int64)
        for begin, end in busy_intervals:
            low, high = max(begin, first) - first, min(end, first + length) - first
            if low < high:
                not_busy[low:high] = 0
        credit = not_busy - REFRESH_ROUND * events[first:first + length]
        exact = known.copy()
        bounds = list(changes) + [length]
        for low, high in zip(bounds[:-1], bounds[1:]):
            # before[i] is the credit of the samples from the change up to sample i, excluding i
            before = np.concatenate(([0], np.cumsum(credit[low:high])[:-1]))
            caught_up = before - np.minimum.accumulate(before) >= REFRESH_WINDOW
            exact[low:high] &= caught_up
        return exact, correct

    def tone_state(self, tone, index):
        """(phase, frequency, scaled amplitude at start, active) of a tone at a sample, after run()."""
        candidates = [run for run in self.runs if run.tone == tone and run.start_index <= index]
        if not candidates:
            return None
        run = max(candidates, key=lambda r: r.start_index)
        phase, frequency = self._trajectory(run.segment, index - run.start_index + 1)
        return int(phase[-1]), int(frequency[-1]), run.amplitude, run.active
