#!/usr/bin/env python3
import argparse
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import yushan_model as model  # noqa: E402
from yushan_model import Segment, Slice, StagingRegisters  # noqa: E402

PACKAGE = model.PACKAGE
NUM_TONES = PACKAGE["NUM_TONES"]
LANES = PACKAGE["LANES"]
TILE_TONES = PACKAGE["TILE_TONES"]
TILES = PACKAGE["TILES"]
UPDATE_DELAY = PACKAGE["UPDATE_DELAY"]
BUSY_SAMPLES = PACKAGE["BUSY_SAMPLES"]
LATE_LEAD = PACKAGE["LATE_LEAD"]
LEAD_WINDOW = PACKAGE["LEAD_WINDOW"]
QUEUE_DEPTH = PACKAGE["QUEUE_DEPTH"]
SYNC_LATENCY = PACKAGE["SYNC_LATENCY"]
REG_ACK_BOUND = PACKAGE["REG_ACK_BOUND"]
CORE_RESET_CYCLES = PACKAGE["CORE_RESET_CYCLES"]
REG_RESET_CYCLES = PACKAGE["REG_RESET_CYCLES"]
COUNT_MODULUS = 1 << PACKAGE["COUNT_BITS"]

# REGISTERS
ID = 0x0000
STATUS = 0x0001
SAMPLE = 0x0002
LATE_COUNT = 0x0003
DROP_COUNT = 0x0004
SEG_WORD0 = 0x0008
SEG_PUSH = 0x000C
GAIN_INDEX = 0x0010
GAIN_WDATA_LO = 0x0011
GAIN_WDATA_HI = 0x0012
GAIN_WRITE = 0x0013
GAIN_RDATA_LO = 0x0014
GAIN_RDATA_HI = 0x0015
ACTIVE0 = 0x0020
ACTIVE_WORDS = 4
ACTIVE_ADDRESSES = tuple(ACTIVE0 + word for word in range(ACTIVE_WORDS))
STAGING_ADDRESSES = model.STAGING_ADDRESSES
ID_VALUE = 0x5944_0000 | LANES

# OPCODES, as tb/yushan_tb.sv decodes them
OP_END = 0x00
OP_INIT = 0x01
OP_WAIT = 0x02
OP_DEADLINE = 0x03
OP_WRITE = 0x04
OP_READ = 0x05
OP_EPOCH = 0x06
OP_CANDIDATES = 0x07
OP_MARK = 0x08
OP_SYNC = 0x09
OP_RESET = 0x0A
OP_RESET_ACCESS = 0x0B
OP_SWEEP = 0x0C
OP_TONE_WINDOW = 0x0D
OP_TONES_FIGURE = 0x0E
OP_WINDOW = 0x0F
OP_SAMPLE_READ = 0x10
OP_RACE = 0x11
OP_RACE_END = 0x12
OP_PHASES = 0x13
OP_STAGING = 0x14
OP_STAGING_END = 0x15
OP_STATUS_TAKE = 0x16
OP_TAKE_RESET = 0x17
OP_STATUS_TAKE_END = 0x18

RESET_CORE = 1
RESET_REG = 2
RESET_BOTH = 3

EPOCH_UNCHECKED = 2   # the bench counts and times the epoch's samples but compares none

READ_EQUAL = 0
READ_UNLESS_DROPPED = 1   # the first value, or the second where the host dropped the access in its own reset
READ_BY_OUTCOME = 2   # first value if the access was carried out before the reset (reg_ack before it or in
                      # its first reg_clk edges), else the second
READ_PLUS_RACE_DROPS = 3   # the value plus the race pushes that the bench saw dropped

WRITE_ALWAYS = 0
WRITE_IF_DONE_BEFORE = 2   # only if the access across the last reset was carried out before it

# TIMING
CORE_PERIOD_NS = 0.666667
REG_PERIOD_NS = 5.0
SAMPLES_PER_REG_CYCLE = REG_PERIOD_NS / (2 * CORE_PERIOD_NS)
COUNT_LEAD = (SYNC_LATENCY - 2) // 2      # samples from the sequencer's count to the output
TAKE_DELAY = 4                            # samples for the sequencer to see a push into an empty queue

# A segment is in the queue for the model's decision in sample by_index when the bench saw
# its acknowledge before output sample DEADLINE, because the count then reads at most
# DEADLINE + SYNC_LATENCY / 2 + 1.
DEADLINE_TO_QUEUE = SYNC_LATENCY // 2 + 2 + TAKE_DELAY

# The schedule assumes this many samples per register access. The specification allows up
# to 16 reg_clk cycles (60 samples), and the bench reports an overrun as a failure.
ACCESS_SAMPLES = 26
SLACK = 100                               # samples between a planned push and its deadline

ACCESS_BOUND_SAMPLES = math.ceil(SAMPLES_PER_REG_CYCLE * (REG_ACK_BOUND + 2))   # the longest access allowed
LATE_CANDIDATES = ACCESS_BOUND_SAMPLES + DEADLINE_TO_QUEUE - COUNT_LEAD + 2


def gain_value(index):
    """Gains between 0.5 and 1.0 that differ from index to index, so a wrong index shows in the output."""
    return 0x8000 + (index * 0x9E37 + 0x1234) % 0x8000


def frequency(index, position=0.5):
    """A frequency inside gain index 'index', at 'position' of its span."""
    return (index << 22) + int(position * (1 << 22))


class Epoch:
    """Samples from one core reset to the next, with their own model run."""

    def __init__(self, case, silent=False):
        self.slice = Slice()
        for index, gain in case.gains.items():
            self.slice.set_gain(index, gain)
        self.silent = silent
        self.pending = []
        self.pushed = []
        self.candidates = None
        self.op_at = None
        self.offset = SYNC_LATENCY - 2      # cycles from an A slot to its dac_valid
        self.sync_base = 0
        self.syncs = []

    def run(self, length):
        return self.slice.run(length)


class Case:
    def __init__(self, name, seed, watchdog_us=0, folder=""):
        self.name = name
        self.folder = folder
        self.rng = random.Random(seed)
        self.words = []
        self.samples = []
        self.plan = 0.0
        self.staging = StagingRegisters()
        self.gains = {}
        self.marks = 0
        self.epoch = None
        self.watchdog_us = watchdog_us
        self.last_wait = 0
        self.planned_samples = 0
        self.init_at = None

    # PROGRAM WORDS
    def emit(self, op, argument=0, *extra, note=""):
        at = len(self.words)
        self.words.append([(op << 24) | (argument & 0xFFFFFF), note])
        for value in extra:
            self.words.append([value & 0xFFFFFFFF, ""])
        return at

    # EPOCHS
    def init(self, core_cycles=2 * CORE_RESET_CYCLES, reg_cycles=2 * REG_RESET_CYCLES, access_at_release=False,
             silent=False):
        self.epoch = Epoch(self, silent)
        self.epoch.op_at = self.emit(OP_EPOCH, int(silent), 0, 0, note="epoch 0")
        self.init_at = self.emit(OP_INIT, 0, self.watchdog_us, core_cycles, reg_cycles,
                                 int(access_at_release) << 1, note="resets")
        self.plan = 0.0

    def close_epoch(self, length):
        """Run the model for the epoch's samples and patch its EPOCH word."""
        epoch = self.epoch
        self.deadline_pending_check()
        if epoch.silent:
            length = 0
            base = len(self.samples)
        else:
            length = max(length, math.ceil(self.plan) + 60)
            samples, exact = epoch.run(length)
            self.check_takes(epoch)
            if epoch.candidates:
                samples, exact = self.fold_candidates(epoch, samples, exact)
            base = len(self.samples)
            self.planned_samples += length
            for value, flag in zip(samples, exact):
                self.samples.append((int(flag) << 16) | (value & 0xFFFF))
        self.words[epoch.op_at + 1][0] = base
        self.words[epoch.op_at + 2][0] = length
        return epoch

    def new_epoch(self, silent=False):
        self.epoch = Epoch(self, silent)
        self.epoch.op_at = self.emit(OP_EPOCH, int(silent), 0, 0, note="next epoch")

    def check_takes(self, epoch):
        """A push that is not marked free must wait in the queue, so that its take does not depend on when it came."""
        taken = {id(run.segment): run.take_index for run in epoch.slice.runs}
        for segment, by_index, free in epoch.pushed:
            if free or segment.tone >= NUM_TONES or id(segment) not in taken:
                continue
            if taken[id(segment)] <= by_index:
                raise SystemExit(f"{self.name}: segment for tone {segment.tone} at {segment.start} is taken in "
                                 f"sample {taken[id(segment)]}, not after its push ({by_index})")

    # REGISTER ACCESSES
    def write(self, address, data, note="", mode=WRITE_ALWAYS):
        if mode != WRITE_ALWAYS and address in STAGING_ADDRESSES:
            raise SystemExit(f"{self.name}: a conditional write of staging register 0x{address:04x}")
        self.emit(OP_WRITE, address | (mode << 16), data & 0xFFFFFFFF, note=note or f"write 0x{address:04x}")
        self.plan += ACCESS_SAMPLES
        self.staging.write(address, data)
        try:
            if address == SEG_PUSH:
                self.staging.segment()
            elif address == GAIN_WRITE:
                self.staging.gain_write()
        except ValueError as error:
            raise SystemExit(f"{self.name}: {error}")

    def write_staging(self):
        """Software's first write of every staging register after power-up, before any push or table write."""
        for address in STAGING_ADDRESSES:
            self.write(address, 0, note=f"staging register 0x{address:04x} after power-up")

    def read(self, address, expect, mask=0xFFFFFFFF, alternative=None, mode=READ_EQUAL, note=""):
        if alternative is None:
            alternative = expect
        self.emit(OP_READ, address | (mode << 16), mask, expect & mask, alternative & mask,
                  note=note or f"read 0x{address:04x}")
        self.plan += ACCESS_SAMPLES

    def sample_read(self):
        self.emit(OP_SAMPLE_READ, 0, self.epoch.sync_base, note="read SAMPLE")
        self.plan += ACCESS_SAMPLES

    def write_gain_word(self, word, gains=None):
        """Write one 64-bit table word. Gains are given per index; missing ones get gain_value()."""
        values = [gains.get(4 * word + slot, gain_value(4 * word + slot)) if gains else gain_value(4 * word + slot)
                  for slot in range(4)]
        data = sum(value << (16 * slot) for slot, value in enumerate(values))
        self.write(GAIN_INDEX, word)
        self.write(GAIN_WDATA_LO, data & 0xFFFFFFFF)
        self.write(GAIN_WDATA_HI, data >> 32)
        self.write(GAIN_WRITE, 0, note=f"gain word 0x{word:02x}")
        if self.staging.gain_write() != (word, data):
            raise SystemExit(f"{self.name}: the staging registers write {self.staging.gain_write()}, not word {word}")
        for slot, value in enumerate(values):
            self.gains[4 * word + slot] = value
            self.epoch.slice.set_gain(4 * word + slot, value)

    def read_gain_word(self, word):
        data = sum(self.gains.get(4 * word + slot, 0) << (16 * slot) for slot in range(4))
        self.write(GAIN_INDEX, word)
        self.read(GAIN_RDATA_LO, data & 0xFFFFFFFF, note=f"gain word 0x{word:02x} low")
        self.read(GAIN_RDATA_HI, data >> 32, note=f"gain word 0x{word:02x} high")

    # SEGMENTS
    def push(self, segment, free=False, only_push=False):
        words = segment.words()
        if not only_push:
            for number in (3, 2, 1, 0):
                if self.staging.read(SEG_WORD0 + number) != words[number]:
                    self.write(SEG_WORD0 + number, words[number])
        self.write(SEG_PUSH, 0, note=f"push tone {segment.tone} at {segment.start}")
        if self.staging.segment() != segment:
            raise SystemExit(f"{self.name}: the staging registers push {self.staging.segment()}, not {segment}")
        self.epoch.pending.append((segment, free))
        return segment

    def cost(self, segments):
        """Register accesses that pushing these segments takes, from the current staging words."""
        held = {number: self.staging.read(SEG_WORD0 + number) for number in range(4)}
        accesses = 0
        for segment in segments:
            words = segment.words()
            for number in range(4):
                if held[number] != words[number]:
                    held[number] = words[number]
                    accesses += 1
            accesses += 1
        return accesses

    def start_after(self, segments, accesses=0, slack=2 * SLACK):
        """A start sample that leaves time to push the segments and lets them wait for their lead window."""
        cost = self.cost(segments) + accesses
        return math.ceil(self.plan + cost * ACCESS_SAMPLES) + slack + DEADLINE_TO_QUEUE + LEAD_WINDOW

    def schedule(self, segments, offsets=None, slack=2 * SLACK, accesses=0):
        """Push segments that start on one sample (plus offsets), late enough to wait for their lead window."""
        offsets = offsets or [0] * len(segments)
        start = self.start_after(segments, accesses, slack)
        for segment, offset in zip(segments, offsets):
            segment.start = (start + offset) % COUNT_MODULUS
            self.push(segment)
        self.deadline(start + min(offsets) - LEAD_WINDOW - DEADLINE_TO_QUEUE - SLACK)
        return start

    def deadline(self, index=None, slack=SLACK):
        """The accesses so far must be acknowledged before output sample index; returns the pushes' by_index."""
        if index is None:
            index = math.ceil(self.plan) + slack
        if index < self.plan:
            raise SystemExit(f"{self.name}: deadline {index} before the planned sample {math.ceil(self.plan)}")
        self.emit(OP_DEADLINE, 0, index, note="deadline")
        by_index = index + DEADLINE_TO_QUEUE
        for segment, free in self.epoch.pending:
            self.epoch.slice.push(segment, by_index=by_index)
            self.epoch.pushed.append((segment, by_index, free))
        self.epoch.pending = []
        self.plan = max(self.plan, index)
        return by_index

    def deadline_pending_check(self):
        if self.epoch.pending:
            raise SystemExit(f"{self.name}: pushes without a deadline")

    def pause(self, index):
        """Wait until output sample index, or go on if the plan is already past it."""
        self.wait(max(index, math.ceil(self.plan)))

    def wait(self, index):
        if index < self.plan:
            raise SystemExit(f"{self.name}: wait for sample {index}, planned to be at {math.ceil(self.plan)} by then")
        self.emit(OP_WAIT, 0, index, note=f"wait for sample {index}")
        self.plan = max(self.plan, index)
        self.last_wait = max(self.last_wait, index)

    def segment(self, start, tone, freq, amplitude, chirp=0, phase=0):
        return Segment(start % COUNT_MODULUS, tone, freq, chirp, phase, amplitude)

    # MODEL QUERIES
    def model_at(self, index):
        """Counters of the epoch's model after the decision in sample index."""
        self.epoch.slice.run(index + 1)
        slice_ = self.epoch.slice
        return slice_.late_count, slice_.drop_count, slice_.queue_level, set(slice_.active)

    def read_window(self, accesses=1, settle=False):
        """Samples in which the next reads can be carried out, with every push so far in the queue.

        With settle, the pushes that the sequencer takes at once (drops, late segments) are done too.
        """
        latest = max((by_index for _, by_index, _ in self.epoch.pushed), default=0)
        together = sum(1 for _, by_index, _ in self.epoch.pushed if by_index == latest)
        first = max(latest + (2 * together + 2 if settle else 1), self.last_wait + COUNT_LEAD)
        last = max(math.ceil(self.plan) + COUNT_LEAD, latest) + ACCESS_BOUND_SAMPLES * accesses
        return first, last

    def read_counters(self, late=None, drop=None, settle=True):
        """Read LATE_COUNT and DROP_COUNT where the model says they hold still."""
        first, last = self.read_window(2, settle=settle)
        early = self.model_at(first)
        later = self.model_at(last)
        if early[:2] != later[:2]:
            raise SystemExit(f"{self.name}: counters move between samples {first} and {last}")
        if late is not None and late != early[0] or drop is not None and drop != early[1]:
            raise SystemExit(f"{self.name}: counters {early[:2]}, scenario expects {(late, drop)}")
        self.read(LATE_COUNT, early[0], note="LATE_COUNT")
        self.read(DROP_COUNT, early[1], note="DROP_COUNT")

    def read_active(self, expect=None):
        """Read ACTIVE0 to ACTIVE3 where the model says they hold still, and check the scenario's set if given."""
        first, last = self.read_window(ACTIVE_WORDS)
        early = self.model_at(first)[3]
        later = self.model_at(last)[3]
        if early != later:
            raise SystemExit(f"{self.name}: active tones change between samples {first} and {last}")
        if expect is not None and early != set(expect):
            raise SystemExit(f"{self.name}: active tones from the model differ from the scenario's "
                             f"in {sorted(early ^ set(expect))}")
        bits = sum(1 << tone for tone in early)
        for word in range(ACTIVE_WORDS):
            self.read(ACTIVE0 + word, (bits >> (32 * word)) & 0xFFFFFFFF, note=f"ACTIVE{word}")

    def status_at(self, index):
        slice_ = self.epoch.slice
        slice_.run(index + LEAD_WINDOW + 64)
        staging = any(run.take_index <= index < run.apply_index for run in slice_.runs)
        slice_.run(index + 1)
        return slice_.queue_level, int(staging)

    def read_status(self, level, staging=0):
        """Read STATUS where the model says it holds still, and check the scenario's idea of it."""
        first, last = self.read_window()
        found = {self.status_at(index) for index in (first, last)}
        if found != {(level, staging)}:
            raise SystemExit(f"{self.name}: STATUS from the model {found}, scenario expects {(level, staging)}")
        self.read(STATUS, level | (int(level >= QUEUE_DEPTH) << 10) | (staging << 11), note="STATUS")

    # CANDIDATES FOR A PUSH WHOSE TAKE IS NOT DETERMINED
    def late_push(self, segment):
        """Push a late segment into an empty queue right after output sample plan; the bench checks the take."""
        epoch = self.epoch
        words = segment.words()
        for number in (3, 2, 1, 0):
            if self.staging.read(SEG_WORD0 + number) != words[number]:
                self.write(SEG_WORD0 + number, words[number])
        self.deadline(slack=SLACK)
        index = math.ceil(self.plan) + 10
        self.wait(index)
        mark = self.marks
        self.marks += 1
        first_take = index + COUNT_LEAD
        at = self.emit(OP_CANDIDATES, mark, 0, 0, LATE_CANDIDATES, 0, first_take, note="late push candidates")
        self.emit(OP_MARK, mark, note="mark the push")
        self.write(SEG_PUSH, 0, note=f"late push tone {segment.tone}")
        epoch.candidates = {"first_take": first_take, "op_at": at, "position": len(epoch.pushed)}
        epoch.slice.push(segment, by_index=first_take)
        epoch.pushed.append((segment, first_take, True))
        return first_take + LATE_CANDIDATES

    def fold_candidates(self, epoch, samples, exact):
        """Runs the model once for each take of the late push and writes the candidate window."""
        info = epoch.candidates
        length = len(samples)
        streams = []
        for k in range(LATE_CANDIDATES):
            trial = Slice()
            for index, gain in self.gains.items():
                trial.set_gain(index, gain)
            for position, (segment, by_index, free) in enumerate(epoch.pushed):
                if position == info["position"]:
                    by_index = info["first_take"] + k
                trial.push(segment, by_index=by_index)
            for index in epoch.syncs:
                trial.sync(at_index=index)
            streams.append(trial.run(length))
        differing = [i for i in range(length)
                     if len({(s[0][i], s[1][i]) for s in streams}) > 1]
        if not differing:
            raise SystemExit(f"{self.name}: the late push does not change the output")
        first, end = differing[0], differing[-1] + 1
        if first <= info["first_take"]:
            raise SystemExit(f"{self.name}: the candidates differ before the push")
        base = len(self.samples)
        for k in range(LATE_CANDIDATES):
            for i in range(first, end):
                self.samples.append((int(streams[k][1][i]) << 16) | (streams[k][0][i] & 0xFFFF))
        at = info["op_at"]
        self.words[at + 1][0] = first
        self.words[at + 2][0] = end
        self.words[at + 4][0] = base
        merged = list(streams[0][0])
        flags = [bool(flag) for flag in streams[0][1]]
        for i in range(first, end):
            flags[i] = False
        return merged, flags

    # RESETS
    def reset(self, which, core_cycles=CORE_RESET_CYCLES, reg_cycles=REG_RESET_CYCLES, sync_pulse=False,
              access_at_release=False, length=None, silent=False):
        """A reset while the host is idle; a core reset starts a new epoch."""
        if which & RESET_CORE:
            self.close_epoch(length if length is not None else math.ceil(self.plan) + 400)
            self.new_epoch(silent)
        self.emit(OP_RESET, which, core_cycles, reg_cycles, int(sync_pulse) | (int(access_at_release) << 1),
                  note=f"reset {which}")
        if which & RESET_CORE:
            self.plan = 0.0
            self.last_wait = 0

    def reset_access(self, which, delay, write, address, data, access_at_release=False, length=None,
                     core_cycles=CORE_RESET_CYCLES, reg_cycles=REG_RESET_CYCLES, silent=False):
        """An access with a reset launched delay core_clk cycles after its request."""
        if which & RESET_CORE:
            self.close_epoch(length if length is not None else math.ceil(self.plan) + 400)
            self.new_epoch(silent)
        flags = (address & 0xFFFF) | (int(write) << 16) | (int(access_at_release) << 17)
        self.emit(OP_RESET_ACCESS, which, delay, core_cycles, reg_cycles, flags, data,
                  note=f"access 0x{address:04x} across reset {which}")
        if which & RESET_CORE:
            self.plan = 0.0
            self.last_wait = 0
        self.plan += ACCESS_SAMPLES

    def staging_access(self, which, access, offset_ns, checks):
        """A SEG_PUSH (access 0) or GAIN_WRITE (access 1) with a minimum-length reset offset_ns after its request.

        The bench reads the staging registers back and sends the access again where the reset lost it, so
        the segment is queued once, or the table word written, before the next deadline. checks counts the
        bench's accesses after the reset.
        """
        values = [self.staging.read(address) for address in STAGING_ADDRESSES]
        words = []
        if access:
            index, word = self.staging.gain_write()
            held = model.gain_word(self.gains, index)
            first = model.gain_word(self.gains, 0)
            words = [held & 0xFFFFFFFF, held >> 32, first & 0xFFFFFFFF, first >> 32]
            for slot in range(4):
                self.gains[4 * index + slot] = (word >> (16 * slot)) & 0xFFFF
                self.epoch.slice.set_gain(4 * index + slot, self.gains[4 * index + slot])
        if which & RESET_CORE:
            self.close_epoch(math.ceil(self.plan) + 400)
            self.new_epoch()
        self.emit(OP_STAGING, which | (access << 4), round(offset_ns * 1000), *values, *words,
                  note=f"{'GAIN_WRITE' if access else 'SEG_PUSH'} across reset {which} at +{offset_ns:.3f} ns")
        if which & RESET_CORE:
            self.plan = 0.0
            self.last_wait = 0
        self.plan += (1 + checks) * ACCESS_SAMPLES

    # SYNC
    def sync(self, after, cycle):
        """Raise sync_in in the given cycle (0 or 1) after the cycle that follows output sample 'after'."""
        epoch = self.epoch
        half = epoch.offset + 1 + cycle
        samples = half // 2 + 1
        index = after + samples
        in_a_slot = half % 2 == 0
        epoch.offset = SYNC_LATENCY - 2 if in_a_slot else SYNC_LATENCY - 1
        epoch.slice.sync(at_index=index)
        epoch.syncs.append(index)
        epoch.sync_base = index
        self.emit(OP_SYNC, cycle, after, index, 6, note=f"sync in an {'A' if in_a_slot else 'B'} slot")
        self.plan = max(self.plan, after + 1)
        return index, in_a_slot

    # FIGURES
    def tone_windows(self, windows):
        for tone, (first, end) in windows.items():
            self.emit(OP_TONE_WINDOW, tone, first, end, note=f"tone {tone} window")

    # OUTPUT
    def finish(self, length=None):
        if self.epoch is not None:
            self.close_epoch(length if length is not None else math.ceil(self.plan) + 50)
        self.emit(OP_END, note="end")

        # Watchdog: three times the planned run, since a stuck run should end soon, and the time given
        # for the bench's own sweeps
        planned_us = self.planned_samples * 2 * CORE_PERIOD_NS / 1000
        if self.planned_samples:
            self.words[self.init_at + 1][0] = self.watchdog_us + math.ceil(3 * planned_us) + 20

    def write_files(self, folder):
        """NAME.program.hex holds the words that tb/yushan_tb.sv runs, NAME.samples.hex the expected
        samples, with bit 16 set where the model predicts the sample exactly."""
        header = "// Generated by tests/make_cases.py from the reference model; do not edit."
        lines = [header]
        for value, note in self.words:
            lines.append(f"{value:08x}" + (f"  // {note}" if note else ""))
        (folder / f"{self.name}.program.hex").write_text("\n".join(lines) + "\n")
        samples = [header] + [f"{value:05x}" for value in (self.samples or [0])]
        (folder / f"{self.name}.samples.hex").write_text("\n".join(samples) + "\n")


# TONE SETS
def spread_tones(case, tones, start, indices, chirp_limit, amplitude_range=(20000, 65535), group=8):
    """Segments that start the given tones at one sample, sharing chirp, phase and amplitude in groups."""
    rng = case.rng
    segments = []
    for position, tone in enumerate(tones):
        if position % group == 0:
            chirp = rng.randint(-chirp_limit, chirp_limit)
            phase = rng.getrandbits(32)
            amplitude = rng.randint(*amplitude_range)
        index = indices[position % len(indices)]
        freq = frequency(index, rng.uniform(0.4, 0.6))
        segments.append(case.segment(start, tone, freq, amplitude, chirp, phase))
    return segments


# RUNS
def run_workload():
    """All tones start on one sample; then segments and gain accesses go on while every tone runs."""
    case = Case("workload", seed=1)
    case.init()
    case.write_staging()

    # Tones of a tile share every staging word but the first, so a push costs two accesses. Their
    # frequencies differ in bits 31:28, and the tiles' frequencies by less than one gain index.
    base = frequency(0x12, 0.2)
    words = sorted({((base + number * (1 << 28)) & 0xFFFFFFFF) >> 24 for number in range(TILE_TONES)})
    for word in words:
        case.write_gain_word(word)
    first = []
    for tile in range(NUM_TONES // TILE_TONES):
        chirp = case.rng.randint(-120, 120)
        phase = case.rng.getrandbits(32)
        amplitude = case.rng.randint(20000, 65535)
        offset = tile * (1 << 22) // 20
        for number in range(TILE_TONES):
            first.append(case.segment(0, tile * TILE_TONES + number, base + offset + number * (1 << 28), amplitude,
                                      chirp, phase))

    # A second batch for one tone in eight waits behind, to be staged while every tone runs
    second = [case.segment(0, segment.tone, segment.frequency + case.rng.randint(-20000, 20000),
                           case.rng.randint(20000, 65535), segment.chirp, case.rng.getrandbits(32))
              for segment in first[::8]]
    # Then one segment on the first batch's tag, whose APPLY passes every tone that has run since
    # without a segment of its own
    model = first[NUM_TONES - 3]
    repeat = case.segment(0, model.tone, model.frequency, 40000, model.chirp, 0x2468_ACE0)
    start = case.start_after(first + second + [repeat])
    for segment in first:
        segment.start = start
        case.push(segment)
    second_start = start + LEAD_WINDOW + 250
    for segment in second:
        segment.start = second_start
        case.push(segment)
    repeat_start = start + 1024
    repeat.start = repeat_start
    case.push(repeat)
    case.deadline(start - LEAD_WINDOW - DEADLINE_TO_QUEUE - SLACK)
    case.read_status(len(first) + len(second) + 1)

    # Every tone runs
    case.wait(start + 40)
    case.emit(OP_WINDOW, 0, note="busy window")
    case.read_active()
    case.read_counters(late=0, drop=0)

    # Gain accesses while the sequencer stages the second batch and the refresh runs
    case.wait(second_start - LEAD_WINDOW - COUNT_LEAD)
    for word in (0x00, 0xC5):
        case.write_gain_word(word)
        case.read_gain_word(word)
    case.write_gain_word(words[1], case.gains)
    case.read_gain_word(words[1])
    case.pause(second_start + 20)
    case.read_status(0, staging=1)
    case.sample_read()
    case.pause(repeat_start + 20)
    case.read_status(0)

    end = max(repeat_start + 200, math.ceil(case.plan) + 50)
    case.wait(end)
    case.emit(OP_WINDOW, 1, note="busy window end")
    case.tone_windows({tone: (start, end) for tone in range(NUM_TONES)})
    case.emit(OP_TONES_FIGURE, NUM_TONES, note="tones checked")
    case.finish(end + 20)
    return case


# WAVES OF EVERY TONE
PAIR_STEPS = (37, 23)        # phase steps of the pairs on A and B tones, in units of 2**16 per sample
WAVE_PHASE = 0x1357_5A5A
BALANCE_RAW = 127            # raw amplitude of the constant tone, which adds 254 to every sum


def later_in_tile(order):
    """For each tone of a wave, how many tones of its tile are staged after it in that wave."""
    later = {}
    count = {}
    for tone in reversed(order):
        tile = tone // TILE_TONES
        later[tone] = count.get(tile, 0)
        count[tile] = later[tone] + 1
    return later


def tile_ranks(tones, wanting_even, tile_order):
    """An order of tones in which each tone of wanting_even has an even number of its tile's tones after it."""
    lists = {}
    for tile in tile_order:
        members = sorted(tone for tone in tones if tone // TILE_TONES == tile)
        first = [tone for tone in members if tone in wanting_even]
        rest = [tone for tone in members if tone not in wanting_even]
        size = len(members)
        even = [rank for rank in range(size) if (size - 1 - rank) % 2 == 0]
        odd = [rank for rank in range(size) if (size - 1 - rank) % 2 == 1]
        if len(first) > len(even):
            raise SystemExit(f"start: tile {tile} has {len(first)} tones for {len(even)} even places")
        ranks = dict(zip(first, even))
        ranks.update(zip(rest, [rank for rank in sorted(even + odd) if rank not in ranks.values()]))
        lists[tile] = sorted(members, key=lambda tone: ranks[tone])
    depth = max(len(members) for members in lists.values())
    return [lists[tile][rank] for rank in range(depth) for tile in tile_order if rank < len(lists[tile])]


def every_tone_waves(case):
    """Every tone starts, one sample apart; two later waves stop them, half each, on the same tags.

    The first wave starts pairs of tones on different lanes, with one frequency and phases half a
    turn apart, so that their products cancel to 0 or 1. A constant tone puts the sum at 254, just
    below a rounding step of the output, so a sine one LSB too large on any lane shows in the
    sample where that tone's sine is positive, and one LSB too small where it is negative.
    """
    full = 0xFFFF
    case.write_gain_word(0, {0: full})
    steps = [step << 16 for step in PAIR_STEPS]
    lanes = NUM_TONES // 2
    first_a = list(range(0, 2 * lanes, 4))
    first_b = [tone + 1 for tone in first_a[:-1]]
    second_a = [tone + 2 for tone in first_a]
    second_b = [tone + 2 for tone in first_b]
    constant, silent = NUM_TONES - 3, NUM_TONES - 1
    order = first_a + first_b + second_a + second_b + [constant, silent]
    if sorted(order) != list(range(NUM_TONES)):
        raise SystemExit("start: the first wave does not hold every tone once")
    apart = len(first_a) + len(first_b)          # positions between the tones of a pair

    segments = []
    for position, tone in enumerate(order):
        if tone in (constant, silent):
            phase = (0x4000_0000 if tone == constant else 0) | (WAVE_PHASE & 0xFFFF)
            segments.append(case.segment(0, tone, 0, BALANCE_RAW, 0, phase))
            continue
        step = steps[tone % 2]
        phase = WAVE_PHASE
        if tone in second_a or tone in second_b:
            phase = WAVE_PHASE + (1 << 31) + apart * step
        segments.append(case.segment(0, tone, step, full, 0, phase))
    first_start = case.schedule(segments, offsets=list(range(NUM_TONES)))
    position_of = {tone: position for position, tone in enumerate(order)}

    # Half the tones of each tile stop in the second wave and the rest in the third. Later stagings in a
    # tile must leave a tone's staged enable alone, so every tone is staged in some wave with an even
    # number of its tile's tones after it, where an enable that flips at each of them would show in
    # ACTIVE. Every eighth tone, which the workload run stages twice, keeps running through the second wave.
    first_later = later_in_tile(order)
    stopped_second = set()
    for tile in range(TILES):
        members = list(range(tile * TILE_TONES, (tile + 1) * TILE_TONES))
        odd = [tone for tone in members if first_later[tone] % 2]
        even = [tone for tone in members if not first_later[tone] % 2 and tone % 8]
        chosen = [tone for tone in odd if tone % 8][:len(odd) // 2]
        chosen += even[:TILE_TONES // 2 - len(chosen)]
        if len(chosen) != TILE_TONES // 2 or any(tone % 8 == 0 for tone in chosen):
            raise SystemExit(f"start: no half of tile {tile} fits the waves")
        stopped_second.update(chosen)
    stopped_third = set(range(NUM_TONES)) - stopped_second
    odd_first = {tone for tone in range(NUM_TONES) if first_later[tone] % 2}
    second_order = tile_ranks(stopped_second, odd_first, list(range(TILES)))
    third_order = tile_ranks(stopped_third, odd_first, list(reversed(range(TILES))))
    for tone in range(NUM_TONES):
        later = [found[tone] for found in (first_later, later_in_tile(second_order), later_in_tile(third_order))
                 if tone in found]
        if all(count % 2 for count in later):
            raise SystemExit(f"start: tone {tone} has an odd number of its tile's tones after it in every wave")

    # The second wave's groups take the first wave's tags of the tones that keep running, whose APPLY
    # beats must not move those tones.
    slots = sorted(position_of[tone] for tone in stopped_third)
    stops = [case.segment(0, tone, steps[0], 0, 0, WAVE_PHASE) for tone in second_order]
    second_start = case.start_after(stops, accesses=2 * ACTIVE_WORDS + 2)
    second_start += (first_start - second_start) % 1024
    for segment, slot in zip(stops, slots):
        segment.start = second_start + slot
        case.push(segment)
    case.deadline(second_start - LEAD_WINDOW - DEADLINE_TO_QUEUE - SLACK)

    samples, exact = case.epoch.slice.run(second_start)
    balanced = range(first_start + NUM_TONES, second_start)
    if any(samples[index] != 0 or not exact[index] for index in balanced):
        raise SystemExit("start: the first wave's pairs do not cancel")

    case.pause(first_start + NUM_TONES + 30)
    case.read_status(len(stops))
    case.read_active(expect=range(NUM_TONES))

    thirds = [case.segment(0, tone, steps[0], 0, 0, WAVE_PHASE) for tone in third_order]
    third_start = max(case.start_after(thirds, accesses=2 * ACTIVE_WORDS + 2),
                      second_start + NUM_TONES + LEAD_WINDOW + BUSY_SAMPLES)
    for offset, segment in enumerate(thirds):
        segment.start = third_start + offset
        case.push(segment)
    case.deadline(third_start - LEAD_WINDOW - DEADLINE_TO_QUEUE - SLACK)
    case.pause(second_start + NUM_TONES + 30)
    case.read_status(len(thirds))
    case.read_active(expect=stopped_third)
    case.pause(third_start + NUM_TONES + 30)
    case.read_status(0)
    case.read_active(expect=())
    return third_start + NUM_TONES


def run_start():
    """Every tone in waves one sample apart, starts 1,000 and 1,024 samples apart, and a segment far ahead."""
    case = Case("start", seed=2)
    case.init()
    case.write_staging()
    for word in (0x20, 0x21, 0x22):
        case.write_gain_word(word)
    waves_end = every_tone_waves(case)

    # A tone, another 1,000 samples later and a third 1,024 later, which shares the first one's tag
    chirp = 9300
    pair = [case.segment(0, 40, frequency(0x88, 0.5), 40000, 0, 0x12345678),
            case.segment(0, 60, frequency(0x80, 0.3), 50000, chirp, 0x0)]
    first = case.schedule(pair, slack=SLACK)
    if first <= waves_end:
        raise SystemExit("start: the tone pair would start before the waves end")
    case.push(case.segment(first + 1000, 41, frequency(0x89, 0.5), 45000, 0, 0x40000000))
    case.push(case.segment(first + 1024, 42, frequency(0x8A, 0.5), 35000, 0, 0x80000000))

    # Far ahead, behind them: it must wait while the refresh keeps tone 60's gain in step
    due = first + 1000 - LEAD_WINDOW - DEADLINE_TO_QUEUE - SLACK
    case.push(case.segment(due + 100_000, 60, frequency(0x8B, 0.5), 20000, 0, 0))
    case.deadline(due)

    case.wait(first + 1024 - LEAD_WINDOW + 20)
    case.read_status(1, staging=1)
    case.wait(first + 1024 + 400)
    case.read_status(1)
    case.read_active()
    case.read_counters(late=0, drop=0)
    end = first + 1024 + 900
    case.wait(end)
    case.finish(end + 20)
    return case


def refresh_race_case(assignment):
    case = Case("refresh_race", seed=3)
    case.init()
    case.write_staging()
    low, high = 0x12, 0x22              # two gain words, so the two frequencies differ only in bits 31:28
    case.write_gain_word(low)
    case.write_gain_word(high)
    frequencies = [frequency(4 * low + 1, 0.5), frequency(4 * low + 1, 0.5) + (1 << 28)]
    amplitudes = [24000, 52000]
    phase = 0x2468ACE0
    timer = NUM_TONES - 1

    # Tones that the refresh visits, then a timer tone that stays busy and paces the batches
    pushes = len(RACE_TONES) + 1 + len(assignment) * (RACE_BATCH + 1)
    start = math.ceil(case.plan + pushes * 2.2 * ACCESS_SAMPLES) + 2 * SLACK + DEADLINE_TO_QUEUE + LEAD_WINDOW
    for tone in RACE_TONES:
        case.push(case.segment(start, tone, frequencies[0], amplitudes[0], 0, phase))
    case.push(case.segment(start + 1, timer, frequencies[0], 10000, 0, phase))

    # Late segments start right after they are taken, so a stale AMP beat would land after them
    past = start - 4 * LEAD_WINDOW
    for number, batch in enumerate(assignment):
        amplitude = amplitudes[(number + 1) % 2]
        case.push(case.segment(past, timer, frequencies[number % 2], amplitude, 0, phase))
        for tone in batch:
            case.push(case.segment(past, tone, frequencies[(number + 1) % 2], amplitude, 0, phase))
    case.deadline(start - LEAD_WINDOW - DEADLINE_TO_QUEUE - SLACK)
    end = start + 40 * len(assignment) + 400
    case.wait(end)
    case.read_counters()
    case.finish(end + 20)
    return case


RACE_TONES = list(range(24))
RACE_BATCH = 8


def race_takes(case):
    """Take samples of the batch segments, in push order."""
    epoch = case.epoch
    taken = {id(run.segment): run.take_index for run in epoch.slice.runs}
    first = len(RACE_TONES) + 1
    return [taken.get(id(segment)) for segment, _, _ in epoch.pushed[first:]]


def run_refresh_race():
    """Segments for tones that the refresh visits, taken in every cycle of a refresh round."""
    batches = 18
    placeholder = [[(RACE_BATCH * number + slot) % len(RACE_TONES) for slot in range(RACE_BATCH)]
                   for number in range(batches)]
    takes = race_takes(refresh_race_case(placeholder))

    # Choose each slot's tone so that the take meets a refresh phase not met yet
    covered = set()
    assignment = []
    last_take = {}
    position = 0
    for number in range(batches):
        position += 1                   # the timer's segment
        batch = []
        for slot in range(RACE_BATCH):
            take = takes[position]
            position += 1
            free = [tone for tone in RACE_TONES if tone not in batch and take - last_take.get(tone, -1000) > 40]
            tone = max(free, key=lambda t: ((2 * take - t) % 128 not in covered, -t))
            covered.add((2 * take - tone) % 128)
            last_take[tone] = take
            batch.append(tone)
        assignment.append(batch)

    case = refresh_race_case(assignment)
    if race_takes(case) != takes:
        raise SystemExit("refresh_race: the takes move with the tone choice")
    residues = set()
    for run in case.epoch.slice.runs:
        if run.tone in RACE_TONES and run.segment.amplitude != 0 and run.take_index > min(t for t in takes if t):
            residues.add((2 * run.take_index - run.tone) % 128)
    if len(residues) < 128:
        raise SystemExit(f"refresh_race: {len(residues)} refresh phases covered, not 128")
    return case


def run_tones():
    """Tones never started, one tone of a lane stopped, lanes and tiles gated and woken, gains followed."""
    case = Case("tones", seed=4)
    case.init()
    case.write_staging()
    words = (0x00, 0x10, 0x11, 0x1F, 0x20, 0x21, 0xFF)
    for word in words:
        case.write_gain_word(word)

    # Tile 0 whole, tile 1 A tones only, tile 2 never, one B tone in tile 3, tile 4 with a chirping tone
    tile = TILE_TONES
    steady_tones = list(range(tile)) + list(range(tile, 2 * tile, 2)) + [3 * tile + 5, 4 * tile, 4 * tile + 1,
                                                                        4 * tile + 3]
    steady = {tone: frequency(0x40 + tone % 8, 0.5) for tone in steady_tones}
    segments = [case.segment(0, tone, freq, 20000 + 1500 * (tone % 16), 0, 0x10000000 * (tone % 16))
                for tone, freq in steady.items()]
    chirp = 9000
    segments.append(case.segment(0, 4 * tile + 2, frequency(0x7D, 0.6), 60000, chirp, 0))    # up across a table word
    segments.append(case.segment(0, NUM_TONES - 2, frequency(0x82, 0.4), 55000, -chirp, 0))  # down
    segments.append(case.segment(0, NUM_TONES - 1, (-3 << 21) & 0xFFFFFFFF, 50000, 4000, 0))  # through zero

    # Stops: one tone of a lane beside its partner, a whole lane, a whole tile; then a lane and a tile wake
    stopped = [0, 2, 3] + list(range(tile, 2 * tile, 2))
    stops = [case.segment(0, tone, steady[tone], 0) for tone in stopped]
    wakes = [case.segment(0, 3, frequency(0x43, 0.3), 33000, 0, 0x30000000),
             case.segment(0, tile + 1, frequency(0x44, 0.7), 44000, 0, 0x50000000)]
    offsets = [0] * len(segments) + [900] * len(stops) + [1500] * len(wakes)
    start = case.schedule(segments + stops + wakes, offsets=offsets)
    stop = start + 900
    wake = start + 1500

    case.wait(start + 50)
    case.read_active()
    case.wait(stop + 50)
    case.read_active()
    case.wait(wake + 50)
    case.read_active()
    end = wake + 700
    case.wait(end)

    # The bench holds the sign-off's limit of twelve runs, so the tone logic plays here after a core reset
    case.reset(RESET_CORE, length=end + 60)
    tone_logic(case)
    return case


# TONE LOGIC OF ONE TILE
LOGIC_TONES = list(range(TILE_TONES))     # every tone of every lane of tile 0
LOGIC_STEP = 613              # pair phase step, in units of 2**16 per sample; 128 samples turn p more than once
LOGIC_PHASE_LOW = 0x00FF      # low phase bits of the pairs, counted down by the frequency's low half
LOGIC_CONSTANT = NUM_TONES - 3
LOGIC_INDICES = range(0xC0, 0xC8)         # gain indices of the random segments, two table words
LOGIC_CHIRP = (1500, 3500)    # chirp magnitudes: one gain index lasts at least 1,198 samples
LOGIC_CROSSING = (60, 200)    # samples from a segment's start to its gain index crossing
LOGIC_HOLD = 1300             # samples from the random segments' start to the second ones'


def logic_segment(case, tone, amplitude=None):
    """Random phase, chirp and amplitude, and a frequency that crosses one gain index boundary
    LOGIC_CROSSING samples after the start and keeps within LOGIC_INDICES for LOGIC_HOLD samples more."""
    rng = case.rng
    chirp = rng.randint(*LOGIC_CHIRP) * rng.choice((-1, 1))
    crossing = rng.randint(*LOGIC_CROSSING)
    low = min(LOGIC_INDICES)
    if chirp > 0:
        index = rng.randint(low + 1, low + 4)
        freq = ((index + 1) << 22) - chirp * crossing
    else:
        index = rng.randint(low + 3, low + 6)
        freq = (index << 22) - chirp * crossing - 1
    if amplitude is None:
        amplitude = rng.randint(20000, 65535)
    return case.segment(0, tone, freq, amplitude, chirp, rng.getrandbits(32))


def tone_logic(case):
    """Tone pairs that expose low phase bits, then random segments for every tone of tile 0, staged
    hundreds of samples before they apply, gains followed across index boundaries, stops, and a core
    reset that meets a staged group.

    The pairs run at one frequency with phases half a turn apart, so their products cancel and a
    constant tone holds the sum at 254, just below a rounding step. The frequency's low half is
    0xFFFF, so the phase's low half counts down from LOGIC_PHASE_LOW and borrows into p in sample
    256. A staged phase with a low bit lost borrows earlier, and the one-step error in p turns the
    sample to 1 wherever the sine falls steeply enough.
    """
    rng = case.rng
    full = 0xFFFF
    pair_frequency = (LOGIC_STEP << 16) - 1
    pair_index = model.gain_index(pair_frequency)
    case.write_gain_word(0, {0: full})
    case.write_gain_word(pair_index // 4, {pair_index: full})
    for word in sorted({index // 4 for index in LOGIC_INDICES}):
        case.write_gain_word(word)

    # PAIRS AND A CONSTANT TONE
    half = len(LOGIC_TONES) // 2
    pairs = []
    for first, second in zip(LOGIC_TONES[:half], LOGIC_TONES[half:]):
        phase = rng.getrandbits(16) << 16 | LOGIC_PHASE_LOW
        pairs.append(case.segment(0, first, pair_frequency, full, 0, phase))
        pairs.append(case.segment(0, second, pair_frequency, full, 0, phase + (1 << 31)))
    constant = case.segment(0, LOGIC_CONSTANT, 0, BALANCE_RAW, 0, 0x4000_0000)
    pair_start = case.schedule(pairs + [constant])
    samples, exact = case.epoch.slice.run(pair_start + 300)
    if any(value != 0 or not flag for value, flag in zip(samples[pair_start:], exact[pair_start:])):
        raise SystemExit("tones: the logic pairs do not hold the output at 0")
    for segment in pairs:
        trial = Slice(dict(case.epoch.slice.gains))
        for other, by_index, _ in case.epoch.pushed:
            phase = other.phase & ~0x80 if other is segment else other.phase
            trial.push(Segment(other.start, other.tone, other.frequency, other.chirp, phase, other.amplitude),
                       by_index=by_index)
        if trial.run(pair_start + 300)[0][pair_start:] == samples[pair_start:]:
            raise SystemExit(f"tones: phase bit 7 of tone {segment.tone} does not show in the pair samples")

    # RANDOM SEGMENTS, GAINS FOLLOWED ACROSS AN INDEX BOUNDARY
    first = [logic_segment(case, tone) for tone in LOGIC_TONES]
    stop = case.segment(0, LOGIC_CONSTANT, 0, 0)
    first_start = case.schedule(first + [stop])

    # SECOND SEGMENTS, STAGED A LEAD WINDOW AHEAD WITH ANOTHER CHIRP; TWO ARE STOPS
    stopped = set(rng.sample(LOGIC_TONES, 2))
    second = []
    for segment in first:
        follow = logic_segment(case, segment.tone, 0 if segment.tone in stopped else None)
        while abs(follow.chirp - segment.chirp) < 1000:
            follow = logic_segment(case, segment.tone, follow.amplitude)
        second.append(follow)
    wanted = first_start + LOGIC_HOLD - case.start_after(second)
    second_start = case.schedule(second, slack=2 * SLACK + max(0, wanted))

    # A THIRD GROUP, STAGED AND CUT OFF BY A CORE RESET BEFORE ITS APPLY
    third = [logic_segment(case, tone) for tone in LOGIC_TONES]
    wanted = second_start + LEAD_WINDOW + BUSY_SAMPLES + 20 - case.start_after(third)
    third_start = case.schedule(third, slack=2 * SLACK + max(0, wanted))
    case.pause(second_start + 50)
    case.read_active(expect=set(LOGIC_TONES) - stopped)
    cut = third_start - 200
    case.pause(cut)
    if case.status_at(cut) != (0, 1):
        raise SystemExit("tones: the third group is not staged when the reset comes")
    case.reset(RESET_CORE, length=cut + 60)

    # One tone on the cut group's tag: only it may start
    case.shadow = {}
    alone = logic_segment(case, LOGIC_TONES[0])
    start = case.start_after([alone])
    start += (third_start - start) % (1 << PACKAGE["TAG_BITS"])
    alone.start = start
    case.push(alone)
    case.deadline(start - LEAD_WINDOW - DEADLINE_TO_QUEUE - SLACK)
    case.wait(start + 50)
    case.read_active(expect=[alone.tone])
    end = start + 400
    case.wait(end)
    case.finish(end + 20)


def run_sync():
    """Syncs in A and B slots while tones run, each followed by a segment that starts in the new count."""
    case = Case("sync", seed=5)
    case.init()
    case.write_staging()
    case.write_gain_word(0x30)
    tones = list(range(32, 40))
    start = case.schedule([case.segment(0, tone, frequency(0xC0 + tone % 4, 0.3 + 0.05 * (tone % 8)),
                                        30000 + 3000 * (tone % 8), 50 * (tone % 3), 0x20000000 * (tone % 8))
                           for tone in tones])

    after = start + 100
    slots = []
    for number, cycle in enumerate((0, 0, 1, 0)):
        case.wait(after - 2)
        index, in_a_slot = case.sync(after, cycle)
        slots.append(in_a_slot)
        case.wait(index + 40)
        case.sample_read()
        tone = tones[number]
        case.push(case.segment(500, tone, frequency(0xC0 + number, 0.5), 61000, 0, 0), free=True)
        case.deadline(index + 500 - LATE_LEAD - DEADLINE_TO_QUEUE - 2 * SLACK)
        after = index + 650
    if set(slots) != {True, False}:
        raise SystemExit("sync: the syncs do not cover both slots")
    case.wait(after)
    case.finish(after + 20)
    return case


def run_late():
    """Dropped, late and blocked segments, and a push into a full queue."""
    case = Case("late", seed=6)
    case.init()
    case.write_staging()
    case.write_gain_word(0x28)
    freq = [frequency(0xA0 + slot, 0.5) for slot in range(4)]

    # Tones beyond the slice are dropped
    case.push(case.segment(0, NUM_TONES + 4, freq[0], 1000))
    case.push(case.segment(0, 127, freq[0], 1000))
    case.deadline()
    case.read_counters(late=0, drop=2)

    # A late segment blocked behind a waiting one, one far in the past, and a second one for the late tone
    blocked = [case.segment(0, 50, freq[0], 40000, 0, 0),
               case.segment(0, 51, freq[1], 45000, 0, 0x40000000),
               case.segment(0, 52, freq[2], 50000, 0, 0x80000000),
               case.segment(0, 51, freq[3], 20000, 0, 0xC0000000)]
    offsets = [0, 2 + LATE_LEAD - 5 - LEAD_WINDOW, -200_000 - LEAD_WINDOW, 300]
    wait_start = case.start_after(blocked)
    for segment, offset in zip(blocked, offsets):
        segment.start = (wait_start + offset) % COUNT_MODULUS
        case.push(segment)
    case.deadline(wait_start - LEAD_WINDOW - DEADLINE_TO_QUEUE - SLACK)
    case.wait(wait_start + 400)
    case.read_counters(late=2, drop=2)

    # A late segment into an empty queue, and a stop for the same tone behind it
    late = case.segment(math.ceil(case.plan) - 1000, 53, freq[1], 60000, 0, 0x11111111)
    last_take = case.late_push(late)
    stop_start = last_take + LATE_LEAD + BUSY_SAMPLES + 120
    case.push(case.segment(stop_start, 53, freq[1], 0), free=True)
    by_index = case.deadline(stop_start - LATE_LEAD - DEADLINE_TO_QUEUE - 20)
    if by_index <= last_take:
        raise SystemExit("late: the stop is due before the last take of the late segment")
    case.wait(stop_start + 100)
    case.read_counters(late=3, drop=2)

    # A full queue: a head that waits, fillers behind it, and one push more
    head = case.segment(0, 54, freq[2], 30000, 0, 0)
    head_start = case.start_after([head], accesses=QUEUE_DEPTH + 1, slack=5 * SLACK)
    head.start = head_start
    case.push(head)
    filler = case.segment(0, 126, freq[2], 30000, 0, 0)
    case.push(filler)
    for _ in range(QUEUE_DEPTH - 1):
        case.push(case.segment(0, 126, freq[2], 30000, 0, 0), only_push=True)
    case.deadline(head_start - LEAD_WINDOW - DEADLINE_TO_QUEUE - 4 * SLACK)
    case.read_status(QUEUE_DEPTH)
    case.read_counters(late=3, drop=3, settle=False)
    case.wait(head_start + 20)
    case.read_status(0)
    case.read_counters(late=3, drop=3 + QUEUE_DEPTH - 1)
    case.write(LATE_COUNT, 0x1234)
    case.write(DROP_COUNT, 0xFFFF)
    case.read(LATE_COUNT, 0)
    case.read(DROP_COUNT, 0)
    end = math.ceil(case.plan) + 50
    case.wait(end)
    case.finish(end + 20)
    return case


def run_queue_race():
    """Pushes swept over every cycle of a take from a full queue; each dropped one is pushed again."""
    case = Case("queue_race", seed=10)
    case.init()
    case.write_staging()
    case.write_gain_word(0x28)
    points = RACE_POINTS
    spacing = RACE_SPACING
    freq = frequency(0xA1, 0.5)

    # Heads that each wait for their lead window, then fillers that are dropped once they reach the head.
    # The last head keeps the fillers in until the last point's STATUS has been read.
    heads = [case.segment(0, tone, freq, 20000 + 300 * tone, 0, 0x0400_0000 * tone) for tone in range(points + 1)]
    fillers = [case.segment(0, NUM_TONES + 7, freq, 1000) for _ in range(QUEUE_DEPTH - len(heads))]
    first_take = (math.ceil(case.plan + (case.cost(heads + fillers) + 4) * ACCESS_SAMPLES) + SLACK
                  + DEADLINE_TO_QUEUE + RACE_AIM_SAMPLES)
    for number, segment in enumerate(heads):
        segment.start = first_take + number * spacing + LEAD_WINDOW
        case.push(segment)
    case.push(fillers[0])
    for segment in fillers[1:]:
        case.push(segment, only_push=True)
    case.deadline()
    if case.status_at(first_take - 1)[0] != QUEUE_DEPTH:
        raise SystemExit("queue_race: the queue is not full before the first take")

    # Race pushes are late segments, so their queue order shows in the samples
    past = (first_take - 300_000) % COUNT_MODULUS
    races = [case.segment(past, (len(heads) + number) % NUM_TONES, frequency(0xA2, 0.5), 20000 + 500 * number, 0,
                          0x1234_5678) for number in range(points)]
    takes = [first_take + number * spacing for number in range(len(heads))]
    for race, take in zip(races, takes):
        case.epoch.slice.push(race, by_index=take + 1)
        case.epoch.pushed.append((race, take + 1, False))
    case.epoch.slice.run(takes[-1] + 2 * LEAD_WINDOW)
    runs = case.epoch.slice.runs
    taken = {id(run.segment): run.take_index for run in runs}
    if [taken.get(id(head)) for head in heads] != takes:
        raise SystemExit("queue_race: the heads are not taken in the planned samples")

    def staging(index):
        return int(any(run.take_index <= index < run.apply_index for run in runs))

    for number, (race, take) in enumerate(zip(races, takes)):
        words = race.words()
        for word in (3, 2, 1, 0):
            if case.staging.read(SEG_WORD0 + word) != words[word]:
                case.write(SEG_WORD0 + word, words[word])
        if case.plan > take - RACE_AIM_SAMPLES:
            raise SystemExit(f"queue_race: point {number} is planned too late")
        if {staging(index) for index in range(take + 1, take + spacing)} != {1}:
            raise SystemExit(f"queue_race: staging busy changes after point {number}")
        case.emit(OP_RACE, number, take, QUEUE_DEPTH | 1 << 10 | 1 << 11, note=f"race point {number}")
        case.plan = take + 3 * ACCESS_SAMPLES
        case.emit(OP_DEADLINE, 0, take + spacing - COUNT_LEAD - 4, note="before the next take")
    for index in (takes[0] + 1, takes[-2] + 1):
        if case.status_at(index) != (QUEUE_DEPTH, 1):
            raise SystemExit(f"queue_race: the model's queue is not full after the take in sample {index - 1}")
    case.emit(OP_RACE_END, note="race summary")

    # Fillers are dropped, then the race segments start in queue order
    end = takes[-1] + LEAD_WINDOW + 2 * (QUEUE_DEPTH + points) + 100
    case.wait(end)
    late, drop, level, _ = case.model_at(end)
    if level != 0 or late != points or drop != QUEUE_DEPTH - len(heads):
        raise SystemExit(f"queue_race: the model ends at level {level}, {late} late, {drop} dropped")
    case.read(LATE_COUNT, late, note="LATE_COUNT")
    case.read(DROP_COUNT, drop, mode=READ_PLUS_RACE_DROPS, note="DROP_COUNT with the race drops")
    case.read_status(0)
    case.read_active()
    end = math.ceil(case.plan) + 50
    case.wait(end)
    case.finish(end + 20)
    return case


RACE_POINTS = 64
RACE_SPACING = 191            # samples between takes; the request phase then visits every core_clk cycle
RACE_AIM_SAMPLES = 60         # the bench starts aiming about 45 samples before the take's output


def run_marks():
    """Isolated groups on all 512 marks, each followed by a STATUS read while a mark left set would show.

    A batch starts with a segment that gives its tag, then late segments for the same tone, each taken
    as the tone comes free, so the tags step by BUSY_SAMPLES - UPDATE_DELAY + LATE_LEAD and no take
    falls between a group's take and its APPLY. STATUS is read after the batch's last APPLY and less
    than LEAD_WINDOW samples after its first, before a mark left set would be sent and cleared again.
    """
    case = Case("marks", seed=11)
    case.init()
    case.write_staging()
    case.write_gain_word(0x28)
    tone = 45
    freq = frequency(0xA1, 0.5)
    step = BUSY_SAMPLES - UPDATE_DELAY + LATE_LEAD      # odd, so its multiples reach every mark
    batches = LEAD_WINDOW // MARK_BATCH
    past = (COUNT_MODULUS - 300_000) % COUNT_MODULUS
    starts = {MARK_BATCH * number * step % LEAD_WINDOW for number in range(batches)}

    for _ in range(batches):
        head = case.segment(0, tone, freq, 40000, 0, 0x2000_0000)
        lates = [case.segment(past, tone, freq, 40000, 0, 0x2000_0000) for _ in range(MARK_BATCH - 1)]

        # The head is in the queue before its lead falls to LATE_LEAD, and each late segment before the
        # tone comes free for it
        free = BUSY_SAMPLES - UPDATE_DELAY                # from a start to the next take of its tone
        earliest = (math.ceil(case.plan + (case.cost([head]) + 1) * ACCESS_SAMPLES) + MARK_SLACK
                    + DEADLINE_TO_QUEUE + LATE_LEAD)
        start = min((residue - earliest) % LEAD_WINDOW + earliest for residue in starts)
        starts.remove(start % LEAD_WINDOW)
        head.start = start
        case.push(head, free=True)
        case.write(SEG_WORD0 + 3, lates[0].words()[3])
        case.deadline(start - LATE_LEAD - DEADLINE_TO_QUEUE)
        for number, segment in enumerate(lates):
            case.push(segment)
            case.deadline(start + free + number * step - DEADLINE_TO_QUEUE - 1)
        last_apply = start + (MARK_BATCH - 1) * step - UPDATE_DELAY
        case.wait(last_apply + 2 - COUNT_LEAD)
        last = case.read_window()[1]
        if last >= start - UPDATE_DELAY + LEAD_WINDOW:
            raise SystemExit(f"marks: STATUS after the batch at {start} may come after its first mark is sent again")
        case.read_status(0)

    # Every mark once, each group alone from its take to its APPLY
    case.epoch.slice.run(math.ceil(case.plan) + 100)
    runs = sorted(case.epoch.slice.runs, key=lambda run: run.take_index)
    tags = {run.effective_start % LEAD_WINDOW for run in runs}
    if len(runs) != batches * MARK_BATCH or len(tags) != LEAD_WINDOW:
        raise SystemExit(f"marks: {len(runs)} groups on {len(tags)} marks")
    for before, after in zip(runs, runs[1:]):
        if after.take_index <= before.apply_index:
            raise SystemExit(f"marks: a take in sample {after.take_index} falls before the APPLY in "
                             f"{before.apply_index}")
    end = math.ceil(case.plan) + 50
    case.wait(end)
    case.finish(end + 20)
    return case


MARK_BATCH = 16               # groups between STATUS reads
MARK_SLACK = 20               # samples of margin for the push of a batch's first segment


def run_registers():
    """Reset values, read and write of every register, write-only and unmapped addresses."""
    case = Case("registers", seed=7)
    case.init(access_at_release=True)

    # Reset values
    # The staging registers have none and are unknown until written, so they are read only after a write.
    case.read(ID, ID_VALUE, note="ID in the first cycle after reset")
    case.read(STATUS, 0)
    case.sample_read()
    for address in (LATE_COUNT, DROP_COUNT, GAIN_RDATA_HI) + ACTIVE_ADDRESSES:
        case.read(address, 0, note=f"reset value 0x{address:04x}")

    # Read and write
    for address in (SEG_WORD0, SEG_WORD0 + 1, SEG_WORD0 + 2, SEG_WORD0 + 3, GAIN_WDATA_LO, GAIN_WDATA_HI):
        for value in (0xA5A5_5A5A, 0x5A5A_A5A5, 0xFFFF_FFFF, 0x0000_0001 << (address % 32)):
            case.write(address, value)
            case.read(address, value)
    for value in (0xA5, 0x5A, 0xFF, 0x1_0003):
        case.write(GAIN_INDEX, value)
        case.read(GAIN_INDEX, value & 0xFF)

    # Read-only registers ignore writes; write-only ones read 0 and act only on writes
    for address in (ID, STATUS, SAMPLE, GAIN_RDATA_HI) + ACTIVE_ADDRESSES:
        case.write(address, 0xFFFF_FFFF)
    case.read(ID, ID_VALUE)
    case.read(STATUS, 0)
    case.read(GAIN_RDATA_HI, 0)
    for address in ACTIVE_ADDRESSES:
        case.read(address, 0)
    case.read(SEG_PUSH, 0)
    case.read(GAIN_WRITE, 0)
    case.read(STATUS, 0, note="reading SEG_PUSH pushes nothing")

    # Unmapped addresses, also those that alias a register in their low bits
    case.write(SEG_WORD0, 0x1357_9BDF)
    for address in (0x0005, 0x0006, 0x0007, 0x000D, 0x000E, 0x000F, 0x0016, 0x0017, 0x001F, 0x0024,
                    0x0028, 0x0030, 0x0048, 0x0108, 0x1008, 0x8008, 0xFFFF):
        case.write(address, 0x2468_ACE0)
        case.read(address, 0)
    case.read(SEG_WORD0, 0x1357_9BDF)
    case.sample_read()

    # Table words: written whole from the staging words, read through the held high half
    first = {4 * 0x05 + slot: 0x1111 * (slot + 1) for slot in range(4)}
    second = {4 * 0x06 + slot: 0x0F0F + 0x1010 * slot for slot in range(4)}
    case.write_gain_word(0x05, first)
    case.write_gain_word(0x06, second)
    case.write(GAIN_INDEX, 0x05)
    case.write(GAIN_WDATA_LO, 0xDEAD_BEEF)
    case.read_gain_word(0x05)
    case.write(GAIN_INDEX, 0x06)
    case.read(GAIN_RDATA_HI, 0x4444_3333, note="high half held from word 5")
    case.read_gain_word(0x06)
    case.read(GAIN_INDEX, 0x06)

    # Counters count, and any write clears them
    case.write_gain_word(0x28)
    case.push(case.segment(0, NUM_TONES + 1, frequency(0xA0), 1000))
    case.push(case.segment(0, 11, frequency(0xA0), 0), free=True)
    case.deadline()
    case.read_counters(late=1, drop=1)
    case.write(LATE_COUNT, 0xFFFF_FFFF)
    case.write(DROP_COUNT, 0x0000_0001)
    case.read(LATE_COUNT, 0)
    case.read(DROP_COUNT, 0)

    # A pushed segment waits in the queue and plays out as the model says
    start = case.schedule([case.segment(0, 17, frequency(0xA1, 0.25), 65535, 0, 0x7FFF_0000)])
    case.read_status(1)
    case.wait(start - LEAD_WINDOW + 20)
    case.read_status(0, staging=1)
    case.wait(start + 30)
    case.read_status(0)
    case.read_active()
    case.sample_read()

    # Groups of one segment each, pushed shortly before their start samples, which fall in every
    # 32-sample stretch of the lead window. Nothing is staged once each APPLY has been sent.
    stretches = LEAD_WINDOW // 32
    covered = set()
    for number in range(stretches):
        segment = case.segment(0, (7 * number + 3) % NUM_TONES, frequency(0xA2, 0.5), 30000, 0, 0x1000_0000)
        due = math.ceil(case.plan + case.cost([segment]) * ACCESS_SAMPLES) + 40
        start = due + DEADLINE_TO_QUEUE + LATE_LEAD + 2
        while (start % LEAD_WINDOW) // 32 in covered:
            start += 1
        covered.add((start % LEAD_WINDOW) // 32)
        segment.start = start
        case.push(segment, free=True)
        case.deadline(due)
        case.wait(start)
        case.read_status(0)
    case.read_active()
    end = math.ceil(case.plan) + 100
    case.wait(end)
    case.finish(end + 20)
    return case


def run_reset_traffic():
    """Each reset alone in mid-traffic, at its minimum length, both together, and accesses right after."""
    case = Case("reset_traffic", seed=8)
    case.init(core_cycles=CORE_RESET_CYCLES, reg_cycles=REG_RESET_CYCLES, access_at_release=True)
    case.read(ID, ID_VALUE, note="first cycle after both resets")
    case.write_staging()
    case.write_gain_word(0x38)
    case.write_gain_word(0x39)

    def traffic(tones, start_gap=0):
        return case.schedule([case.segment(0, tone, frequency(0xE0 + position % 8, 0.3 + 0.05 * position),
                                           25000 + 5000 * position, 20 * position, 0x11111111 * position)
                              for position, tone in enumerate(tones)], slack=2 * SLACK + start_gap)

    # Register reset alone while tones run and segments wait
    start = traffic([56, 57, 58, 59, 60, 61])
    later = start + 1000
    case.push(case.segment(later, 62, frequency(0xE6, 0.5), 30000, 0, 0))
    case.push(case.segment(later, 63, frequency(0xE7, 0.5), 31000, 0, 0))
    case.deadline(later - LEAD_WINDOW - DEADLINE_TO_QUEUE - SLACK)
    case.pause(start + 30)
    case.write(SEG_WORD0 + 1, 0x7777_0000)
    case.reset_access(RESET_REG, 10, False, STATUS, 0, access_at_release=True)
    case.write(SEG_WORD0, 0x0BAD_F00D, note="first cycle after the register reset")
    case.read(SEG_WORD0, 0x0BAD_F00D)
    case.read(SEG_WORD0 + 1, 0x7777_0000)
    case.pause(start + 200)
    case.reset(RESET_REG, access_at_release=True)
    case.read(SEG_WORD0, 0x0BAD_F00D, note="first cycle after the register reset")

    # Core reset alone while the sequencer stages, across a push of a segment that starts in the new count.
    # The reset empties the queue, so the segment is queued once only if the port sent the push again, and
    # is otherwise pushed again from the kept staging words.
    kept = case.segment(0, 64, frequency(0xE0, 0.3), 25000, 0, 0x2468_0000)
    checks = 5
    kept.start = (1 + checks) * ACCESS_SAMPLES + 2 * SLACK + DEADLINE_TO_QUEUE + LEAD_WINDOW
    for number in (3, 2, 1, 0):
        case.write(SEG_WORD0 + number, kept.words()[number])
    case.pause(later - LEAD_WINDOW - COUNT_LEAD)
    case.reset_access(RESET_CORE, 12, True, SEG_PUSH, 0, length=later - LEAD_WINDOW + 40)
    case.read(STATUS, 0, alternative=1, mode=READ_BY_OUTCOME, note="push sent again after the core reset")
    case.write(SEG_PUSH, 0, mode=WRITE_IF_DONE_BEFORE, note="push again if the reset emptied the queue")
    case.epoch.pending.append((kept, False))
    case.read(STATUS, 1)
    case.read(LATE_COUNT, 0)
    case.read(SEG_WORD0 + 1, kept.words()[1], note="kept through the core reset")
    case.deadline(kept.start - LEAD_WINDOW - DEADLINE_TO_QUEUE - SLACK)
    start = traffic([65, 66])
    if start < kept.start:
        raise SystemExit("reset_traffic: the traffic starts before the segment pushed across the core reset")

    # Core reset alone while idle, with a sync pulse inside it and an access right after
    case.pause(start + 300)
    case.reset(RESET_CORE, sync_pulse=True, access_at_release=True, length=start + 300 + 60)
    case.read(SEG_WORD0, case.staging.read(SEG_WORD0), note="first cycle after the core reset")
    start = traffic([67, 68])

    # Both resets together across an access, and an access right after
    case.pause(start + 200)
    case.reset_access(RESET_BOTH, 6, True, SEG_WORD0 + 2, 0x5555_AAAA, access_at_release=True,
                      length=start + 200 + 60)
    case.read(SEG_WORD0 + 2, 0x5555_AAAA, alternative=case.staging.read(SEG_WORD0 + 2), mode=READ_UNLESS_DROPPED,
              note="first cycle after both resets")
    case.write(SEG_WORD0 + 2, 0x5555_AAAA, note="again, since the register reset may have lost it")
    case.read(LATE_COUNT, 0)
    start = traffic([69, 70, 71], start_gap=37)
    end = start + 200
    case.pause(end)
    case.finish(end + 20)
    return case


# STAGING REGISTERS ACROSS RESETS
STAGING_CORE_OFFSETS = [0.3 + 2.8 * number for number in range(7)] + [29.7]    # ns from the request to the reset
STAGING_REG_OFFSETS = [1.1, 12.9, 31.9]
STAGING_BOTH_OFFSETS = [0.7, 8.9, 32.9]
STAGING_FIRST_WORD = 0x60
PUSH_CHECKS = 12              # the bench's accesses after a push across a reset, at most
GAIN_CHECKS = 17              # and after a table write
STAGING_SLACK = 40
STAGING_TONE_SAMPLES = 64     # exact samples of each pushed tone before the next point


def staging_points(case):
    """A SEG_PUSH and a GAIN_WRITE across each reset alone and both together, at offsets across the access and
    both clocks' periods. The staging registers read back as written, the written segment is queued once and
    plays, and its tone takes its amplitude from the table word written across the reset."""
    case.write_gain_word(0)
    points = ([(RESET_CORE, offset) for offset in STAGING_CORE_OFFSETS]
              + [(RESET_REG, offset) for offset in STAGING_REG_OFFSETS]
              + [(RESET_BOTH, offset) for offset in STAGING_BOTH_OFFSETS])

    for number, (which, offset) in enumerate(points):
        # A word that no tone has used, first at its old gains, then the new ones written across the reset
        word = STAGING_FIRST_WORD + number
        case.write_gain_word(word)
        data = sum((0x4000 + ((4 * word + slot) * 0x3F1 + 0x777) % 0x4000) << (16 * slot) for slot in range(4))
        case.write(GAIN_WDATA_LO, data & 0xFFFFFFFF)
        case.write(GAIN_WDATA_HI, data >> 32)
        case.staging_access(which, 1, offset, GAIN_CHECKS)

        # A tone at a frequency in that word, pushed across the same kind of reset, starting soon after
        segment = case.segment(0, (37 * number + 5) % NUM_TONES, frequency(4 * word + number % 4, 0.5),
                               30000 + 997 * number, 0, 0x0123_4567 * number)
        after = 0 if which & RESET_CORE else case.plan + case.cost([segment]) * ACCESS_SAMPLES
        due = math.ceil(after + (1 + PUSH_CHECKS) * ACCESS_SAMPLES) + STAGING_SLACK
        segment.start = due + DEADLINE_TO_QUEUE + LATE_LEAD + 10
        words = segment.words()
        for slot in (3, 2, 1, 0):
            if case.staging.read(SEG_WORD0 + slot) != words[slot]:
                case.write(SEG_WORD0 + slot, words[slot])
        if case.staging.segment() != segment:
            raise SystemExit(f"{case.name}: the staging registers hold another segment")
        case.staging_access(which, 0, offset, PUSH_CHECKS)
        case.epoch.pending.append((segment, True))
        case.deadline(due)
        case.wait(segment.start + STAGING_TONE_SAMPLES)

    case.emit(OP_STAGING_END, note="staging summary")


def run_reset_sweep():
    """Each reset, alone and with the other, in every core_clk cycle of a register access, then pushes and
    table writes across each reset at offsets across the access."""
    case = Case("reset_sweep", seed=9, watchdog_us=120)
    case.init(core_cycles=CORE_RESET_CYCLES, reg_cycles=REG_RESET_CYCLES, access_at_release=True, silent=True)
    case.read(ID, ID_VALUE, note="first cycle after both resets")
    case.write_staging()
    # Kinds of access: 0 push, 1 read of a staging word, 2 read of SAMPLE, 3 write of a staging word.
    # Each delay gets the kinds of the first mask, and one of the second mask's in turn.
    for which, every, rotated in ((RESET_CORE, 0b0001, 0b1110), (RESET_REG, 0b0000, 0b1111),
                                  (RESET_BOTH, 0b0000, 0b1001)):
        case.emit(OP_SWEEP, which | (every << 8) | (rotated << 12), 6, note=f"sweep reset {which}")

    # The sweeps leave staging words of their own, which the program does not follow
    case.write_staging()
    staging_points(case)
    case.read(ID, ID_VALUE)
    case.finish()
    return case


# The offsets of each sweep must reach one reg_clk cycle past the longest access that the bench measures
# before a sweep, at the core period of each grade. That access is the read after the core reset that
# opens the first sweep, which waits for the core's ready flag and takes 8 reg_clk cycles (40 ns) at
# either period. The cycle past it is where the host may already drive its next request.
PHASE_STEPS = 8              # offsets step by 7/8 of a core_clk period
PHASE_POINTS_MIN = 72
PHASE_ACCESS_REG_CYCLES = 8
GRADE_CORE_PERIODS_NS = (CORE_PERIOD_NS, 0.625)
PHASE_TONE = 9
PHASE_POINTS_GIVEN = 0       # a count from the command line, for the bench's own check of the sweep


def phase_points():
    """Offsets per reset: enough at the faster grade's core_clk, and never fewer than PHASE_POINTS_MIN."""
    if PHASE_POINTS_GIVEN:
        return PHASE_POINTS_GIVEN
    reach_ns = (PHASE_ACCESS_REG_CYCLES + 1) * REG_PERIOD_NS
    points = PHASE_POINTS_MIN
    for period_ns in GRADE_CORE_PERIODS_NS:
        step_ns = period_ns * (PHASE_STEPS - 1) / PHASE_STEPS
        points = max(points, math.ceil(reach_ns / step_ns) + 1)
    return points


def run_reset_phases():
    """Each reset alone and both together at their minimum lengths, at offsets across an access and
    both clocks' periods, with a tone running and an access in the first cycle after each reset."""
    case = Case("reset_phases", seed=10, watchdog_us=400)
    case.init(core_cycles=CORE_RESET_CYCLES, reg_cycles=REG_RESET_CYCLES, access_at_release=True, silent=True)
    case.read(ID, ID_VALUE, note="first cycle after both resets")
    case.write_staging()
    tone_frequency = frequency(0x44, 0.5)
    case.write_gain_word(0x44 // 4)

    # The bench re-arms the tone after every core reset, at a start sample that it reads, so from here
    # on the samples are counted and timed but not compared.
    case.close_epoch(0)
    case.epoch = None
    case.emit(OP_EPOCH, EPOCH_UNCHECKED, 0, 0, note="unchecked epochs")
    case.emit(OP_RESET, RESET_CORE, CORE_RESET_CYCLES, REG_RESET_CYCLES, 1 << 1, note="reset 1")
    for which in (RESET_CORE, RESET_REG, RESET_BOTH):
        case.emit(OP_PHASES, which, phase_points(), PHASE_STEPS, tone_frequency, (PHASE_TONE << 16) | 30000,
                  note=f"phase sweep reset {which}")
    case.read(ID, ID_VALUE)
    case.finish()
    return case


# FAR START ACROSS A CORE RESET
# A segment written for the count before a core reset, pushed across it and sent again by the port, whose
# start lies far ahead of the restarted count. The design review's case (row X1) has it 600,000 samples
# ahead; any lead from LEAD_WINDOW to 2**20 waits alike, so a few thousand samples keep the run short.
FAR_START = 6000
FAR_RESET_OFFSETS = (0.3, 3.1)   # ns from the request: before reg_clk samples it, and while it crosses to the core
FAR_GAIN_WORD = 0x30
NEAR_GAP = 100
FOLLOWER_LEAD = 16               # beyond the head's start, so that it waits at the head once the head is taken


def far_push(case, tone, offset_ns):
    """The far segment pushed across a minimum-length core reset; the port sends the push again after it."""
    far = case.segment(FAR_START, tone, frequency(4 * FAR_GAIN_WORD, 0.5), 24000, 0, 0x1357_9BDF)
    words = far.words()
    for number in (3, 2, 1, 0):
        if case.staging.read(SEG_WORD0 + number) != words[number]:
            case.write(SEG_WORD0 + number, words[number])
    case.staging_access(RESET_CORE, 0, offset_ns, PUSH_CHECKS)
    case.epoch.pending.append((far, False))
    case.deadline()
    return far


def behind_far(case, tones):
    """Two segments that would be taken in time on their own, and a follower that starts just after the head.

    All three wait behind the head. Once it is taken the near two are late and the follower waits at the head
    for its own window."""
    near = [case.segment(0, tones[0], frequency(4 * FAR_GAIN_WORD + 1, 0.3), 26000, 0, 0x2468_ACE0),
            case.segment(0, tones[1], frequency(4 * FAR_GAIN_WORD + 2, 0.7), 22000, 0, 0x0F0F_0F0F)]
    follower = case.segment(FAR_START + FOLLOWER_LEAD, tones[2], frequency(4 * FAR_GAIN_WORD + 3, 0.4), 20000, 0,
                            0x8000_0001)
    start = case.start_after(near + [follower])
    if start + NEAR_GAP >= FAR_START - LEAD_WINDOW - LATE_LEAD:
        raise SystemExit(f"{case.name}: the near segments are not late once the head is taken")
    for position, segment in enumerate(near):
        segment.start = start + NEAR_GAP * position
        case.push(segment)
    case.push(follower)
    case.deadline(start - LEAD_WINDOW - DEADLINE_TO_QUEUE - SLACK)
    return near, follower


def check_far_takes(case, far, near, follower):
    case.model_at(FAR_START + FOLLOWER_LEAD)
    runs = {id(run.segment): run for run in case.epoch.slice.runs}
    found = [runs.get(id(segment)) for segment in [far] + near + [follower]]
    if None in found:
        raise SystemExit(f"{case.name}: the model takes {sum(run is not None for run in found)} of 4 segments")
    takes = [run.take_index for run in found]
    late = [run.effective_start != run.segment.start for run in found[1:3]]
    if (takes[0] != FAR_START - LEAD_WINDOW or takes[3] != follower.start - LEAD_WINDOW
            or not all(late) or not takes[0] < takes[1] < takes[2] < takes[3]):
        raise SystemExit(f"{case.name}: takes {takes} from the model, late {late}; the scenario expects the head at "
                         f"{FAR_START - LEAD_WINDOW}, the near segments late after it and the follower at "
                         f"{follower.start - LEAD_WINDOW}")


def run_far_start():
    """A SEG_PUSH that a core reset meets, sent again with a start far ahead of the restarted count: it waits at
    the head with later pushes behind it. Then the same, emptied by a second core reset after its reg_ack."""
    case = Case("far_start", seed=12, folder="far_start")
    case.init()
    case.write_staging()
    case.write_gain_word(FAR_GAIN_WORD)

    # Waiting head, pushes behind it
    far = far_push(case, 17, FAR_RESET_OFFSETS[0])
    case.read_status(1)
    near, follower = behind_far(case, (42, 88, 101))
    case.read_status(4)
    case.read_counters(late=0, drop=0)
    case.read_active([])
    case.wait(FAR_START - LEAD_WINDOW - 6 * ACCESS_BOUND_SAMPLES)
    case.read_status(4)
    case.read_active([])
    case.wait(follower.start + 40)
    case.read_status(0)
    case.read_counters(late=2, drop=0)
    case.read_active([17, 42, 88, 101])
    check_far_takes(case, far, near, follower)
    case.wait(follower.start + 400)

    # Emptied by a second reset
    far_push(case, 23, FAR_RESET_OFFSETS[1])
    case.read_status(1)
    behind_far(case, (56, 71, 110))
    case.read_status(4)
    case.reset(RESET_CORE)
    case.read_status(0)
    case.read_counters(late=0, drop=0)
    case.read_active([])
    case.wait(FAR_START + FOLLOWER_LEAD + 100)
    case.read_status(0)
    case.read_counters(late=0, drop=0)
    case.read_active([])
    end = math.ceil(case.plan) + 50
    case.wait(end)
    case.finish(end + 20)
    return case


# STATUS ACROSS A TAKE
# Pairs of segments that wait at the head of the queue: the first is taken while nothing is staged, the second
# in the A slot that carries the first one's APPLY. The bench reads STATUS once around each take, at a request
# lead that it picks from a window as wide as the longest STATUS read, one lead a point. Each pair has an epoch
# of its own, after a core reset that the bench places so that both takes can meet a lead not yet hit; at a
# locked ratio of 8 to 1 one epoch would meet one parity of lead only. The window has a lead for each core_clk
# cycle of the read, so the pairs are counted at the faster core_clk of the two grades.
TAKE_TONES = (26, 73)            # the lone take's tone, and that of the take beside the APPLY
TAKE_GAIN_WORD = 0x34
TAKE_READ_NS = 25.0              # a STATUS read from the first core_clk edge after its request to reg_ack, measured
TAKE_OFFSETS = 9                 # execute cycles T-3 to T+3 around the A slot, and one more on either side
TAKE_SPARE = 6                   # pairs beyond the window's leads
TAKE_AIM_SAMPLES = 60            # the bench starts aiming about 50 samples before the take's output
TAKE_PLAY_SAMPLES = 40           # samples of the lone take's tone before the next reset
TAKE_CALIBRATION_READS = 2


def take_pairs():
    leads = max(math.ceil(TAKE_READ_NS / period_ns) + TAKE_OFFSETS for period_ns in GRADE_CORE_PERIODS_NS)
    return leads + TAKE_SPARE


def take_status(level, staging):
    return level | int(level >= QUEUE_DEPTH) << 10 | staging << 11


def take_point(case, segment, form):
    """Push a segment that waits at the head, and read STATUS once around its take."""
    take = segment.start - LEAD_WINDOW
    case.push(segment)
    case.deadline()
    if case.plan > take - TAKE_AIM_SAMPLES:
        raise SystemExit(f"status_take: the take in sample {take} is planned too late")
    case.emit(OP_STATUS_TAKE, form, take, take_status(1, form), take_status(0, 1),
              note=f"STATUS across the take in sample {take}")
    case.plan = take + ACCESS_SAMPLES


def take_pair(case, point):
    """A lone take, and one in the A slot of its APPLY, whose group the next reset cuts off."""
    tone_frequency = frequency(4 * TAKE_GAIN_WORD + 1, 0.5)
    phase = 0x1357_0000 + 0x0100_0000 * point
    lone = case.segment(0, TAKE_TONES[0], tone_frequency, 30000, 0, phase)
    lone.start = case.start_after([lone], slack=SLACK + TAKE_AIM_SAMPLES)
    beside = case.segment(lone.start + LEAD_WINDOW - UPDATE_DELAY, TAKE_TONES[1], tone_frequency, 30000, 0, phase)
    take_point(case, lone, 0)
    take_point(case, beside, 1)

    case.epoch.slice.run(beside.start + 50)
    found = {id(run.segment): run for run in case.epoch.slice.runs}
    first, second = found.get(id(lone)), found.get(id(beside))
    if first is None or second is None:
        raise SystemExit(f"status_take: the pair of point {point} is not applied in the model")
    if first.take_index != lone.start - LEAD_WINDOW or second.take_index != first.apply_index:
        raise SystemExit(f"status_take: takes in samples {first.take_index} and {second.take_index}, planned in "
                         f"{lone.start - LEAD_WINDOW} and at the APPLY in {first.apply_index}")
    for index, form in ((first.take_index, 0), (second.take_index, 1)):
        if case.status_at(index - 1) != (1, form) or case.status_at(index) != (0, 1):
            raise SystemExit(f"status_take: STATUS around the take in sample {index} from the model is "
                             f"{case.status_at(index - 1)} and {case.status_at(index)}")
    case.wait(lone.start + TAKE_PLAY_SAMPLES)
    return first.take_index, second.take_index


def run_status_take():
    """STATUS read once around each take of a segment that waited at the head of the queue, alone or beside
    the last APPLY, at request leads swept over the read's whole reach."""
    case = Case("status_take", seed=13, folder="status_take")
    case.init()
    case.write_staging()
    case.write_gain_word(TAKE_GAIN_WORD)
    for _ in range(TAKE_CALIBRATION_READS):
        case.read_status(0)
    for point in range(take_pairs()):
        case.wait(math.ceil(case.plan) + 10)
        case.close_epoch(math.ceil(case.plan) + 60)
        case.new_epoch()
        at = case.emit(OP_TAKE_RESET, point, 0, 0, note=f"core reset before point {point}")
        case.plan = 0.0
        case.last_wait = 0
        case.words[at + 1][0], case.words[at + 2][0] = take_pair(case, point)
    case.read_status(0, staging=1)
    case.emit(OP_STATUS_TAKE_END, note="status take summary")
    end = math.ceil(case.plan) + 50
    case.wait(end)
    case.finish(end + 20)
    return case


RUNS = {
    "workload": run_workload,
    "start": run_start,
    "refresh_race": run_refresh_race,
    "tones": run_tones,
    "sync": run_sync,
    "late": run_late,
    "registers": run_registers,
    "reset_traffic": run_reset_traffic,
    "reset_sweep": run_reset_sweep,
    "queue_race": run_queue_race,
    "marks": run_marks,
    "reset_phases": run_reset_phases,
    "far_start": run_far_start,
    "status_take": run_status_take,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench's case files from the reference model.")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--phase-points", type=int, default=0,
                        help="offsets per reset in reset_phases instead of the derived count (a bad input)")
    arguments = parser.parse_args()
    global PHASE_POINTS_GIVEN
    PHASE_POINTS_GIVEN = arguments.phase_points
    arguments.out.mkdir(parents=True, exist_ok=True)
    for name in arguments.runs or RUNS:
        case = RUNS[name]()
        folder = arguments.out / case.folder
        folder.mkdir(exist_ok=True)
        case.write_files(folder)
        print(f"{name}: {len(case.words)} program words, {len(case.samples)} samples")


if __name__ == "__main__":
    main()
