"""Hand-worked checks of the reference model (python3 -m unittest in model/)."""

import random
import unittest
from pathlib import Path

from brc_model import (
    BrcModel, Config, LANES, TAPS, correct, empty_coefficients, lane, pack_beat, pack_coef_word,
    phase_index, ring_writes, signed, step,
)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def beat(samples):
    return pack_beat(samples, bits=8)


def impulse(position, value=64):
    samples = [0] * LANES
    samples[position] = value
    return beat(samples)


def samples_of(data):
    values = []
    for k in range(LANES):
        field = (data >> (10 * k)) & 0x3FF
        values.append(field - 1024 if field >> 9 else field)
    return values


def random_coefficients():
    generator = random.Random(7)
    coef = empty_coefficients()
    for k in range(LANES):
        for band in range(2):
            for bank in range(2):
                for q in range(64):
                    taps = [generator.choice((-1, 1)) * generator.randint(1, 511) for _ in range(TAPS)]
                    coef[k][band][bank][q] = pack_coef_word(taps, unused=0xF)
    return coef


def expected_taps(coef, k, band, bank, q):
    word = coef[k][band][bank][q]
    return [((word >> (10 * j)) & 0x3FF) - (1024 if (word >> (10 * j + 9)) & 1 else 0) for j in range(TAPS)]


class Sequencer(unittest.TestCase):

    def test_wrap_above_2_to_28(self):
        # the sum needs bit 28, and a 29-bit sign test would keep 8
        self.assertEqual(step(0xFFFFFF8, 2, 8), 0)

    def test_init_at_or_above_modulus(self):
        acc = 5000
        seen = []
        for _ in range(6):
            acc = step(acc, 10, 1000)
            seen.append(acc)
        self.assertEqual(seen, [4080, 3160, 2240, 1320, 400, 480])
        self.assertEqual(lane(5000, 3, 10, 1000), 4030)
        self.assertEqual(lane(1000, 0, 10, 1000), 0)

    def test_eight_inc_at_or_above_modulus(self):
        acc = 0
        seen = []
        for _ in range(3):
            acc = step(acc, 20, 100)
            seen.append(acc)
        self.assertEqual(seen, [60, 120, 180])
        self.assertEqual(lane(60, 3, 20, 100), 20)
        self.assertEqual(lane(180, 7, 20, 100), 220)

    def test_largest_values(self):
        inc = (1 << 25) - 1
        self.assertEqual(step(0xFFFFFFF, inc, 0x3000000), (0xFFFFFFF + 8 * inc - 0x3000000) & 0xFFFFFFF)
        self.assertEqual(step(0x3000000, inc, 0x3000000), 0xFFFFFF8)
        self.assertEqual(lane(0xFFFFFFF, 7, inc, 0xFFFFFFF), 7 * inc)

    def test_modulus_zero(self):
        self.assertEqual(step(0xFFFFFF0, 4, 0), 0x10)
        self.assertEqual(lane(0xFFFFFFF, 1, 1, 0), 0)
        self.assertEqual(lane(0x123, 5, 0x100, 0), 0x623)

    def test_phase_index_bits(self):
        self.assertEqual(phase_index(0xFC00000, 0, 0, 0), 63)
        self.assertEqual(phase_index(0x3FFFFF, 1, 1, 0), 1)
        self.assertEqual(phase_index(0x3FFFFF, 0, 1, 0), 0)


class Correction(unittest.TestCase):

    def test_identity(self):
        for x in (-128, -1, 0, 1, 127):
            self.assertEqual(correct(x & 0xFF, 0, 512), x)

    def test_offset_does_not_wrap(self):
        self.assertEqual(correct(-127 & 0xFF, 3, 512), -128)
        self.assertEqual(correct(127, -3 & 0xFF, 512), 127)
        self.assertEqual(correct(127, -128 & 0xFF, 512), 127)
        self.assertEqual(correct(-128 & 0xFF, 127, 512), -128)
        self.assertEqual(correct(127, 3, 512), 124)
        self.assertEqual(correct(-127 & 0xFF, -3 & 0xFF, 512), -124)
        self.assertEqual(correct(-128 & 0xFF, 127, 1), 0)

    def test_gain_saturates(self):
        self.assertEqual(correct(100, 0, 1023), 127)
        self.assertEqual(correct(-100 & 0xFF, 0, 1023), -128)
        self.assertEqual(correct(64, 0, 1023), 128 - 1)
        self.assertEqual(correct(50, 10, 0), 0)

    def test_round_half_up(self):
        self.assertEqual(correct(1, 0, 256), 1)
        self.assertEqual(correct(-1 & 0xFF, 0, 256), 0)
        self.assertEqual(correct(3, 0, 768), 5)
        self.assertEqual(correct(-3 & 0xFF, 0, 768), -4)
        self.assertEqual(correct(-5 & 0xFF, 0, 256), -2)


class DataPath(unittest.TestCase):

    def run_model(self, config, coef, events, cycles):
        """events: cycle -> (a_data, b_data); run rises at cycle 0 and both bands are valid"""
        model = BrcModel(config, coef)
        out = []
        for c in range(cycles):
            a_data, b_data = events.get(c, (0, 0))
            out.append(model.cycle(1, a_data, 1, b_data, 1, 0))
        return out

    def test_first_two_beats_dropped(self):
        out = self.run_model(Config(), empty_coefficients(), {}, 40)
        valid = [c for c, (v, _) in enumerate(out) if v]
        self.assertEqual(valid[0], 17)
        self.assertEqual(valid, list(range(17, 40)))

    def test_impulse_gives_coefficients(self):
        coef = random_coefficients()
        out = self.run_model(Config(), coef, {5: (impulse(3), 0)}, 30)
        self.assertEqual(out[19], (1, 0))
        first = samples_of(out[20][1])
        second = samples_of(out[21][1])
        self.assertEqual(first[:3], [0, 0, 0])
        for k in range(3, LANES):
            self.assertEqual(first[k], expected_taps(coef, k, 0, 0, 0)[k - 3])
        self.assertEqual(second, [expected_taps(coef, 0, 0, 0, 0)[5]] + [0] * 7)
        self.assertEqual(out[22], (1, 0))

    def test_impulse_across_beats(self):
        coef = random_coefficients()
        out = self.run_model(Config(), coef, {5: (0, impulse(7))}, 30)
        first = samples_of(out[20][1])
        second = samples_of(out[21][1])
        self.assertEqual(first[7], expected_taps(coef, 7, 1, 0, 0)[0])
        for k in range(TAPS - 1):
            self.assertEqual(second[k], expected_taps(coef, k, 1, 0, 0)[k + 1])
        self.assertEqual(second[5:], [0, 0, 0])

    def test_bank_one(self):
        coef = random_coefficients()
        out = self.run_model(Config(bank=1), coef, {5: (impulse(0), 0)}, 30)
        self.assertEqual(samples_of(out[20][1])[0], expected_taps(coef, 0, 0, 1, 0)[0])

    def test_phase_follows_band_b(self):
        coef = random_coefficients()
        config = Config(inc=1 << 22, modulus=0)
        out = self.run_model(config, coef, {5: (impulse(0), 0)}, 30)
        # acc steps in cycles 2 to 5, so the impulse beat has phase index 32 at lane 0
        first = samples_of(out[20][1])
        for k in range(TAPS):
            self.assertEqual(first[k], expected_taps(coef, k, 0, 0, 32 + k)[k])

    def test_output_saturates(self):
        coef = empty_coefficients()
        for k in range(LANES):
            coef[k][0][0][0] = pack_coef_word([511] * TAPS)
            coef[k][1][0][0] = pack_coef_word([-512] * TAPS)
        full_positive = beat([127] * LANES)
        full_negative = beat([-128] * LANES)
        out = self.run_model(Config(), coef, {4: (full_positive, 0), 5: (full_positive, 0), 8: (0, full_positive),
                                              9: (0, full_positive)}, 30)
        self.assertEqual(samples_of(out[20][1]), [511] * LANES)
        self.assertEqual(samples_of(out[24][1]), [-512] * LANES)
        out = self.run_model(Config(), coef, {5: (full_negative, full_negative)}, 30)
        # 6 x 511 x -128 + 6 x -512 x -128 = 768, so (768 + 32) >> 6 = 12 in the full lanes
        self.assertEqual(samples_of(out[20][1])[5:], [12, 12, 12])

    def test_latency_with_delays(self):
        coef = random_coefficients()
        for delay_a, delay_b in ((1, 1), (63, 63), (1, 63), (63, 1), (3, 5), (0, 7)):
            config = Config(delay_a=delay_a, delay_b=delay_b)
            model = BrcModel(config, coef)
            out = []
            for c in range(200):
                a_data = impulse(0) if c == 80 else 0
                b_data = impulse(1) if c == 90 else 0
                out.append(model.cycle(1, a_data, 1, b_data, 1, 0))
            valid = [c for c, (v, _) in enumerate(out) if v]
            self.assertEqual(valid, list(range(17 + max(delay_a, delay_b), 200)))
            a_cycle = 80 + 15 + delay_a
            b_cycle = 90 + 15 + delay_b
            for c, (v, data) in enumerate(out):
                samples = samples_of(data)
                if c == a_cycle:
                    self.assertEqual(samples, [expected_taps(coef, k, 0, 0, 0)[k] for k in range(TAPS)] + [0, 0])
                elif c == b_cycle:
                    self.assertEqual(samples, [0] + [expected_taps(coef, k, 1, 0, 0)[k - 1] for k in range(1, 7)] + [0])
                else:
                    self.assertEqual(samples, [0] * LANES, (delay_a, delay_b, c))

    def test_invalid_beats_read_as_zero(self):
        coef = random_coefficients()
        model = BrcModel(Config(), coef)
        out = []
        for c in range(40):
            a_valid = c != 10
            out.append(model.cycle(a_valid, impulse(6, 100) if c in (9, 10) else 0, 1, 0, 1, 0))
        self.assertEqual(out[25], (0, 0))
        self.assertEqual(out[26], (1, 0))
        self.assertEqual(samples_of(out[24][1])[7], (expected_taps(coef, 7, 0, 0, 0)[1] * 100 + 32) >> 6)

    def test_resync_and_hold(self):
        config = Config(inc=3 << 20, modulus=0x5000000, init=0x4F00000)
        model = BrcModel(config, empty_coefficients())
        accs = []
        runs = [0, 1, 1, 1, 1, 0, 0, 1, 1, 1, 1]
        resyncs = [0, 0, 0, 1, 0, 0, 1, 1, 0, 0, 0]
        for run, resync in zip(runs, resyncs):
            model.cycle(0, 0, 0, 0, run, resync)
            accs.append(model.acc)
        init = 0x4F00000
        first = step(init, 3 << 20, 0x5000000)
        self.assertEqual(first, 0x4F00000 + 0x1800000 - 0x5000000)
        self.assertEqual(accs, [0, 0, 0, init, first, first, init, init, init, first,
                                step(first, 3 << 20, 0x5000000)])


class Gating(unittest.TestCase):

    def activity(self, config, runs):
        model = BrcModel(config, empty_coefficients())
        bits = []
        for run in runs:
            model.cycle(1, 0, 1, 0, run, 0)
            bits.append((model.clock_edge, model.reads_a, model.reads_b))
        return bits

    def test_edges_follow_run(self):
        # run in cycles 10 to 49: edges end cycles 12 to 147, the last one 97 cycles after run falls
        runs = [int(10 <= c <= 49) for c in range(200)]
        edges = [c for c, (edge, _, _) in enumerate(self.activity(Config(delay_a=4, delay_b=9), runs)) if edge]
        self.assertEqual(edges, list(range(12, 148)))

    def test_single_cycle_of_run(self):
        runs = [int(c == 30) for c in range(150)]
        edges = [c for c, (edge, _, _) in enumerate(self.activity(Config(), runs)) if edge]
        self.assertEqual(edges, list(range(32, 129)))

    def test_run_again_before_the_gates_close(self):
        runs = [int(c < 20 or 110 <= c < 115) for c in range(300)]
        edges = [c for c, (edge, _, _) in enumerate(self.activity(Config(), runs)) if edge]
        self.assertEqual(edges, list(range(2, 213)))

    def test_bypassed_line_never_reads(self):
        runs = [int(5 <= c <= 60) for c in range(200)]
        for delay_a, delay_b in ((0, 5), (7, 0), (0, 0), (1, 63)):
            for edge, reads_a, reads_b in self.activity(Config(delay_a=delay_a, delay_b=delay_b), runs):
                self.assertEqual(reads_a, edge and delay_a != 0)
                self.assertEqual(reads_b, edge and delay_b != 0)


class Ring(unittest.TestCase):

    def test_ring_list(self):
        coef = random_coefficients()
        writes = ring_writes(Config(bank=1), coef)
        self.assertEqual(writes[-1], (0x840, 0))
        self.assertEqual(writes[-2], (0x841, 1))
        high = 0
        words = {}
        for address, data in writes:
            if address == 0x800:
                high = data
            elif address < 0x800:
                words[address] = high << 32 | data
        self.assertEqual(len(words), 2048)
        self.assertEqual(words[(5 << 8) | (1 << 7) | (1 << 6) | 33], coef[5][1][1][33])


def read_hex(path):
    with open(path) as lines:
        return [int(line, 16) for line in lines if line.strip() and not line.startswith("//")]


def apply_ring(writes):
    config = Config()
    coef = empty_coefficients()
    high = 0
    for line in writes:
        address, data = line >> 32, line & 0xFFFFFFFF
        if address < 0x800:
            coef[address >> 8][(address >> 7) & 1][(address >> 6) & 1][address & 63] = high << 32 | data
        elif address == 0x800:
            high = data
        elif address == 0x801:
            config.inc = data
        elif address == 0x802:
            config.modulus = data
        elif address == 0x803:
            config.init = data
        elif address == 0x804:
            config.delay_a, config.delay_b = data & 0x3F, (data >> 8) & 0x3F
        elif 0x810 <= address < 0x820:
            (config.offset_a if address < 0x818 else config.offset_b)[address & 7] = signed(data, 8)
        elif 0x820 <= address < 0x830:
            (config.gain_a if address < 0x828 else config.gain_b)[address & 7] = data
        elif address == 0x841:
            config.bank = data & 1
    return config, coef


class Golden(unittest.TestCase):

    def replay(self, name):
        folder = CASES / name
        writes = read_hex(folder / "ring.hex")
        self.assertEqual(writes[-1] >> 32, 0x840)
        config, coef = apply_ring(writes)
        stimulus = read_hex(folder / "stim.hex")
        expected = read_hex(folder / "expect.hex")
        self.assertEqual(read_hex(folder / "len.hex"), [len(stimulus)])
        self.assertEqual(len(expected), len(stimulus))
        model = BrcModel(config, coef)
        mask = (1 << 64) - 1
        for c, word in enumerate(stimulus):
            valid, data = model.cycle((word >> 128) & 1, word & mask, (word >> 129) & 1, (word >> 64) & mask,
                                      (word >> 130) & 1, word >> 131)
            self.assertEqual(model.activity() << 81 | valid << 80 | data, expected[c], f"{name} cycle {c}")
        return config

    def test_golden(self):
        config = self.replay("golden")
        self.assertEqual((config.delay_a, config.delay_b, config.bank), (3, 5, 1))

    def test_golden_sequencer(self):
        config = self.replay("golden_sequencer")
        self.assertGreaterEqual(config.init, config.modulus)
        self.assertGreaterEqual(8 * config.inc, config.modulus)


if __name__ == "__main__":
    unittest.main()
