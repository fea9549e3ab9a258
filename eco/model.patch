diff -ruN -x __pycache__ a/model/gifhorn_model.py b/model/gifhorn_model.py
--- a/model/gifhorn_model.py	2026-12-24 15:13:36.456189414 +0000
+++ b/model/gifhorn_model.py	2026-12-24 15:13:36.468120954 +0000
@@ -206,6 +206,7 @@
     last: int = 0
     count: int = 0
     holdoff: int = 0
+    miss: int = 0
     noise: int = 0
 
     def update(self, peak, peak_bin, mean, threshold, sf):
@@ -216,7 +217,13 @@
         agree = (peak_bin - self.last) % size in (0, 1, size - 1)
         report = None
 
-        if not qualify:
+        # A run that holds off bridges one window that would break it (release 2.1)
+        bridge = bool(self.holdoff and not self.miss and not (qualify and agree))
+        self.miss = int(bridge)
+
+        if bridge:
+            pass  # count, hold-off and last bin stay
+        elif not qualify:
             self.count = 0
             self.holdoff = 0
         elif self.count == 0 or not agree:
@@ -228,7 +235,7 @@
             report = noise
             self.holdoff = 1
 
-        if qualify:
+        if qualify and not bridge:
             self.last = peak_bin
         self.noise = mean if noise == 0 else noise + ((mean - noise) >> 3)
         _check_unsigned(self.noise, 16, "noise mean")
@@ -237,6 +244,7 @@
     def clear_run(self):
         self.count = 0
         self.holdoff = 0
+        self.miss = 0
 
 
 # Reports
diff -ruN -x __pycache__ a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-24 15:13:36.456233122 +0000
+++ b/model/test_model.py	2026-12-24 15:40:01.361993342 +0000
@@ -150,9 +150,10 @@
         self.assertEqual([index for index, _, _ in reports], [7])
 
     def test_broken_run_clears_holdoff(self):
-        windows = [(300, 3, 100)] + [(5000, 9, 250)] * 5 + [(300, 3, 100)] + [(5000, 9, 250)] * 4
+        # two failing windows, since from release 2.1 one is bridged
+        windows = [(300, 3, 100)] + [(5000, 9, 250)] * 5 + [(300, 3, 100)] * 2 + [(5000, 9, 250)] * 4
         reports, _ = self.run_windows(windows)
-        self.assertEqual([index for index, _, _ in reports], [4, 10])
+        self.assertEqual([index for index, _, _ in reports], [4, 11])
 
     def test_report_carries_the_old_noise_mean(self):
         windows = [(300, 3, 100), (5000, 9, 260), (5000, 9, 260), (5000, 9, 260), (5000, 9, 260)]
@@ -176,6 +177,83 @@
         context.update(0, 0, 0, 0x40, 5)
         self.assertEqual(context.noise, 0)
 
+    # release 2.1 miss flag
+
+    NOISE = (300, 3, 100)
+
+    @staticmethod
+    def tone(peak_bin=100):
+        return (5000, peak_bin, 250)
+
+    def example(self, inputs):
+        """The specification's example at SF7: noise in windows 0-9, then the given windows from 10 on."""
+        windows = [self.NOISE] * 10 + inputs
+        context = model.TrackerContext()
+        states = []
+        reports = []
+        for index, (peak, peak_bin, mean) in enumerate(windows):
+            if context.update(peak, peak_bin, mean, 0x40, 7) is not None:
+                reports.append(index)
+            states.append((context.count, context.holdoff, context.miss, context.last))
+        return reports, states
+
+    def test_worked_example_one_faded_window(self):
+        inputs = [self.tone()] * 6 + [self.NOISE] + [self.tone()] * 5
+        reports, states = self.example(inputs)
+        self.assertEqual(reports, [13])
+        self.assertEqual(states[13], (3, 1, 0, 100))
+        self.assertEqual(states[14:16], [(3, 1, 0, 100)] * 2)
+        self.assertEqual(states[16], (3, 1, 1, 100))
+        self.assertEqual(states[17:22], [(3, 1, 0, 100)] * 5)
+
+    def test_worked_example_two_faded_windows(self):
+        inputs = [self.tone()] * 6 + [self.NOISE] * 2 + [self.tone()] * 4
+        reports, states = self.example(inputs)
+        self.assertEqual(reports, [13, 21])
+        self.assertEqual(states[16][:3], (3, 1, 1))
+        self.assertEqual(states[17][:3], (0, 0, 0))
+        self.assertEqual([state[0] for state in states[18:21]], [1, 2, 3])
+
+    def test_worked_example_bin_that_does_not_agree(self):
+        inputs = [self.tone()] * 6 + [self.tone(140)] + [self.tone()] * 5
+        reports, states = self.example(inputs)
+        self.assertEqual(reports, [13])
+        self.assertEqual(states[16], (3, 1, 1, 100))
+        self.assertEqual(states[21], (3, 1, 0, 100))
+
+    def test_bridge_after_a_bridge_and_a_good_window(self):
+        inputs = [self.tone()] * 6 + [self.NOISE, self.tone(), self.tone(140)] + [self.tone()] * 4
+        reports, states = self.example(inputs)
+        self.assertEqual(reports, [13])
+        self.assertEqual(states[18], (3, 1, 1, 100))
+
+    def test_bin_that_does_not_agree_then_a_faded_window_ends_the_run(self):
+        inputs = [self.tone()] * 4 + [self.tone(140), self.NOISE] + [self.tone()] * 4
+        reports, states = self.example(inputs)
+        self.assertEqual(reports, [13, 19])
+        self.assertEqual(states[15], (0, 0, 0, 100))
+
+    def test_no_bridge_before_the_first_report(self):
+        inputs = [self.tone(), self.tone(), self.NOISE] + [self.tone()] * 4
+        reports, states = self.example(inputs)
+        self.assertEqual(reports, [16])
+        self.assertEqual(states[12], (0, 0, 0, 100))
+        inputs = [self.tone(), self.tone(), self.tone(140)] + [self.tone(140)] * 3
+        reports, states = self.example(inputs)
+        self.assertEqual(reports, [15])
+        self.assertEqual(states[12], (1, 0, 0, 140))
+
+    def test_bridged_window_updates_the_noise_mean(self):
+        context = model.TrackerContext(last=100, count=3, holdoff=1, noise=200)
+        context.update(300, 3, 120, 0x40, 7)
+        self.assertEqual((context.count, context.holdoff, context.miss, context.noise), (3, 1, 1, 190))
+
+    def test_clear_run_clears_the_flag(self):
+        context = model.TrackerContext(last=100, count=3, holdoff=1, miss=1, noise=200)
+        context.clear_run()
+        self.assertEqual((context.count, context.holdoff, context.miss, context.last, context.noise),
+                         (0, 0, 0, 100, 200))
+
 
 class Block(unittest.TestCase):
 
@@ -221,6 +299,56 @@
         kept.run(self.preamble_stream(0, 6, 40, 3)[:5 * 64] + channel_beats(0, [upchirp(6, 41, 30)]))
         self.assertEqual(len(kept.reports), 1)
 
+    def faded_stream(self, channel, sf, peak_bin, plan, seed=4):
+        """A channel's windows from a plan of bins, None for a window of noise alone."""
+        generator = random.Random(seed)
+        windows = [noise(sf, 6, generator) if entry is None else upchirp(sf, peak_bin, 30) for entry in plan]
+        return channel_beats(channel, windows)
+
+    def test_faded_window_inside_a_preamble_gives_one_report(self):
+        plan = [None] * 10 + [1] * 6 + [None] + [1] * 5
+        detector = model.Detector(sf_enable=0x04)
+        words = detector.run(self.faded_stream(6, 7, 100, plan))
+        self.assertEqual([model.decode_report(word)["window"] for word in words], [13])
+        plan = [None] * 10 + [1] * 6 + [None] * 2 + [1] * 4
+        detector = model.Detector(sf_enable=0x04)
+        words = detector.run(self.faded_stream(6, 7, 100, plan))
+        self.assertEqual([model.decode_report(word)["window"] for word in words], [13, 21])
+
+    def test_sf_disable_and_hand_back_clear_the_flag(self):
+        stream = self.faded_stream(2, 5, 9, [None] + [1] * 4 + [None])
+        detector = model.Detector(sf_enable=0x01)
+        detector.run(stream)
+        self.assertEqual(detector.contexts[(2, 5)].miss, 1)
+        detector.run(model.write_beats([(model.REG_SF_ENABLE, 0x00), (model.REG_SF_ENABLE, 0x01)]))
+        context = detector.contexts[(2, 5)]
+        self.assertEqual((context.count, context.holdoff, context.miss), (0, 0, 0))
+        words = detector.run(self.faded_stream(2, 5, 9, [1] * 4))
+        self.assertEqual([model.decode_report(word)["window"] for word in words], [9])
+
+        detector = model.Detector(sf_enable=0x01)
+        detector.run(stream)
+        detector.hand_back()
+        self.assertEqual(detector.contexts[(2, 5)], model.TrackerContext())
+
+    def test_held_run_across_a_channel_disable(self):
+        # Design review R49: the context is kept across the gap, so the noise window that spans
+        # it is bridged and a new preamble within one bin of the old one continues the run.
+        generator = random.Random(6)
+        reports = {}
+        for new_bin in (10, 11, 25):
+            detector = model.Detector(sf_enable=0x01)
+            first = channel_beats(3, [noise(5, 6, generator)] + [upchirp(5, 10, 30)] * 5)
+            gap = noise(5, 6, generator)
+            second = channel_beats(3, [gap[:16]])
+            second += model.write_beats([(model.REG_CHANNEL_ENABLE, 0xFFF7)])
+            second += channel_beats(3, [upchirp(5, 3, 30)] * 2)
+            second += model.write_beats([(model.REG_CHANNEL_ENABLE, 0xFFFF)])
+            second += channel_beats(3, [gap[16:]] + [upchirp(5, new_bin, 30)] * 5)
+            words = detector.run(first + second)
+            reports[new_bin] = [model.decode_report(word)["window"] for word in words]
+        self.assertEqual(reports, {10: [4], 11: [4], 25: [4, 10]})
+
     def test_disabled_sf_is_not_processed(self):
         detector = model.Detector(sf_enable=0x01)
         self.assertEqual(detector.run(self.preamble_stream(2, 6, 20, 6)), [])
@@ -359,9 +487,9 @@
         for name in names:
             with self.subTest(case=name):
                 folder = os.path.join(CASES, name)
-                lanes = 1 if name == "lanes1" else 2
+                lanes = 1 if name.endswith("lanes1") else 2
                 detector = model.Detector(lanes=lanes)
-                if name == "mbist":
+                if os.path.exists(os.path.join(folder, "before_bist.hex")):
                     detector.run(model.read_stimulus(os.path.join(folder, "before_bist.hex")))
                     detector.hand_back()
                     detector.reports.clear()
