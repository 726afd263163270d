"""Reference model of Jetty-BRC at the core clock domain ports.

Bit exact and cycle exact, from a committed configuration and the coefficient memory contents.
"""

from collections import deque
from dataclasses import dataclass, field

TAPS = 6
LANES = 8
PHASES = 64
LATENCY = 15
MAX_DELAY = 63

# a gated clock has its edge at the end of cycle c when run was 1 in one of the cycles c-98 to c-2
GATE_FIRST = 2
GATE_LAST = 98

MASK25 = (1 << 25) - 1
MASK28 = (1 << 28) - 1

COEF_HIGH = 0x800
INC = 0x801
MODULUS = 0x802
INIT = 0x803
DELAY = 0x804
OFFSET_A = 0x810
OFFSET_B = 0x818
GAIN_A = 0x820
GAIN_B = 0x828
COMMIT = 0x840
BANK = 0x841


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


# phase sequencer

def step(acc, inc, mod):
    inc &= MASK25
    mod &= MASK28
    total = (acc & MASK28) + 8 * inc
    if total >= mod:
        total -= mod
    return total & MASK28


def lane(acc, k, inc, mod):
    inc &= MASK25
    mod &= MASK28
    phase = (acc & MASK28) + k * inc
    if phase >= mod:
        phase -= mod
    return phase & MASK28


def phase_index(acc, k, inc, mod):
    return lane(acc, k, inc, mod) >> 22


# input correction

def correct(sample, offset, gain):
    difference = signed(sample, 8) - signed(offset, 8)
    product = difference * (gain & 0x3FF)
    return saturate((product + 256) >> 9, 8)


def unpack_beat(bus, bits=8):
    return [signed(bus >> (bits * k), bits) for k in range(LANES)]


def pack_beat(samples, bits=10):
    mask = (1 << bits) - 1
    bus = 0
    for k, value in enumerate(samples):
        bus |= (value & mask) << (bits * k)
    return bus


# coefficient words and the ring

def pack_coef_word(taps, unused=0):
    word = (unused & 0xF) << 60
    for j, value in enumerate(taps):
        word |= (value & 0x3FF) << (10 * j)
    return word


def unpack_coef_word(word):
    return [signed(word >> (10 * j), 10) for j in range(TAPS)]


def coef_address(position, band, bank, phase):
    return (position << 8) | (band << 7) | (bank << 6) | phase


@dataclass
class Config:
    inc: int = 0
    modulus: int = 0
    init: int = 0
    delay_a: int = 0
    delay_b: int = 0
    offset_a: list = field(default_factory=lambda: [0] * LANES)
    offset_b: list = field(default_factory=lambda: [0] * LANES)
    gain_a: list = field(default_factory=lambda: [512] * LANES)
    gain_b: list = field(default_factory=lambda: [512] * LANES)
    bank: int = 0

    def held_words(self):
        words = [
            (INC, self.inc & MASK25),
            (MODULUS, self.modulus & MASK28),
            (INIT, self.init & MASK28),
            (DELAY, (self.delay_a & 0x3F) | (self.delay_b & 0x3F) << 8),
        ]
        words += [(OFFSET_A + k, self.offset_a[k] & 0xFF) for k in range(LANES)]
        words += [(OFFSET_B + k, self.offset_b[k] & 0xFF) for k in range(LANES)]
        words += [(GAIN_A + k, self.gain_a[k] & 0x3FF) for k in range(LANES)]
        words += [(GAIN_B + k, self.gain_b[k] & 0x3FF) for k in range(LANES)]
        return words


def empty_coefficients():
    """coef[position][band][bank][phase] holds one 64-bit word"""
    return [[[[0] * PHASES for _ in range(2)] for _ in range(2)] for _ in range(LANES)]


def ring_writes(config, coef):
    """Ring writes (address, data) that load coef and config, then commit.

    Words that share an upper half are written after a single COEF_HIGH write.
    """
    groups = {}
    for position in range(LANES):
        for band in range(2):
            for bank in range(2):
                for phase in range(PHASES):
                    word = coef[position][band][bank][phase]
                    address = coef_address(position, band, bank, phase)
                    groups.setdefault(word >> 32, []).append((address, word & 0xFFFFFFFF))

    writes = []
    for high, lows in groups.items():
        writes.append((COEF_HIGH, high))
        writes += lows

    writes += config.held_words()
    if config.bank:
        writes.append((BANK, 1))
    writes.append((COMMIT, 0))
    return writes


# core

@dataclass
class Beat:
    valid: bool = False
    samples: tuple = (0,) * LANES
    acc: int = 0


class BrcModel:
    """One call of cycle() per core cycle, starting idle after a commit."""

    def __init__(self, config, coef):
        if not (0 <= config.delay_a <= MAX_DELAY and 0 <= config.delay_b <= MAX_DELAY):
            raise ValueError("band delay out of range")
        self.config = config
        self.inc = config.inc & MASK25
        self.modulus = config.modulus & MASK28
        self.init = config.init & MASK28

        bank = config.bank & 1
        self.taps_a = [[unpack_coef_word(coef[k][0][bank][q]) for q in range(PHASES)] for k in range(LANES)]
        self.taps_b = [[unpack_coef_word(coef[k][1][bank][q]) for q in range(PHASES)] for k in range(LANES)]

        # index -1 is the current input cycle, deep enough for the longest delay plus one beat of history
        depth = LATENCY + MAX_DELAY + 2
        self.beats_a = deque([Beat() for _ in range(depth)], maxlen=depth)
        self.beats_b = deque([Beat() for _ in range(depth)], maxlen=depth)
        self.run_history = [False, False]
        self.acc = 0
        self.cycle_count = 0

        # run of the last GATE_LAST + 1 cycles, oldest first, and the activity of the last cycle
        self.run_trace = deque([False] * (GATE_LAST + 1), maxlen=GATE_LAST + 1)
        self.clock_edge = False
        self.reads_a = False
        self.reads_b = False

    def running(self, run):
        return run and all(self.run_history)

    def cycle(self, a_valid, a_data, b_valid, b_data, run, resync):
        cfg = self.config
        run = bool(run)
        running = self.running(run)
        self.run_history = [self.run_history[1], run]

        # clock gates and delay memory reads, for the edge at the end of this cycle
        self.run_trace.append(run)
        self.clock_edge = any(list(self.run_trace)[:GATE_LAST - GATE_FIRST + 1])
        self.reads_a = self.clock_edge and cfg.delay_a != 0
        self.reads_b = self.clock_edge and cfg.delay_b != 0

        # sequencer
        if resync:
            self.acc = self.init
        elif running:
            self.acc = step(self.acc, self.inc, self.modulus)

        # acceptance and correction
        accept_a = bool(a_valid) and running
        accept_b = bool(b_valid) and running
        raw_a = unpack_beat(a_data)
        raw_b = unpack_beat(b_data)
        beat_a = tuple(correct(raw_a[k], cfg.offset_a[k], cfg.gain_a[k]) if accept_a else 0 for k in range(LANES))
        beat_b = tuple(correct(raw_b[k], cfg.offset_b[k], cfg.gain_b[k]) if accept_b else 0 for k in range(LANES))
        self.beats_a.append(Beat(accept_a, beat_a))
        self.beats_b.append(Beat(accept_b, beat_b, self.acc))
        self.cycle_count += 1

        return self.output()

    def output(self):
        cfg = self.config
        current_a = self.beats_a[-(LATENCY + 1 + cfg.delay_a)]
        previous_a = self.beats_a[-(LATENCY + 2 + cfg.delay_a)]
        current_b = self.beats_b[-(LATENCY + 1 + cfg.delay_b)]
        previous_b = self.beats_b[-(LATENCY + 2 + cfg.delay_b)]
        if not (current_a.valid and current_b.valid):
            return 0, 0

        stream_a = previous_a.samples + current_a.samples
        stream_b = previous_b.samples + current_b.samples
        outputs = []
        for k in range(LANES):
            q = phase_index(current_b.acc, k, self.inc, self.modulus)
            taps_a = self.taps_a[k][q]
            taps_b = self.taps_b[k][q]
            total = 0
            for j in range(TAPS):
                total += taps_a[j] * stream_a[LANES + k - j] + taps_b[j] * stream_b[LANES + k - j]
            outputs.append(saturate((total + 32) >> 6, 10))
        return 1, pack_beat(outputs)

    def activity(self):
        """Bits of the last cycle: gated clock edge (0), band A delay read (1), band B delay read (2)"""
        return int(self.clock_edge) | int(self.reads_a) << 1 | int(self.reads_b) << 2

    def run_cycles(self, stimulus):
        """stimulus: iterable of (a_valid, a_data, b_valid, b_data, run, resync)"""
        return [self.cycle(*inputs) for inputs in stimulus]
