diff -ruN a/model/brc_model.py b/model/brc_model.py
--- a/model/brc_model.py
+++ b/model/brc_model.py
@@ -1,6 +1,7 @@
 """Reference model of Jetty-BRC at the core clock domain ports.
 
-Bit exact and cycle exact, from a committed configuration and the coefficient memory contents.
+Bit exact and cycle exact, from a committed configuration and the coefficient memory contents. This copy
+models stepping B, whose bank swap waits for the next phase wrap.
 """
 
 from collections import deque
@@ -11,6 +12,11 @@
 PHASES = 64
 LATENCY = 15
 MAX_DELAY = 63
+DRAIN = 96
+
+# The lane stage takes the band B beat of input cycle c in cycle c + 5 + DELAY_B, so an output beat takes
+# part in a swap when the core saw the request 11 cycles before it leaves.
+LANE_STAGE = 5
 
 # a gated clock has its edge at the end of cycle c when run was 1 in one of the cycles c-98 to c-2
 GATE_FIRST = 2
@@ -67,6 +73,11 @@
     return lane(acc, k, inc, mod) >> 22
 
 
+def wraps(acc, k, inc, mod):
+    """The wrap bit of lane k, or with k = 8 the sequencer's wrap select."""
+    return (acc & MASK28) + k * (inc & MASK25) >= (mod & MASK28)
+
+
 # input correction
 
 def correct(sample, offset, gain):
@@ -169,22 +180,25 @@
     valid: bool = False
     samples: tuple = (0,) * LANES
     acc: int = 0
+    running: bool = False
+    boundary: bool = False
+    banks: tuple = (0,) * LANES
 
 
 class BrcModel:
-    """One call of cycle() per core cycle, starting idle after a commit."""
+    """One call of cycle() per core cycle, starting idle after a commit.
 
-    def __init__(self, config, coef):
-        if not (0 <= config.delay_a <= MAX_DELAY and 0 <= config.delay_b <= MAX_DELAY):
-            raise ValueError("band delay out of range")
-        self.config = config
-        self.inc = config.inc & MASK25
-        self.modulus = config.modulus & MASK28
-        self.init = config.init & MASK28
+    rst_n is the core reset pin. swap is the target bank in the first cycle in which the core sees a swap
+    request, two cycles after the ring_clk edge that executes the BANK write. The request is taken to be
+    withdrawn once served, so a core reset in the few ring_clk cycles that the acknowledge takes to return
+    is outside the model.
+    """
 
-        bank = config.bank & 1
-        self.taps_a = [[unpack_coef_word(coef[k][0][bank][q]) for q in range(PHASES)] for k in range(LANES)]
-        self.taps_b = [[unpack_coef_word(coef[k][1][bank][q]) for q in range(PHASES)] for k in range(LANES)]
+    def __init__(self, config, coef):
+        self.set_config(config)
+        self.coef = coef
+        self.taps = [[[[unpack_coef_word(coef[k][band][bank][q]) for q in range(PHASES)] for k in range(LANES)]
+                      for bank in range(2)] for band in range(2)]
 
         # index -1 is the current input cycle, deep enough for the longest delay plus one beat of history
         depth = LATENCY + MAX_DELAY + 2
@@ -200,11 +214,51 @@
         self.reads_a = False
         self.reads_b = False
 
+        # reset pin two and one cycles back, run and the drain as the clock gates see them
+        self.pins = [True, True]
+        self.run_q = False
+        self.drain = 0
+
+        # bank swap
+        self.active_bank = config.bank & 1
+        self.target = self.active_bank
+        self.request = False
+        self.armed = False
+        self.served = False
+        self.swap_done = bool(config.bank & 1)
+
+    def set_config(self, config):
+        if not (0 <= config.delay_a <= MAX_DELAY and 0 <= config.delay_b <= MAX_DELAY):
+            raise ValueError("band delay out of range")
+        self.config = config
+        self.inc = config.inc & MASK25
+        self.modulus = config.modulus & MASK28
+        self.init = config.init & MASK28
+
+    def commit(self, config):
+        """A commit served while idle, with run low until its copy ends."""
+        self.set_config(config)
+
+    @property
+    def swap_pending(self):
+        return self.request
+
+    @property
+    def idle(self):
+        return not self.run_q and self.drain == 0
+
     def running(self, run):
         return run and all(self.run_history)
 
-    def cycle(self, a_valid, a_data, b_valid, b_data, run, resync):
+    def cycle(self, a_valid, a_data, b_valid, b_data, run, resync, rst_n=1, swap=None):
         cfg = self.config
+        reset_edge = not self.pins[0]
+        self.pins = [self.pins[1], bool(rst_n)]
+        if swap is not None:
+            self.target = swap & 1
+            self.request = True
+        if reset_edge:
+            run = resync = False
         run = bool(run)
         running = self.running(run)
         self.run_history = [self.run_history[1], run]
@@ -216,10 +270,14 @@
         self.reads_b = self.clock_edge and cfg.delay_b != 0
 
         # sequencer
+        # A step that wraps after lane 7 has not puts the wrap on the boundary, before the next beat.
+        previous = self.acc
         if resync:
             self.acc = self.init
         elif running:
             self.acc = step(self.acc, self.inc, self.modulus)
+        boundary = (running and not resync and wraps(previous, 8, self.inc, self.modulus)
+                    and not wraps(previous, 7, self.inc, self.modulus))
 
         # acceptance and correction
         accept_a = bool(a_valid) and running
@@ -229,10 +287,54 @@
         beat_a = tuple(correct(raw_a[k], cfg.offset_a[k], cfg.gain_a[k]) if accept_a else 0 for k in range(LANES))
         beat_b = tuple(correct(raw_b[k], cfg.offset_b[k], cfg.gain_b[k]) if accept_b else 0 for k in range(LANES))
         self.beats_a.append(Beat(accept_a, beat_a))
-        self.beats_b.append(Beat(accept_b, beat_b, self.acc))
+        self.beats_b.append(Beat(accept_b, beat_b, self.acc, running, boundary))
         self.cycle_count += 1
 
-        return self.output()
+        if reset_edge:
+            self.served = False
+        else:
+            self.lane_stage()
+        result = self.output()
+        self.track_idle(run)
+        if reset_edge:
+            self.reset()
+        return result
+
+    def lane_stage(self):
+        """Bank of every lane of the beat in the lane stage, and the swap."""
+        beat = self.beats_b[-(LANE_STAGE + 1 + self.config.delay_b)]
+        after = [self.armed and (beat.boundary or wraps(beat.acc, k, self.inc, self.modulus)) for k in range(LANES)]
+        beat.banks = tuple(self.target if after[k] else self.active_bank for k in range(LANES))
+
+        pending = self.request
+        self.served = after[LANES - 1] or (pending and self.idle)
+        following = self.beats_b[-(LANE_STAGE + self.config.delay_b)]
+        self.armed = pending and following.running
+        if self.served:
+            self.active_bank = self.target
+            self.request = False
+            self.swap_done = True
+
+    def track_idle(self, run):
+        if self.run_q:
+            self.drain = DRAIN
+        elif self.drain:
+            self.drain -= 1
+        self.run_q = run
+
+    def reset(self):
+        """Every core register to its reset value. A swap request is kept on the ring side."""
+        self.set_config(Config())
+        for beats in (self.beats_a, self.beats_b):
+            for i in range(len(beats)):
+                beats[i] = Beat()
+        self.run_history = [False, False]
+        self.acc = 0
+        self.run_q = False
+        self.drain = DRAIN
+        self.active_bank = 0
+        self.armed = False
+        self.swap_done = False
 
     def output(self):
         cfg = self.config
@@ -248,8 +350,9 @@
         outputs = []
         for k in range(LANES):
             q = phase_index(current_b.acc, k, self.inc, self.modulus)
-            taps_a = self.taps_a[k][q]
-            taps_b = self.taps_b[k][q]
+            bank = current_b.banks[k]
+            taps_a = self.taps[0][bank][k][q]
+            taps_b = self.taps[1][bank][k][q]
             total = 0
             for j in range(TAPS):
                 total += taps_a[j] * stream_a[LANES + k - j] + taps_b[j] * stream_b[LANES + k - j]
@@ -261,5 +364,5 @@
         return int(self.clock_edge) | int(self.reads_a) << 1 | int(self.reads_b) << 2
 
     def run_cycles(self, stimulus):
-        """stimulus: iterable of (a_valid, a_data, b_valid, b_data, run, resync)"""
+        """stimulus: iterable of (a_valid, a_data, b_valid, b_data, run, resync), with rst_n and swap optional"""
         return [self.cycle(*inputs) for inputs in stimulus]
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -1,11 +1,15 @@
-"""Writes the golden cases under tests/cases from the reference model."""
+"""Writes the golden cases under tests/cases from the reference model.
+
+A stim.hex line holds {resync, run, b_valid, a_valid, b_data, a_data}. In golden_swap two more bits lead it:
+bit 132 asks for a BANK write of bit 133 from that cycle on, which the testbench sends, again if refused.
+"""
 
 import random
 from pathlib import Path
 
 from brc_model import (
-    BANK, COEF_HIGH, COMMIT, LANES, LATENCY, PHASES, BrcModel, Config, coef_address, empty_coefficients,
-    pack_beat, pack_coef_word, phase_index, signed,
+    BANK, COEF_HIGH, COMMIT, LANE_STAGE, LANES, LATENCY, PHASES, BrcModel, Config, coef_address,
+    empty_coefficients, pack_beat, pack_coef_word, phase_index, signed,
 )
 
 CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
@@ -38,11 +42,12 @@
 
 
 class ReadTracker(BrcModel):
-    """The model, noting the coefficient words that its valid outputs read."""
+    """The model, noting the coefficient words that its valid outputs read and the beats that take a swap."""
 
     def __init__(self, config, coef):
         super().__init__(config, coef)
         self.words_read = set()
+        self.swap_beats = []
 
     def output(self):
         valid, data = super().output()
@@ -51,15 +56,23 @@
             for k in range(LANES):
                 q = phase_index(current_b.acc, k, self.inc, self.modulus)
                 for band in range(2):
-                    self.words_read.add((k, band, q))
+                    self.words_read.add((k, band, current_b.banks[k], q))
         return valid, data
 
+    def lane_stage(self):
+        before = self.active_bank
+        armed = self.armed
+        super().lane_stage()
+        if self.served and self.active_bank != before:
+            beat = self.beats_b[-(LANE_STAGE + 1 + self.config.delay_b)]
+            lanes = "".join(str(bank) for bank in beat.banks) if armed else "idle"
+            self.swap_beats.append((self.cycle_count - 1, lanes))
+
 
 def case_writes(config, coef, words_read):
     """Ring writes that load the words the case reads, grouped by upper half, then the held words and the commit."""
-    bank = config.bank & 1
     groups = {}
-    for position, band, phase in sorted(words_read):
+    for position, band, bank, phase in sorted(words_read):
         word = coef[position][band][bank][phase]
         groups.setdefault(word >> 32, []).append((coef_address(position, band, bank, phase), word & 0xFFFFFFFF))
 
@@ -69,15 +82,22 @@
         writes += groups[high]
 
     writes += config.held_words()
-    if bank:
+    if config.bank & 1:
         writes.append((BANK, 1))
     writes.append((COMMIT, 0))
     return writes
 
 
+# The core sees a BANK write two to about 25 cycles after the testbench is asked for it, one ring_clk cycle
+# to post the flit, half of one to execute it and two synchronizer stages. A swap case must come out the
+# same for every cycle in that window.
+SWAP_SEEN = range(2, 31)
+
+
 class Stimulus:
     def __init__(self, cycles):
         self.cycles = cycles
+        self.swaps = {}
         self.run = [0] * cycles
         self.resync = [0] * cycles
         self.a_valid = [0] * cycles
@@ -105,16 +125,26 @@
     return samples
 
 
-def write_case(name, config, coef, stimulus):
-    folder = CASES / name
-    folder.mkdir(parents=True, exist_ok=True)
+def run_case(config, coef, rows, swaps, seen):
     model = ReadTracker(config, coef)
-    rows = list(stimulus.rows())
+    seen_at = {cycle + seen: bank for cycle, bank in swaps.items()}
     outputs = []
     activity = []
-    for row in rows:
-        outputs.append(model.cycle(*row))
+    for c, row in enumerate(rows):
+        outputs.append(model.cycle(*row, swap=seen_at.get(c)))
         activity.append(model.activity())
+    return model, outputs, activity
+
+
+def write_case(name, config, coef, stimulus):
+    folder = CASES / name
+    folder.mkdir(parents=True, exist_ok=True)
+    rows = list(stimulus.rows())
+    model, outputs, activity = run_case(config, coef, rows, stimulus.swaps, SWAP_SEEN[0])
+    if stimulus.swaps:
+        for seen in SWAP_SEEN[1:]:
+            if run_case(config, coef, rows, stimulus.swaps, seen)[1:] != (outputs, activity):
+                raise ValueError(f"{name}: a swap seen {seen} cycles after its request changes the outputs")
 
     writes = case_writes(config, coef, model.words_read)
     with open(folder / "ring.hex", "w") as ring:
@@ -124,9 +154,14 @@
 
     with open(folder / "stim.hex", "w") as stim:
         stim.write(HEADER)
-        for a_valid, a_data, b_valid, b_data, run, resync in rows:
+        for c, (a_valid, a_data, b_valid, b_data, run, resync) in enumerate(rows):
             word = resync << 131 | run << 130 | b_valid << 129 | a_valid << 128 | b_data << 64 | a_data
-            stim.write(f"{word:033x}\n")
+            if stimulus.swaps:
+                swap = stimulus.swaps.get(c)
+                word |= (0 if swap is None else 1 | swap << 1) << 132
+                stim.write(f"{word:034x}\n")
+            else:
+                stim.write(f"{word:033x}\n")
 
     with open(folder / "expect.hex", "w") as expect:
         expect.write(HEADER)
@@ -137,7 +172,11 @@
         length.write(HEADER)
         length.write(f"{len(rows):08x}\n")
 
-    return summary(name, writes, rows, outputs)
+    text = summary(name, writes, rows, outputs)
+    if stimulus.swaps:
+        split = ", ".join(f"cycle {c} lanes {lanes}" for c, lanes in model.swap_beats)
+        text += f", swaps taken at {split}"
+    return text
 
 
 def summary(name, writes, rows, outputs):
@@ -236,6 +275,43 @@
     return write_case("golden_sequencer", config, coef, stimulus)
 
 
+def swap_case():
+    """Swaps that wait for a wrap inside a beat and on a beat boundary, across a resync, a stop and idle."""
+    generator = random.Random(43)
+    config = Config(
+        inc=0x6E123,
+        modulus=0x9000000,
+        init=0x0123456,
+        delay_a=4,
+        delay_b=9,
+        offset_a=[2, -1, 0, 5, -7, 1, 0, 3],
+        offset_b=[0, 4, -2, 1, 1, -3, 6, 0],
+        gain_a=[512, 530, 490, 515, 600, 470, 512, 505],
+        gain_b=[500, 512, 520, 480, 512, 540, 511, 513],
+        bank=0,
+    )
+    coef = random_coefficients(generator)
+
+    cycles = 1150
+    stimulus = Stimulus(cycles)
+    for c in range(cycles):
+        stimulus.a_valid[c] = int(generator.random() < 0.95)
+        stimulus.b_valid[c] = int(generator.random() < 0.95)
+        stimulus.a_data[c] = random_samples(generator, 0.05)
+        stimulus.b_data[c] = random_samples(generator, 0.05)
+    stimulus.set_run(4, 470)
+    stimulus.set_run(720, 1100)
+    stimulus.resync[12] = 1
+
+    # Swaps at a wrap inside a beat and at a beat boundary, then one whose wrap the resync of cycle 346
+    # replaces, one asked after run falls, which waits for idle, and one while idle. Each is asked where
+    # no wrap falls in its window, and some 90 cycles after the one before has been served.
+    stimulus.resync[346] = 1
+    stimulus.swaps = {70: 1, 198: 0, 325: 1, 490: 0, 640: 1}
+    return write_case("golden_swap", config, coef, stimulus)
+
+
 if __name__ == "__main__":
     print(main_case())
     print(sequencer_case())
+    print(swap_case())
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -5,8 +5,8 @@
 from pathlib import Path
 
 from brc_model import (
-    BrcModel, Config, LANES, TAPS, correct, empty_coefficients, lane, pack_beat, pack_coef_word,
-    phase_index, ring_writes, signed, step,
+    DRAIN, BrcModel, Config, LANES, TAPS, correct, empty_coefficients, lane, pack_beat, pack_coef_word,
+    phase_index, ring_writes, signed, step, wraps,
 )
 
 CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
@@ -271,6 +271,107 @@
                 self.assertEqual(reads_b, edge and delay_b != 0)
 
 
+def bank_marks():
+    """Bank 0 words are zero and bank 1 words pass band A's sample through, so an output lane shows its bank."""
+    coef = empty_coefficients()
+    for k in range(LANES):
+        for q in range(64):
+            coef[k][0][1][q] = pack_coef_word([64] + [0] * (TAPS - 1))
+    return coef
+
+
+class SteppingB(unittest.TestCase):
+
+    EXAMPLE = Config(inc=0x180000, modulus=0x1000000, init=0)
+
+    def run_swap(self, config, cycles, swaps, run=None, resync=(), rst_n=None):
+        """Lane banks of every valid output beat, by output cycle, with both bands valid and band A all ones"""
+        model = BrcModel(config, bank_marks())
+        banks = {}
+        ones = beat([1] * LANES)
+        for c in range(cycles):
+            valid, data = model.cycle(1, ones, 1, 0, 1 if run is None else run(c), int(c in resync),
+                                      rst_n=1 if rst_n is None else rst_n(c), swap=swaps.get(c))
+            if valid:
+                banks[c] = tuple(samples_of(data))
+        return model, banks
+
+    def test_wrap_points_of_the_example(self):
+        model = BrcModel(self.EXAMPLE, empty_coefficients())
+        points = []
+        for c in range(7):
+            model.cycle(0, 0, 0, 0, 1, int(c == 2))
+            if c >= 2:
+                bits = [wraps(model.acc, k, model.inc, model.modulus) for k in range(LANES)]
+                boundary = model.beats_b[-1].boundary
+                points.append(0 if boundary else (bits.index(True) if any(bits) else None))
+        self.assertEqual(points, [None, 3, 6, None, 0])
+
+    # After a resync in input cycle 2, beat i of the example (input cycle 2 + i) has its wrap point at lane 0 for
+    # i = 4, 8, ..., at lane 3 for i = 1, 5, ... and at lane 6 for i = 2, 6, ..., and none for i = 3, 7, ...
+    PATTERNS = {0: (1,) * LANES, 1: (0, 0, 0, 1, 1, 1, 1, 1), 2: (0, 0, 0, 0, 0, 0, 1, 1)}
+
+    def first_swap(self, seen):
+        """Output cycle and lane banks of the beat that takes a swap seen in cycle seen"""
+        candidate = seen + 11 - 15
+        while (candidate - 2) % 4 not in self.PATTERNS:
+            candidate += 1
+        return candidate + 15, self.PATTERNS[(candidate - 2) % 4]
+
+    def test_swap_splits_the_beat_at_the_wrap(self):
+        model, banks = self.run_swap(self.EXAMPLE, 80, {39: 1}, resync=(2,))
+        first = min(c for c, lanes in banks.items() if any(lanes))
+        self.assertEqual((first, banks[first]), (50, (0, 0, 0, 1, 1, 1, 1, 1)))
+        self.assertTrue(all(banks[c] == (0,) * LANES for c in banks if c < first))
+        self.assertTrue(all(banks[c] == (1,) * LANES for c in banks if c > first))
+        self.assertEqual((model.active_bank, model.swap_done, model.swap_pending), (1, True, False))
+
+    def test_swap_at_every_offset(self):
+        for seen in range(38, 46):
+            _, banks = self.run_swap(self.EXAMPLE, 80, {seen: 1}, resync=(2,))
+            first = min(c for c, lanes in banks.items() if any(lanes))
+            self.assertEqual((first, banks[first]), self.first_swap(seen), seen)
+
+    def test_swap_while_idle(self):
+        model = BrcModel(self.EXAMPLE, bank_marks())
+        model.cycle(0, 0, 0, 0, 0, 0, swap=1)
+        self.assertTrue(model.served)
+        _, banks = self.run_swap(self.EXAMPLE, 60, {0: 1}, run=lambda c: int(c >= 10))
+        self.assertTrue(banks and all(lanes == (1,) * LANES for lanes in banks.values()))
+
+    def test_swap_waits_for_idle_when_no_wrap_comes(self):
+        config = Config(inc=0, modulus=0x1000000)
+        model, banks = self.run_swap(config, 300, {30: 1}, run=lambda c: int(c < 100))
+        self.assertTrue(all(lanes == (0,) * LANES for lanes in banks.values()))
+        self.assertFalse(model.swap_pending)
+        model = BrcModel(config, bank_marks())
+        served = []
+        for c in range(300):
+            model.cycle(1, 0, 1, 0, int(c < 100), 0, swap=1 if c == 30 else None)
+            if model.served:
+                served.append(c)
+        self.assertEqual(served, [100 + DRAIN + 1])
+
+    def test_resync_replaces_a_wrapping_step(self):
+        # beat 6 would start on a wrap, but a resync makes it a plain beat and the swap moves to lane 3 of beat 7
+        _, banks = self.run_swap(self.EXAMPLE, 60, {10: 1}, resync=(2,))
+        first = min(c for c, lanes in banks.items() if any(lanes))
+        self.assertEqual((first, banks[first]), (21, (1,) * LANES))
+        _, banks = self.run_swap(self.EXAMPLE, 60, {10: 1}, resync=(2, 6))
+        first = min(c for c, lanes in banks.items() if any(lanes))
+        self.assertEqual((first, banks[first]), (22, (0, 0, 0, 1, 1, 1, 1, 1)))
+
+    def test_core_reset_keeps_a_waiting_swap(self):
+        config = Config(inc=0x8000, modulus=0x1000000)
+        model, banks = self.run_swap(config, 200, {30: 1}, rst_n=lambda c: int(not 60 <= c < 66))
+        after = sorted(c for c in banks if c > 66)
+        self.assertTrue(all(banks[c] == (0,) * LANES for c in banks if c < 60))
+        # the reset configuration has MODULUS 0, so the first running beat after it reads the target
+        self.assertEqual(banks[after[0]], (1,) * LANES)
+        self.assertEqual(model.active_bank, 1)
+        self.assertTrue(model.swap_done)
+
+
 class Ring(unittest.TestCase):
 
     def test_ring_list(self):
@@ -334,9 +435,12 @@
         self.assertEqual(len(expected), len(stimulus))
         model = BrcModel(config, coef)
         mask = (1 << 64) - 1
+        swaps = {}
         for c, word in enumerate(stimulus):
+            if (word >> 132) & 1:
+                swaps[c + 2] = (word >> 133) & 1
             valid, data = model.cycle((word >> 128) & 1, word & mask, (word >> 129) & 1, (word >> 64) & mask,
-                                      (word >> 130) & 1, word >> 131)
+                                      (word >> 130) & 1, (word >> 131) & 1, swap=swaps.get(c))
             self.assertEqual(model.activity() << 81 | valid << 80 | data, expected[c], f"{name} cycle {c}")
         return config
 
@@ -349,6 +453,10 @@
         self.assertGreaterEqual(config.init, config.modulus)
         self.assertGreaterEqual(8 * config.inc, config.modulus)
 
+    def test_golden_swap(self):
+        config = self.replay("golden_swap")
+        self.assertEqual(config.bank, 0)
+
 
 if __name__ == "__main__":
     unittest.main()
