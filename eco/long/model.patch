diff --git a/model/brc_model.py b/model/brc_model.py
index 85ef2ed..1c1b7e8 100644
--- a/model/brc_model.py
+++ b/model/brc_model.py
@@ -1,7 +1,9 @@
 """Reference model of Jetty-BRC at the core clock domain ports.
 
 Bit exact and cycle exact, from a committed configuration and the coefficient memory contents. This copy
-models stepping C, whose bank swap waits for the next phase wrap or for a running beat loaded from INIT.
+models the long-delay derivative: stepping C's function, whose bank swap waits for the next phase wrap or for
+a running beat loaded from INIT, with band delays of up to 127 beats. With a delay depth of 64 it models
+stepping C itself.
 """
 
 from collections import deque
@@ -11,16 +13,21 @@ TAPS = 6
 LANES = 8
 PHASES = 64
 LATENCY = 15
-MAX_DELAY = 63
-DRAIN = 96
+
+# Depth of the delay lines, and the drain after run falls that covers the deepest delay: 64 in the base and
+# its steppings, 128 in the long-delay derivative.
+DELAY_DEPTH = 128
+DRAIN_CYCLES = {64: 96, 128: 160}
+MAX_DELAY = DELAY_DEPTH - 1
+DRAIN = DRAIN_CYCLES[DELAY_DEPTH]
 
 # The lane stage takes the band B beat of input cycle c in cycle c + 5 + DELAY_B, so an output beat takes
 # part in a swap when the core saw the request 11 cycles before it leaves.
 LANE_STAGE = 5
 
-# a gated clock has its edge at the end of cycle c when run was 1 in one of the cycles c-98 to c-2
+# a gated clock has its edge at the end of cycle c when run was 1 in one of the cycles c-GATE_LAST to c-2
 GATE_FIRST = 2
-GATE_LAST = 98
+GATE_LAST = DRAIN + 2
 
 MASK25 = (1 << 25) - 1
 MASK28 = (1 << 28) - 1
@@ -128,12 +135,13 @@ class Config:
     gain_b: list = field(default_factory=lambda: [512] * LANES)
     bank: int = 0
 
-    def held_words(self):
+    def held_words(self, depth=DELAY_DEPTH):
+        field = depth - 1
         words = [
             (INC, self.inc & MASK25),
             (MODULUS, self.modulus & MASK28),
             (INIT, self.init & MASK28),
-            (DELAY, (self.delay_a & 0x3F) | (self.delay_b & 0x3F) << 8),
+            (DELAY, (self.delay_a & field) | (self.delay_b & field) << 8),
         ]
         words += [(OFFSET_A + k, self.offset_a[k] & 0xFF) for k in range(LANES)]
         words += [(OFFSET_B + k, self.offset_b[k] & 0xFF) for k in range(LANES)]
@@ -147,7 +155,7 @@ def empty_coefficients():
     return [[[[0] * PHASES for _ in range(2)] for _ in range(2)] for _ in range(LANES)]
 
 
-def ring_writes(config, coef):
+def ring_writes(config, coef, depth=DELAY_DEPTH):
     """Ring writes (address, data) that load coef and config, then commit.
 
     Words that share an upper half are written after a single COEF_HIGH write.
@@ -166,7 +174,7 @@ def ring_writes(config, coef):
         writes.append((COEF_HIGH, high))
         writes += lows
 
-    writes += config.held_words()
+    writes += config.held_words(depth)
     if config.bank:
         writes.append((BANK, 1))
     writes.append((COMMIT, 0))
@@ -192,25 +200,28 @@ class BrcModel:
     rst_n is the core reset pin. swap is the target bank in the first cycle in which the core sees a swap
     request, two cycles after the ring_clk edge that executes the BANK write. The request is taken to be
     withdrawn once served, so a core reset in the few ring_clk cycles that the acknowledge takes to return
-    is outside the model.
+    is outside the model. depth is that of the delay lines, 64 or 128.
     """
 
-    def __init__(self, config, coef):
+    def __init__(self, config, coef, depth=DELAY_DEPTH):
+        self.max_delay = depth - 1
+        self.drain_cycles = DRAIN_CYCLES[depth]
+        self.gate_last = self.drain_cycles + 2
         self.set_config(config)
         self.coef = coef
         self.taps = [[[[unpack_coef_word(coef[k][band][bank][q]) for q in range(PHASES)] for k in range(LANES)]
                       for bank in range(2)] for band in range(2)]
 
         # index -1 is the current input cycle, deep enough for the longest delay plus one beat of history
-        depth = LATENCY + MAX_DELAY + 2
-        self.beats_a = deque([Beat() for _ in range(depth)], maxlen=depth)
-        self.beats_b = deque([Beat() for _ in range(depth)], maxlen=depth)
+        history = LATENCY + self.max_delay + 2
+        self.beats_a = deque([Beat() for _ in range(history)], maxlen=history)
+        self.beats_b = deque([Beat() for _ in range(history)], maxlen=history)
         self.run_history = [False, False]
         self.acc = 0
         self.cycle_count = 0
 
-        # run of the last GATE_LAST + 1 cycles, oldest first, and the activity of the last cycle
-        self.run_trace = deque([False] * (GATE_LAST + 1), maxlen=GATE_LAST + 1)
+        # run of the last gate_last + 1 cycles, oldest first, and the activity of the last cycle
+        self.run_trace = deque([False] * (self.gate_last + 1), maxlen=self.gate_last + 1)
         self.clock_edge = False
         self.reads_a = False
         self.reads_b = False
@@ -229,7 +240,7 @@ class BrcModel:
         self.swap_done = bool(config.bank & 1)
 
     def set_config(self, config):
-        if not (0 <= config.delay_a <= MAX_DELAY and 0 <= config.delay_b <= MAX_DELAY):
+        if not (0 <= config.delay_a <= self.max_delay and 0 <= config.delay_b <= self.max_delay):
             raise ValueError("band delay out of range")
         self.config = config
         self.inc = config.inc & MASK25
@@ -266,7 +277,7 @@ class BrcModel:
 
         # clock gates and delay memory reads, for the edge at the end of this cycle
         self.run_trace.append(run)
-        self.clock_edge = any(list(self.run_trace)[:GATE_LAST - GATE_FIRST + 1])
+        self.clock_edge = any(list(self.run_trace)[:self.gate_last - GATE_FIRST + 1])
         self.reads_a = self.clock_edge and cfg.delay_a != 0
         self.reads_b = self.clock_edge and cfg.delay_b != 0
 
@@ -319,7 +330,7 @@ class BrcModel:
 
     def track_idle(self, run):
         if self.run_q:
-            self.drain = DRAIN
+            self.drain = self.drain_cycles
         elif self.drain:
             self.drain -= 1
         self.run_q = run
@@ -333,7 +344,7 @@ class BrcModel:
         self.run_history = [False, False]
         self.acc = 0
         self.run_q = False
-        self.drain = DRAIN
+        self.drain = self.drain_cycles
         self.active_bank = 0
         self.armed = False
         self.swap_done = False
diff --git a/model/make_cases.py b/model/make_cases.py
index 11a1f09..decbd89 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -4,12 +4,13 @@ A stim.hex line holds {resync, run, b_valid, a_valid, b_data, a_data}. In golden
 bit 132 asks for a BANK write of bit 133 from that cycle on, which the testbench sends, again if refused.
 """
 
+import argparse
 import random
 from pathlib import Path
 
 from brc_model import (
-    BANK, COEF_HIGH, COMMIT, LANE_STAGE, LANES, LATENCY, PHASES, BrcModel, Config, coef_address,
-    empty_coefficients, pack_beat, pack_coef_word, phase_index, signed,
+    BANK, COEF_HIGH, COMMIT, DELAY_DEPTH, DRAIN_CYCLES, LANE_STAGE, LANES, LATENCY, PHASES, BrcModel, Config,
+    coef_address, empty_coefficients, pack_beat, pack_coef_word, phase_index, signed,
 )
 
 CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
@@ -44,8 +45,8 @@ def random_coefficients(generator, uppers=8):
 class ReadTracker(BrcModel):
     """The model, noting the coefficient words that its valid outputs read and the beats that take a swap."""
 
-    def __init__(self, config, coef):
-        super().__init__(config, coef)
+    def __init__(self, config, coef, depth):
+        super().__init__(config, coef, depth)
         self.words_read = set()
         self.swap_beats = []
 
@@ -69,7 +70,7 @@ class ReadTracker(BrcModel):
             self.swap_beats.append((self.cycle_count - 1, lanes))
 
 
-def case_writes(config, coef, words_read):
+def case_writes(config, coef, words_read, depth):
     """Ring writes that load the words the case reads, grouped by upper half, then the held words and the commit."""
     groups = {}
     for position, band, bank, phase in sorted(words_read):
@@ -81,7 +82,7 @@ def case_writes(config, coef, words_read):
         writes.append((COEF_HIGH, high))
         writes += groups[high]
 
-    writes += config.held_words()
+    writes += config.held_words(depth)
     if config.bank & 1:
         writes.append((BANK, 1))
     writes.append((COMMIT, 0))
@@ -125,8 +126,8 @@ def random_samples(generator, full_scale):
     return samples
 
 
-def run_case(config, coef, rows, swaps, seen):
-    model = ReadTracker(config, coef)
+def run_case(config, coef, rows, swaps, seen, depth):
+    model = ReadTracker(config, coef, depth)
     seen_at = {cycle + seen: bank for cycle, bank in swaps.items()}
     outputs = []
     activity = []
@@ -136,17 +137,17 @@ def run_case(config, coef, rows, swaps, seen):
     return model, outputs, activity
 
 
-def write_case(name, config, coef, stimulus):
-    folder = CASES / name
+def write_case(cases, depth, name, config, coef, stimulus):
+    folder = cases / name
     folder.mkdir(parents=True, exist_ok=True)
     rows = list(stimulus.rows())
-    model, outputs, activity = run_case(config, coef, rows, stimulus.swaps, SWAP_SEEN[0])
+    model, outputs, activity = run_case(config, coef, rows, stimulus.swaps, SWAP_SEEN[0], depth)
     if stimulus.swaps:
         for seen in SWAP_SEEN[1:]:
-            if run_case(config, coef, rows, stimulus.swaps, seen)[1:] != (outputs, activity):
+            if run_case(config, coef, rows, stimulus.swaps, seen, depth)[1:] != (outputs, activity):
                 raise ValueError(f"{name}: a swap seen {seen} cycles after its request changes the outputs")
 
-    writes = case_writes(config, coef, model.words_read)
+    writes = case_writes(config, coef, model.words_read, depth)
     with open(folder / "ring.hex", "w") as ring:
         ring.write(HEADER)
         for address, data in writes:
@@ -191,7 +192,7 @@ def summary(name, writes, rows, outputs):
             f"(first {valid[0]}, last {valid[-1]}), {clipped} of {8 * len(valid)} output samples at full scale")
 
 
-def main_case():
+def main_case(cases, depth):
     generator = random.Random(20240611)
     config = Config(
         inc=2345677,
@@ -251,10 +252,10 @@ def main_case():
         stimulus.a_valid[c] = 1
         stimulus.b_valid[c] = 1
 
-    return write_case("golden", config, coef, stimulus)
+    return write_case(cases, depth, "golden", config, coef, stimulus)
 
 
-def sequencer_case():
+def sequencer_case(cases, depth):
     generator = random.Random(19)
     config = Config(inc=(1 << 25) - 1, modulus=0x3000000, init=0xF000000, bank=0)
     coef = random_coefficients(generator)
@@ -272,10 +273,10 @@ def sequencer_case():
     for c in (3, 40, 70, 85, 92, 120):
         stimulus.resync[c] = 1
 
-    return write_case("golden_sequencer", config, coef, stimulus)
+    return write_case(cases, depth, "golden_sequencer", config, coef, stimulus)
 
 
-def swap_case():
+def swap_case(cases, depth):
     """Swaps that wait for a wrap inside a beat, on a beat boundary and for a resync beat, across a stop and idle."""
     generator = random.Random(43)
     config = Config(
@@ -308,10 +309,19 @@ def swap_case():
     # asked where no wrap falls in its window, and some 90 cycles after the one before has been served.
     stimulus.resync[346] = 1
     stimulus.swaps = {70: 1, 198: 0, 325: 1, 490: 0, 640: 1}
-    return write_case("golden_swap", config, coef, stimulus)
+    return write_case(cases, depth, "golden_swap", config, coef, stimulus)
+
+
+def main():
+    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
+    parser.add_argument("--depth", type=int, choices=sorted(DRAIN_CYCLES), default=DELAY_DEPTH,
+                        help="depth of the delay lines; 64 writes the base's cases")
+    parser.add_argument("--out", type=Path, default=CASES, help="folder of the cases")
+    args = parser.parse_args()
+    print(main_case(args.out, args.depth))
+    print(sequencer_case(args.out, args.depth))
+    print(swap_case(args.out, args.depth))
 
 
 if __name__ == "__main__":
-    print(main_case())
-    print(sequencer_case())
-    print(swap_case())
+    main()
diff --git a/model/test_model.py b/model/test_model.py
index 603a57d..d042996 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -5,8 +5,8 @@ import unittest
 from pathlib import Path
 
 from brc_model import (
-    DRAIN, BrcModel, Config, LANES, TAPS, correct, empty_coefficients, lane, pack_beat, pack_coef_word,
-    phase_index, ring_writes, signed, step, wraps,
+    DELAY, DELAY_DEPTH, DRAIN, BrcModel, Config, LANES, TAPS, correct, empty_coefficients, lane,
+    pack_beat, pack_coef_word, phase_index, ring_writes, signed, step, wraps,
 )
 
 CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
@@ -187,20 +187,21 @@ class DataPath(unittest.TestCase):
         # 6 x 511 x -128 + 6 x -512 x -128 = 768, so (768 + 32) >> 6 = 12 in the full lanes
         self.assertEqual(samples_of(out[20][1])[5:], [12, 12, 12])
 
-    def test_latency_with_delays(self):
+    def check_latency(self, delays, depth=DELAY_DEPTH, a_input=150, b_input=160, cycles=350):
+        """An impulse on each band comes out 15 cycles plus that band's delay after its input cycle."""
         coef = random_coefficients()
-        for delay_a, delay_b in ((1, 1), (63, 63), (1, 63), (63, 1), (3, 5), (0, 7)):
+        for delay_a, delay_b in delays:
             config = Config(delay_a=delay_a, delay_b=delay_b)
-            model = BrcModel(config, coef)
+            model = BrcModel(config, coef, depth)
             out = []
-            for c in range(200):
-                a_data = impulse(0) if c == 80 else 0
-                b_data = impulse(1) if c == 90 else 0
+            for c in range(cycles):
+                a_data = impulse(0) if c == a_input else 0
+                b_data = impulse(1) if c == b_input else 0
                 out.append(model.cycle(1, a_data, 1, b_data, 1, 0))
             valid = [c for c, (v, _) in enumerate(out) if v]
-            self.assertEqual(valid, list(range(17 + max(delay_a, delay_b), 200)))
-            a_cycle = 80 + 15 + delay_a
-            b_cycle = 90 + 15 + delay_b
+            self.assertEqual(valid, list(range(17 + max(delay_a, delay_b), cycles)))
+            a_cycle = a_input + 15 + delay_a
+            b_cycle = b_input + 15 + delay_b
             for c, (v, data) in enumerate(out):
                 samples = samples_of(data)
                 if c == a_cycle:
@@ -210,6 +211,10 @@ class DataPath(unittest.TestCase):
                 else:
                     self.assertEqual(samples, [0] * LANES, (delay_a, delay_b, c))
 
+    def test_latency_with_delays(self):
+        self.check_latency(((1, 1), (63, 63), (1, 63), (63, 1), (3, 5), (0, 7)))
+        self.check_latency(((1, 1), (63, 63), (1, 63), (63, 1), (3, 5), (0, 7)), depth=64)
+
     def test_invalid_beats_read_as_zero(self):
         coef = random_coefficients()
         model = BrcModel(Config(), coef)
@@ -239,8 +244,8 @@ class DataPath(unittest.TestCase):
 
 class Gating(unittest.TestCase):
 
-    def activity(self, config, runs):
-        model = BrcModel(config, empty_coefficients())
+    def activity(self, config, runs, depth=DELAY_DEPTH):
+        model = BrcModel(config, empty_coefficients(), depth)
         bits = []
         for run in runs:
             model.cycle(1, 0, 1, 0, run, 0)
@@ -248,29 +253,114 @@ class Gating(unittest.TestCase):
         return bits
 
     def test_edges_follow_run(self):
-        # run in cycles 10 to 49: edges end cycles 12 to 147, the last one 97 cycles after run falls
-        runs = [int(10 <= c <= 49) for c in range(200)]
-        edges = [c for c, (edge, _, _) in enumerate(self.activity(Config(delay_a=4, delay_b=9), runs)) if edge]
-        self.assertEqual(edges, list(range(12, 148)))
+        # run in cycles 10 to 49: edges end cycles 12 to 147 with a drain of 96, the last one 97 cycles after
+        # run falls, and 12 to 211 with a drain of 160
+        runs = [int(10 <= c <= 49) for c in range(300)]
+        for depth, last in ((64, 147), (128, 211)):
+            activity = self.activity(Config(delay_a=4, delay_b=9), runs, depth)
+            edges = [c for c, (edge, _, _) in enumerate(activity) if edge]
+            self.assertEqual(edges, list(range(12, last + 1)), depth)
 
     def test_single_cycle_of_run(self):
-        runs = [int(c == 30) for c in range(150)]
-        edges = [c for c, (edge, _, _) in enumerate(self.activity(Config(), runs)) if edge]
-        self.assertEqual(edges, list(range(32, 129)))
+        runs = [int(c == 30) for c in range(250)]
+        for depth, last in ((64, 128), (128, 192)):
+            edges = [c for c, (edge, _, _) in enumerate(self.activity(Config(), runs, depth)) if edge]
+            self.assertEqual(edges, list(range(32, last + 1)), depth)
 
     def test_run_again_before_the_gates_close(self):
-        runs = [int(c < 20 or 110 <= c < 115) for c in range(300)]
-        edges = [c for c, (edge, _, _) in enumerate(self.activity(Config(), runs)) if edge]
-        self.assertEqual(edges, list(range(2, 213)))
+        runs = [int(c < 20 or 110 <= c < 115) for c in range(400)]
+        for depth, last in ((64, 212), (128, 276)):
+            edges = [c for c, (edge, _, _) in enumerate(self.activity(Config(), runs, depth)) if edge]
+            self.assertEqual(edges, list(range(2, last + 1)), depth)
 
     def test_bypassed_line_never_reads(self):
-        runs = [int(5 <= c <= 60) for c in range(200)]
-        for delay_a, delay_b in ((0, 5), (7, 0), (0, 0), (1, 63)):
+        runs = [int(5 <= c <= 60) for c in range(300)]
+        for delay_a, delay_b in ((0, 5), (7, 0), (0, 0), (1, 63), (127, 0), (0, 127), (64, 127)):
             for edge, reads_a, reads_b in self.activity(Config(delay_a=delay_a, delay_b=delay_b), runs):
                 self.assertEqual(reads_a, edge and delay_a != 0)
                 self.assertEqual(reads_b, edge and delay_b != 0)
 
 
+def phase_marks():
+    """Band B's tap 0 holds the phase index, so with band B at 64 in every sample a lane shows its phase."""
+    coef = empty_coefficients()
+    for k in range(LANES):
+        for q in range(64):
+            coef[k][1][0][q] = pack_coef_word([q] + [0] * (TAPS - 1))
+    return coef
+
+
+class LongDelay(unittest.TestCase):
+
+    def test_delay_range(self):
+        for depth in (64, 128):
+            BrcModel(Config(delay_a=depth - 1, delay_b=depth - 1), empty_coefficients(), depth)
+            for delays in ((depth, 0), (0, depth)):
+                with self.assertRaises(ValueError):
+                    BrcModel(Config(delay_a=delays[0], delay_b=delays[1]), empty_coefficients(), depth)
+
+    def test_delay_word_fields(self):
+        words = dict(Config(delay_a=127, delay_b=64).held_words())
+        self.assertEqual(words[DELAY], 0x407F)
+        words = dict(Config(delay_a=63, delay_b=63).held_words(64))
+        self.assertEqual(words[DELAY], 0x3F3F)
+
+    def test_latency_at_127_on_each_band(self):
+        DataPath().check_latency(((127, 0), (0, 127), (127, 127), (64, 63), (63, 64), (126, 1)))
+
+    def test_delay_change_across_63_and_64_at_a_commit(self):
+        coef = random_coefficients()
+        model = BrcModel(Config(delay_a=63, delay_b=64), coef)
+        out = []
+        for c in range(600):
+            if c == 150 + DRAIN + 10:
+                model.commit(Config(delay_a=64, delay_b=63))
+            run = int(c < 150 or c >= 350)
+            a_data = impulse(0) if c in (100, 450) else 0
+            b_data = impulse(1) if c in (110, 460) else 0
+            out.append(model.cycle(1, a_data, 1, b_data, run, 0))
+        valid = [c for c, (v, _) in enumerate(out) if v]
+        self.assertEqual(valid, list(range(17 + 64, 150 + 15 + 63)) + list(range(350 + 17 + 64, 600)))
+        a_taps = [expected_taps(coef, k, 0, 0, 0)[k] for k in range(TAPS)] + [0, 0]
+        b_taps = [0] + [expected_taps(coef, k, 1, 0, 0)[k - 1] for k in range(1, 7)] + [0]
+        marked = {100 + 15 + 63: a_taps, 110 + 15 + 64: b_taps, 450 + 15 + 64: a_taps, 460 + 15 + 63: b_taps}
+        for c, (v, data) in enumerate(out):
+            self.assertEqual(samples_of(data), marked.get(c, [0] * LANES), c)
+
+    def test_run_falls_with_a_full_line(self):
+        # Run is high in cycles 0 to 299. The beat of cycle 299 leaves in cycle 299 + 15 + 127 = 441, and the
+        # gated clocks tick until cycle 299 + 162 = 461.
+        coef = random_coefficients()
+        for depth, last_edge in ((64, 397), (128, 461)):
+            delay = depth - 1
+            model = BrcModel(Config(delay_a=delay, delay_b=delay), coef, depth)
+            out = []
+            edges = []
+            for c in range(600):
+                out.append(model.cycle(1, impulse(0) if c == 299 else 0, 1, 0, int(c < 300), 0))
+                edges.append(model.clock_edge)
+            valid = [c for c, (v, _) in enumerate(out) if v]
+            self.assertEqual(valid, list(range(17 + delay, 300 + 15 + delay)), depth)
+            self.assertEqual(samples_of(out[299 + 15 + delay][1])[:TAPS],
+                             [expected_taps(coef, k, 0, 0, 0)[k] for k in range(TAPS)])
+            self.assertEqual(max(c for c, edge in enumerate(edges) if edge), last_edge, depth)
+            self.assertGreater(last_edge, valid[-1] + 4)
+
+    def test_resync_at_delay_b_127(self):
+        # The resync beat of cycle 100 leaves 15 + DELAY_B cycles later with INIT's phase in lane 0.
+        inc = 1 << 22
+        init = 5 << 22
+        b_data = beat([64] * LANES)
+        for depth in (64, 128):
+            delay = depth - 1
+            model = BrcModel(Config(inc=inc, modulus=0, init=init, delay_b=delay), phase_marks(), depth)
+            out = [model.cycle(1, 0, 1, b_data, 1, int(c == 100)) for c in range(300)]
+            first = 100 + 15 + delay
+            self.assertEqual(samples_of(out[first][1]), [5 + k for k in range(LANES)], depth)
+            self.assertEqual(samples_of(out[first + 1][1]), [13 + k for k in range(LANES)], depth)
+            self.assertNotEqual(samples_of(out[first - 1][1]), [5 + k for k in range(LANES)], depth)
+
+
 def bank_marks():
     """Bank 0 words are zero and bank 1 words pass band A's sample through, so an output lane shows its bank."""
     coef = empty_coefficients()
@@ -451,9 +541,9 @@ class SteppingC(unittest.TestCase):
 
     def test_resync_after_run_falls(self):
         run = lambda c: int(c < 40)
-        model, banks = self.run_swap(self.EXAMPLE, 200, {45: 1}, run=run, resync=(2, 50))
+        model, banks = self.run_swap(self.EXAMPLE, 300, {45: 1}, run=run, resync=(2, 50))
         self.assertFalse(any(any(lanes) for lanes in banks.values()))
-        self.assertEqual(self.served(self.EXAMPLE, 200, {45: 1}, run=run, resync=(2, 50)), [40 + DRAIN + 1])
+        self.assertEqual(self.served(self.EXAMPLE, 300, {45: 1}, run=run, resync=(2, 50)), [40 + DRAIN + 1])
         self.assertEqual(model.active_bank, 1)
 
     def test_core_reset_drops_a_resync_beat(self):
@@ -505,7 +595,7 @@ def apply_ring(writes):
         elif address == 0x803:
             config.init = data
         elif address == 0x804:
-            config.delay_a, config.delay_b = data & 0x3F, (data >> 8) & 0x3F
+            config.delay_a, config.delay_b = data & (DELAY_DEPTH - 1), (data >> 8) & (DELAY_DEPTH - 1)
         elif 0x810 <= address < 0x820:
             (config.offset_a if address < 0x818 else config.offset_b)[address & 7] = signed(data, 8)
         elif 0x820 <= address < 0x830:
