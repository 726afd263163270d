diff -ruN a/model/brc_model.py b/model/brc_model.py
--- a/model/brc_model.py
+++ b/model/brc_model.py
@@ -1,7 +1,7 @@
 """Reference model of Jetty-BRC at the core clock domain ports.
 
 Bit exact and cycle exact, from a committed configuration and the coefficient memory contents. This copy
-models stepping B, whose bank swap waits for the next phase wrap.
+models stepping C, whose bank swap waits for the next phase wrap or for a running beat loaded from INIT.
 """
 
 from collections import deque
@@ -182,6 +182,7 @@
     acc: int = 0
     running: bool = False
     boundary: bool = False
+    from_init: bool = False
     banks: tuple = (0,) * LANES
 
 
@@ -287,7 +288,7 @@
         beat_a = tuple(correct(raw_a[k], cfg.offset_a[k], cfg.gain_a[k]) if accept_a else 0 for k in range(LANES))
         beat_b = tuple(correct(raw_b[k], cfg.offset_b[k], cfg.gain_b[k]) if accept_b else 0 for k in range(LANES))
         self.beats_a.append(Beat(accept_a, beat_a))
-        self.beats_b.append(Beat(accept_b, beat_b, self.acc, running, boundary))
+        self.beats_b.append(Beat(accept_b, beat_b, self.acc, running, boundary, running and bool(resync)))
         self.cycle_count += 1
 
         if reset_edge:
@@ -303,7 +304,8 @@
     def lane_stage(self):
         """Bank of every lane of the beat in the lane stage, and the swap."""
         beat = self.beats_b[-(LANE_STAGE + 1 + self.config.delay_b)]
-        after = [self.armed and (beat.boundary or wraps(beat.acc, k, self.inc, self.modulus)) for k in range(LANES)]
+        start = beat.boundary or beat.from_init
+        after = [self.armed and (start or wraps(beat.acc, k, self.inc, self.modulus)) for k in range(LANES)]
         beat.banks = tuple(self.target if after[k] else self.active_bank for k in range(LANES))
 
         pending = self.request
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -276,7 +276,7 @@
 
 
 def swap_case():
-    """Swaps that wait for a wrap inside a beat and on a beat boundary, across a resync, a stop and idle."""
+    """Swaps that wait for a wrap inside a beat, on a beat boundary and for a resync beat, across a stop and idle."""
     generator = random.Random(43)
     config = Config(
         inc=0x6E123,
@@ -303,9 +303,9 @@
     stimulus.set_run(720, 1100)
     stimulus.resync[12] = 1
 
-    # Swaps at a wrap inside a beat and at a beat boundary, then one whose wrap the resync of cycle 346
-    # replaces, one asked after run falls, which waits for idle, and one while idle. Each is asked where
-    # no wrap falls in its window, and some 90 cycles after the one before has been served.
+    # Swaps at a wrap inside a beat and at a beat boundary, then one that the resync beat of cycle 346
+    # takes in every lane, one asked after run falls, which waits for idle, and one while idle. Each is
+    # asked where no wrap falls in its window, and some 90 cycles after the one before has been served.
     stimulus.resync[346] = 1
     stimulus.swaps = {70: 1, 198: 0, 325: 1, 490: 0, 640: 1}
     return write_case("golden_swap", config, coef, stimulus)
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -353,13 +353,13 @@
         self.assertEqual(served, [100 + DRAIN + 1])
 
     def test_resync_replaces_a_wrapping_step(self):
-        # beat 6 would start on a wrap, but a resync makes it a plain beat and the swap moves to lane 3 of beat 7
+        # beat 6 would start on a wrap, and a resync there makes it a resync beat, which takes the swap as well
         _, banks = self.run_swap(self.EXAMPLE, 60, {10: 1}, resync=(2,))
         first = min(c for c, lanes in banks.items() if any(lanes))
         self.assertEqual((first, banks[first]), (21, (1,) * LANES))
         _, banks = self.run_swap(self.EXAMPLE, 60, {10: 1}, resync=(2, 6))
         first = min(c for c, lanes in banks.items() if any(lanes))
-        self.assertEqual((first, banks[first]), (22, (0, 0, 0, 1, 1, 1, 1, 1)))
+        self.assertEqual((first, banks[first]), (21, (1,) * LANES))
 
     def test_core_reset_keeps_a_waiting_swap(self):
         config = Config(inc=0x8000, modulus=0x1000000)
@@ -372,6 +372,99 @@
         self.assertTrue(model.swap_done)
 
 
+class SteppingC(unittest.TestCase):
+
+    EXAMPLE = SteppingB.EXAMPLE
+    run_swap = SteppingB.run_swap
+    SPLIT = (0, 0, 0, 1, 1, 1, 1, 1)
+
+    def first_target(self, banks):
+        first = min(c for c, lanes in banks.items() if any(lanes))
+        self.assertTrue(all(lanes == (1,) * LANES for c, lanes in banks.items() if c > first))
+        return first, banks[first]
+
+    def served(self, config, cycles, swaps, run=None, resync=(), valid=None):
+        """Cycles in which the model serves a swap"""
+        model = BrcModel(config, bank_marks())
+        cycles_served = []
+        for c in range(cycles):
+            b_valid = 1 if valid is None else valid(c)
+            model.cycle(1, beat([1] * LANES), b_valid, 0, 1 if run is None else run(c), int(c in resync),
+                        swap=swaps.get(c))
+            if model.served:
+                cycles_served.append(c)
+        return cycles_served
+
+    def test_resync_beat_of_the_example(self):
+        # the resync beat of input cycle 2 leaves in cycle 17 and forms its lane addresses in cycle 7
+        for seen in range(1, 7):
+            model, banks = self.run_swap(self.EXAMPLE, 40, {seen: 1}, resync=(2,))
+            self.assertEqual(self.first_target(banks), (17, (1,) * LANES), seen)
+            self.assertEqual(self.served(self.EXAMPLE, 40, {seen: 1}, resync=(2,))[0], 7)
+            self.assertEqual((model.active_bank, model.swap_done, model.swap_pending), (1, True, False))
+
+    def test_request_in_the_resync_beat_own_cycle(self):
+        _, banks = self.run_swap(self.EXAMPLE, 40, {7: 1}, resync=(2,))
+        self.assertEqual(self.first_target(banks), (18, self.SPLIT))
+        self.assertEqual(self.served(self.EXAMPLE, 40, {7: 1}, resync=(2,))[0], 8)
+
+    def test_request_while_idle(self):
+        _, banks = self.run_swap(self.EXAMPLE, 40, {0: 1}, resync=(2,))
+        self.assertEqual(self.first_target(banks), (17, (1,) * LANES))
+        self.assertEqual(self.served(self.EXAMPLE, 40, {0: 1}, resync=(2,)), [0])
+
+    def test_resync_while_not_running(self):
+        # run stops in cycle 8 and starts again in 20, so the resync of cycle 16 loads INIT while not running
+        run = lambda c: int(c < 8 or c >= 20)
+        _, banks = self.run_swap(self.EXAMPLE, 60, {14: 1}, run=run, resync=(16,))
+        self.assertEqual(self.first_target(banks), (37, self.SPLIT))
+        self.assertEqual(self.served(self.EXAMPLE, 60, {14: 1}, run=run, resync=(16,))[0], 27)
+
+    def test_resync_in_the_second_cycle_of_run(self):
+        run = lambda c: int(c >= 10)
+        _, banks = self.run_swap(self.EXAMPLE, 60, {12: 1}, run=run, resync=(11,))
+        self.assertEqual(self.first_target(banks), (27, self.SPLIT))
+
+    def test_two_resync_beats_in_a_row(self):
+        _, banks = self.run_swap(self.EXAMPLE, 40, {5: 1}, resync=(2, 3))
+        self.assertEqual(self.first_target(banks), (17, (1,) * LANES))
+        # the second resync beat serves the request again, which changes nothing
+        self.assertEqual(self.served(self.EXAMPLE, 40, {5: 1}, resync=(2, 3)), [7, 8])
+        _, banks = self.run_swap(self.EXAMPLE, 40, {7: 1}, resync=(2, 3))
+        self.assertEqual(self.first_target(banks), (18, (1,) * LANES))
+
+    def test_resync_beat_with_its_own_wrap_point(self):
+        config = Config(inc=0x180000, modulus=0x1000000, init=0xE00000)
+        self.assertEqual([wraps(config.init, k, config.inc, config.modulus) for k in range(LANES)].index(True), 2)
+        _, banks = self.run_swap(config, 40, {5: 1}, resync=(2,))
+        self.assertEqual(self.first_target(banks), (17, (1,) * LANES))
+
+    def test_resync_beat_not_accepted(self):
+        valid = lambda c: int(c != 2)
+        self.assertEqual(self.served(self.EXAMPLE, 40, {5: 1}, resync=(2,), valid=valid)[0], 7)
+
+    def test_run_falls_after_a_resync_beat(self):
+        run = lambda c: int(c < 37)
+        _, banks = self.run_swap(self.EXAMPLE, 200, {40: 1}, run=run, resync=(2, 36))
+        self.assertEqual(self.first_target(banks), (51, (1,) * LANES))
+        self.assertEqual(self.served(self.EXAMPLE, 200, {40: 1}, run=run, resync=(2, 36))[0], 41)
+
+    def test_resync_after_run_falls(self):
+        run = lambda c: int(c < 40)
+        model, banks = self.run_swap(self.EXAMPLE, 200, {45: 1}, run=run, resync=(2, 50))
+        self.assertFalse(any(any(lanes) for lanes in banks.values()))
+        self.assertEqual(self.served(self.EXAMPLE, 200, {45: 1}, run=run, resync=(2, 50)), [40 + DRAIN + 1])
+        self.assertEqual(model.active_bank, 1)
+
+    def test_core_reset_drops_a_resync_beat(self):
+        # the resync beat of cycle 57 would form its lane addresses in cycle 62, inside the reset
+        config = Config(inc=0x8000, modulus=0x1000000)
+        model, banks = self.run_swap(config, 200, {30: 1}, resync=(2, 57), rst_n=lambda c: int(not 60 <= c < 66))
+        self.assertTrue(all(banks[c] == (0,) * LANES for c in banks if c < 60))
+        self.assertEqual(self.first_target(banks), (85, (1,) * LANES))
+        self.assertTrue(model.swap_done)
+
+
 class Ring(unittest.TestCase):
 
     def test_ring_list(self):
