"""Bit-exact reference model of Morwell-DET at its sample, report and register ports.

The model has no notion of cycles. A sample set that completes in the input assembly is processed as one
period at once, and register accesses act between periods, which is where the hardware applies them.
"""

import re
from collections import Counter
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

PACKAGE = Path(__file__).resolve().parents[1] / "rtl" / "morwell_pkg.sv"
LANES_LINE = re.compile(r"^\s*localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", re.MULTILINE)


def package_lanes(path=PACKAGE):
    """LANES as the RTL package sets it. Anything but exactly one such line with a value of 3 to 8 is an error."""
    found = LANES_LINE.findall(Path(path).read_text())
    if len(found) != 1:
        raise RuntimeError(f"{path}: expected one 'localparam int LANES = N;' line, found {len(found)}")
    lanes = int(found[0])
    if not 3 <= lanes <= 8:
        raise RuntimeError(f"{path}: LANES = {lanes} is outside 3 to 8")
    return lanes


LANES = package_lanes()
SCALES = 8
TAPS = 512
PARTITIONS = 4
HYDROPHONES = 8
CONTEXTS = 64
QUEUE_DEPTH = 256
HOLDOFF_SETS = 512

MASK32 = (1 << 32) - 1
MASK34 = (1 << 34) - 1
ID_VALUE = 0x4D440400

ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_STATUS = 0x008
ADDR_THRESH_MULT = 0x00C
ADDR_NOISE_INIT = 0x010
ADDR_NOISE_FLOOR = 0x014
ADDR_NOISE_SHIFT = 0x018
ADDR_CORR_SHIFT = 0x01C
ADDR_CTX_TIME_WIN = 0x020
ADDR_CTX_SCALE_WIN = 0x024
ADDR_SET_COUNT = 0x028
ADDR_DROP_COUNT = 0x02C
ADDR_CTX_VALID_LO = 0x030
ADDR_CTX_VALID_HI = 0x034
ADDR_NOISE_EST = 0x040
ADDR_RECIP = 0x080
ADDR_CTX = 0x1000
ADDR_REPLICA = 0x8000
ADDR_REPLICA_ALL = 0xC000

# rw registers: reset value and implemented bits
CONFIG_REGISTERS = {
    ADDR_CTRL: ("load", 0, 0x1),
    ADDR_THRESH_MULT: ("thresh_mult", 0x0A0, 0xFFF),
    ADDR_NOISE_INIT: ("noise_init", 0x00010000, MASK32),
    ADDR_NOISE_FLOOR: ("noise_floor", 0x00000100, MASK32),
    ADDR_NOISE_SHIFT: ("noise_shift", 4, 0xF),
    ADDR_CORR_SHIFT: ("corr_shift", 12, 0xF),
    ADDR_CTX_TIME_WIN: ("time_win", 8, 0xFFFF),
    ADDR_CTX_SCALE_WIN: ("scale_win", 0x100, 0xFFF),
}


def scale_groups(lanes=LANES):
    return -(-SCALES // lanes)


def max_cancel(lanes=LANES):
    pass_cycles = scale_groups(lanes) * 2 * TAPS
    passes = 8000 // (pass_cycles + 64)
    return min(4, passes - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, limit_low, limit_high):
    return max(limit_low, min(limit_high, value))


def round_shift(value, shift):
    """Round-half-up arithmetic shift, then saturate to 16 bits symmetric (works on ints and int64 arrays)."""
    if shift > 0:
        value = (value + (1 << (shift - 1))) >> shift
    return np.clip(value, -32767, 32767)


def unpack_replica(word):
    """64-bit replica word to 8 (I, Q) pairs, scale s in byte s."""
    pairs = []
    for s in range(SCALES):
        byte = (word >> (8 * s)) & 0xFF
        pairs.append((signed(byte, 4), signed(byte >> 4, 4)))
    return pairs


def pack_replica(pairs):
    word = 0
    for s, (i, q) in enumerate(pairs):
        word |= (((q & 0xF) << 4) | (i & 0xF)) << (8 * s)
    return word


def pack_sample(sequence, hydrophone, i12, q12):
    return ((sequence & 0x1F) << 27) | ((hydrophone & 7) << 24) | ((q12 & 0xFFF) << 12) | (i12 & 0xFFF)


def pack_report(context, new, reused, pass_index, scale, time, metric):
    return ((context & 0x3F) << 58
            | (int(new) << 57)
            | (int(reused) << 56)
            | ((pass_index & 7) << 53)
            | ((scale & 0xFFF) << 41)
            | ((time & 0xFFFF) << 25)
            | ((metric >> 9) & 0x1FFFFFF))


def unpack_report(word):
    return {
        "context": (word >> 58) & 0x3F,
        "new": (word >> 57) & 1,
        "reused": (word >> 56) & 1,
        "pass": (word >> 53) & 7,
        "scale": signed(word >> 41, 12),
        "time": (word >> 25) & 0xFFFF,
        "metric": (word & 0x1FFFFFF) << 9,
    }


def interpolate(metrics, best):
    """Parabolic fraction of the selected scale, and which branch gave it."""
    if best == 0 or best == SCALES - 1:
        return 0, "interpolation at an edge scale"
    low = metrics[best - 1]
    high = metrics[best + 1]
    num = high - low
    den = 2 * (2 * metrics[best] - low - high)
    if den <= 0:
        return 0, "interpolation denominator not positive"
    q = (256 * abs(num)) // den
    kind = "interpolation clamped" if q > 127 else "interpolation fraction"
    q = min(127, q)
    return (-q if num < 0 else q), kind


class BusError(Exception):
    """The AHB slave answers ERROR."""


@dataclass
class Context:
    first_time: int
    last_time: int
    first_scale: int
    last_scale: int
    hits: int
    last_pass: int
    peak_metric: int
    last_metric: int

    def words(self):
        macro = [
            (self.last_time << 32) | self.first_time,
            ((self.last_pass & 7) << 48) | ((self.hits & 0xFFFF) << 32)
            | ((self.last_scale & 0xFFF) << 16) | (self.first_scale & 0xFFF),
            self.peak_metric & MASK34,
            self.last_metric & MASK34,
        ]
        return [(macro[w >> 1] >> (32 * (w & 1))) & MASK32 for w in range(8)]


@dataclass
class PassRecord:
    index: int
    metrics: list
    scale: int = None
    frac: int = 0
    report: int = None
    gains: list = None
    correlations: tuple = None


@dataclass
class PeriodRecord:
    time: int
    load: bool
    enabled: bool
    noise_before: list
    noise_after: list
    passes: list = field(default_factory=list)


class MorwellModel:
    """Register writes and reads, sample words in, report words out."""

    def __init__(self, lanes=LANES, record_correlations=False):
        # below 8 lanes the partitions keep every group's correlations until the decision, so the lane count
        # changes only how many cancellations a period may run
        self.lanes = lanes
        self.max_cancel = max_cancel(lanes)
        self.record_correlations = record_correlations
        self.reset()

    # core reset

    def reset(self):
        self.config = {name: value for name, value, _ in CONFIG_REGISTERS.values()}
        self.history_i = np.zeros((HYDROPHONES, TAPS), dtype=np.int64)
        self.history_q = np.zeros((HYDROPHONES, TAPS), dtype=np.int64)
        self.head = 0
        self.replica = [[[None, None] for _ in range(TAPS)] for _ in range(PARTITIONS)]
        self.recip = [[0] * SCALES for _ in range(PARTITIONS)]
        self._replica_cache = [None] * PARTITIONS
        self.noise = [self.config["noise_init"]] * SCALES
        self.load_active = False
        self.active_shift = self.config["corr_shift"]
        self.set_count = 0
        self.sets_written = 0
        self.drop_count = 0
        self.contexts = [None] * CONTEXTS
        self.valid = [False] * CONTEXTS
        self.assembly = [None] * HYDROPHONES
        self.assembly_mask = 0
        self.assembly_sequence = 0
        self.reports = []
        self.report_hold = False
        self.queued = 0
        self.periods = []
        self.coverage = Counter()

    # register file

    def write(self, address, data):
        data &= MASK32
        if address in CONFIG_REGISTERS:
            name, _, mask = CONFIG_REGISTERS[address]
            self.config[name] = data & mask
            if address == ADDR_CTRL:
                self._apply_load()
            return
        if ADDR_RECIP <= address < ADDR_RECIP + 4 * SCALES and address % 4 == 0:
            for part in range(PARTITIONS):
                self.recip[part][(address - ADDR_RECIP) // 4] = data & 0xFFFF
            return
        if ADDR_REPLICA <= address < ADDR_REPLICA_ALL + 0x1000 and address % 4 == 0:
            offset = address & 0xFFF
            if address >= ADDR_REPLICA_ALL:
                parts = range(PARTITIONS)
            else:
                parts = [(address - ADDR_REPLICA) >> 12]
            for part in parts:
                self._write_replica_half(part, offset >> 3, (offset >> 2) & 1, data)
            return
        raise BusError(f"write to 0x{address:04x}")

    def read(self, address):
        """Register value, or None where the hardware returns undefined data (never-written macro words)."""
        if address in CONFIG_REGISTERS:
            return self.config[CONFIG_REGISTERS[address][0]]
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_STATUS:
            return (int(self.load_active)
                    | int(self.sets_written < HOLDOFF_SETS) << 1
                    | int(self.queued == 0) << 3)
        if address == ADDR_SET_COUNT:
            return self.set_count
        if address == ADDR_DROP_COUNT:
            return self.drop_count
        if address in (ADDR_CTX_VALID_LO, ADDR_CTX_VALID_HI):
            base = 0 if address == ADDR_CTX_VALID_LO else 32
            return sum(int(self.valid[base + c]) << c for c in range(32))
        if ADDR_NOISE_EST <= address < ADDR_NOISE_EST + 4 * SCALES and address % 4 == 0:
            return (self.noise[(address - ADDR_NOISE_EST) // 4] >> 2) & MASK32
        if ADDR_RECIP <= address < ADDR_RECIP + 4 * SCALES and address % 4 == 0:
            return self.recip[0][(address - ADDR_RECIP) // 4]
        if ADDR_CTX <= address < ADDR_CTX + 32 * CONTEXTS and address % 4 == 0:
            offset = address - ADDR_CTX
            context = self.contexts[offset // 32]
            return None if context is None else context.words()[(offset % 32) // 4]
        if ADDR_REPLICA <= address < ADDR_REPLICA_ALL and address % 4 == 0:
            part = (address - ADDR_REPLICA) >> 12
            return self.replica[part][(address >> 3) & 0x1FF][(address >> 2) & 1]
        raise BusError(f"read of 0x{address:04x}")

    def _write_replica_half(self, part, tap, half, data):
        self.replica[part][tap][half] = data
        self._replica_cache[part] = None

    def replica_word(self, part, tap):
        # a half that was never written is undefined in the macro; the model takes it as zero
        low, high = self.replica[part][tap]
        return ((high or 0) << 32) | (low or 0)

    def _apply_load(self):
        request = bool(self.config["load"])
        if request and not self.load_active:
            self.load_active = True
        elif not request and self.load_active:
            self.load_active = False
            self.noise = [self.config["noise_init"]] * SCALES
            self.active_shift = self.config["corr_shift"]

    def replica_arrays(self, part):
        """(rI, rQ), each SCALES x TAPS, of one partition."""
        if self._replica_cache[part] is None:
            values = np.zeros((2, SCALES, TAPS), dtype=np.int64)
            for tap in range(TAPS):
                for s, (i, q) in enumerate(unpack_replica(self.replica_word(part, tap))):
                    values[0, s, tap] = i
                    values[1, s, tap] = q
            self._replica_cache[part] = values
        return self._replica_cache[part]

    # sample input

    def push_word(self, word):
        sequence = (word >> 27) & 0x1F
        hydrophone = (word >> 24) & 7
        sample = (signed(word, 12), signed(word >> 12, 12))
        if self.assembly_mask and sequence != self.assembly_sequence:
            self.assembly = [None] * HYDROPHONES
            self.assembly_mask = 0
        self.assembly_sequence = sequence
        self.assembly[hydrophone] = sample
        self.assembly_mask |= 1 << hydrophone
        if self.assembly_mask == 0xFF:
            complete = self.assembly
            self.assembly = [None] * HYDROPHONES
            self.assembly_mask = 0
            self._period(complete)

    def push_words(self, words):
        for word in words:
            self.push_word(word)

    # period

    def _period(self, samples):
        time = self.set_count
        for h, (i, q) in enumerate(samples):
            self.history_i[h, self.head] = i * 16
            self.history_q[h, self.head] = q * 16
        self.head = (self.head + 1) % TAPS
        self.set_count = (self.set_count + 1) & MASK32
        self.sets_written = min(self.sets_written + 1, HOLDOFF_SETS)

        enabled = self.sets_written >= HOLDOFF_SETS and not self.load_active
        record = PeriodRecord(time, self.load_active, enabled, list(self.noise), list(self.noise))
        self.periods.append(record)
        if self.load_active:
            return

        noise = list(self.noise)
        correlations = self._correlate()
        metrics = self._metrics(correlations)
        if enabled:
            self._update_noise(metrics)
            record.noise_after = list(self.noise)

        for index in range(self.max_cancel + 1):
            entry = PassRecord(index, metrics)
            if self.record_correlations:
                entry.correlations = correlations
            record.passes.append(entry)
            if not enabled:
                break
            passing = [s for s in range(SCALES)
                       if 16 * metrics[s] > self.config["thresh_mult"] * noise[s]]
            if not passing:
                break
            best = max(passing, key=lambda s: (metrics[s], -s))
            if sum(metrics[s] == metrics[best] for s in passing) > 1:
                self.coverage["select tie"] += 1
            entry.scale = best
            entry.frac, kind = interpolate(metrics, best)
            self.coverage[kind] += 1
            entry.report = self._track(index, 256 * best + entry.frac, metrics[best], time)
            if index == self.max_cancel:
                break
            entry.gains = self._cancel(best, correlations)
            correlations = self._correlate()
            metrics = self._metrics(correlations)

    def _window(self):
        order = (self.head + np.arange(TAPS)) % TAPS
        return self.history_i[:, order], self.history_q[:, order]

    def _correlate(self):
        """Full 30-bit correlations c[h][s] as (cI, cQ), each HYDROPHONES x SCALES."""
        x_i, x_q = self._window()
        c_i = np.zeros((HYDROPHONES, SCALES), dtype=np.int64)
        c_q = np.zeros((HYDROPHONES, SCALES), dtype=np.int64)
        for part in range(PARTITIONS):
            r_i, r_q = self.replica_arrays(part)
            rows = slice(2 * part, 2 * part + 2)
            c_i[rows] = x_i[rows] @ r_i.T + x_q[rows] @ r_q.T
            c_q[rows] = x_q[rows] @ r_i.T - x_i[rows] @ r_q.T
        return c_i, c_q

    def _metrics(self, correlations):
        c_i, c_q = correlations
        v_i = round_shift(c_i, self.active_shift)
        v_q = round_shift(c_q, self.active_shift)
        self.coverage["correlation saturated"] += int((np.abs(v_i) == 32767).sum() + (np.abs(v_q) == 32767).sum())
        magnitude = v_i * v_i + v_q * v_q
        return [int(value) for value in magnitude.sum(axis=0)]

    def _update_noise(self, metrics):
        updated = []
        for estimate, metric in zip(self.noise, metrics):
            clipped = min(metric, 2 * estimate)
            if clipped < estimate:
                value = clipped
                self.coverage["noise fall"] += 1
            else:
                value = estimate + ((clipped - estimate) >> self.config["noise_shift"])
                self.coverage["noise clipped rise" if metric > 2 * estimate else "noise rise"] += 1
            if value < self.config["noise_floor"]:
                self.coverage["noise floor"] += 1
            updated.append(max(value, self.config["noise_floor"]) & MASK34)
        self.noise = updated

    def _cancel(self, scale, correlations):
        c_i, c_q = correlations
        x_i, x_q = self._window()
        order = (self.head + np.arange(TAPS)) % TAPS
        gains = []
        for h in range(HYDROPHONES):
            part = h // 2
            r_i, r_q = self.replica_arrays(part)
            r_i = r_i[scale]
            r_q = r_q[scale]
            recip = self.recip[part][scale]
            limit = (1 << 19) - 1
            raw_i = (int(c_i[h, scale]) * recip + (1 << 19)) >> 20
            raw_q = (int(c_q[h, scale]) * recip + (1 << 19)) >> 20
            g_i = saturate(raw_i, -limit, limit)
            g_q = saturate(raw_q, -limit, limit)
            self.coverage["gain saturated"] += int(g_i != raw_i) + int(g_q != raw_q)
            gains.append((g_i, g_q))
            q_i = g_i * r_i - g_q * r_q
            q_q = g_i * r_q + g_q * r_i
            residual_i = x_i[h] - ((q_i + 8) >> 4)
            residual_q = x_q[h] - ((q_q + 8) >> 4)
            self.coverage["residual saturated"] += int(((residual_i < -32768) | (residual_i > 32767)).sum()
                                                       + ((residual_q < -32768) | (residual_q > 32767)).sum())
            self.history_i[h, order] = np.clip(residual_i, -32768, 32767)
            self.history_q[h, order] = np.clip(residual_q, -32768, 32767)
        return gains

    # contexts and reports

    def _track(self, pass_index, scale, metric, time):
        new = False
        reused = False
        chosen = None
        for index in range(CONTEXTS):
            context = self.contexts[index]
            if not self.valid[index]:
                continue
            age = (time - context.last_time) & MASK32
            distance = abs(scale - signed(context.last_scale, 12))
            if age <= self.config["time_win"] and distance <= self.config["scale_win"]:
                chosen = index
                break

        if chosen is not None:
            context = self.contexts[chosen]
            context.last_time = time
            context.last_scale = scale & 0xFFF
            context.hits = min(context.hits + 1, 0xFFFF)
            self.coverage["context match"] += 1
            context.last_pass = pass_index
            context.peak_metric = max(context.peak_metric, metric)
            context.last_metric = metric
        else:
            new = True
            free = [index for index in range(CONTEXTS) if not self.valid[index]]
            if free:
                chosen = free[0]
                self.coverage["context allocate"] += 1
            else:
                reused = True
                ages = [(time - self.contexts[index].last_time) & MASK32 for index in range(CONTEXTS)]
                chosen = ages.index(max(ages))
                self.coverage["context reuse"] += 1
                if ages.count(max(ages)) > 1:
                    self.coverage["context reuse tie"] += 1
            self.contexts[chosen] = Context(time, time, scale & 0xFFF, scale & 0xFFF, 1, pass_index,
                                            metric, metric)
            self.valid[chosen] = True

        report = pack_report(chosen, new, reused, pass_index, scale, time, metric)
        if not self.report_hold:
            self.reports.append(report)
        elif self.queued < QUEUE_DEPTH:
            self.reports.append(report)
            self.queued += 1
        else:
            self.drop_count = min(self.drop_count + 1, 0xFFFF)
            self.coverage["report dropped"] += 1
        return report

    # report port held low, and memory BIST

    def hold_reports(self):
        """rpt_ready stays low from now on; the queue must be empty at this point."""
        self.report_hold = True
        self.queued = 0

    def release_reports(self):
        self.report_hold = False
        self.queued = 0

    def memory_bist(self):
        """BIST lets the offered report complete, loses the rest of the queue and resets the core."""
        if self.report_hold and self.queued:
            del self.reports[len(self.reports) - self.queued + 1:]
        kept = (self.reports, self.periods, self.coverage)
        self.reset()
        self.reports, self.periods, self.coverage = kept
        # the march test leaves zeros in every macro
        self.replica = [[[0, 0] for _ in range(TAPS)] for _ in range(PARTITIONS)]
        self.contexts = [Context(0, 0, 0, 0, 0, 0, 0, 0) for _ in range(CONTEXTS)]
