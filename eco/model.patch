diff -ruN a/model/gifhorn_model.py b/model/gifhorn_model.py
--- a/model/gifhorn_model.py	2026-12-23 17:09:26.535168428 +0000
+++ b/model/gifhorn_model.py	2026-12-23 17:11:26.229173924 +0000
@@ -17,9 +17,11 @@
 REG_THRESHOLD = 0x01
 REG_CONTROL = 0x02
 REG_STATUS_REQUEST = 0x03
+REG_CHANNEL_ENABLE = 0x04
 
 SF_ENABLE_RESET = 0x1F
 THRESHOLD_RESET = 0x40
+CHANNEL_ENABLE_RESET = 0xFFFF
 
 REPORT_PREAMBLE = 0
 REPORT_STATUS = 1
@@ -251,16 +253,18 @@
             | ((window & 0xFF) << 5) | drops)
 
 
-def status_report(unserved, errors):
+def status_report(unserved, errors, disabled=0):
     _check_unsigned(unserved, 16, "unserved count")
     _check_unsigned(errors, 16, "error count")
-    return (REPORT_STATUS << 62) | (unserved << 32) | (errors << 16)
+    _check_unsigned(disabled, 16, "disabled count")
+    return (REPORT_STATUS << 62) | (unserved << 32) | (errors << 16) | disabled
 
 
 def decode_report(word):
     kind = word >> 62
     if kind == REPORT_STATUS:
-        return {"kind": "status", "unserved": (word >> 32) & 0xFFFF, "errors": (word >> 16) & 0xFFFF}
+        return {"kind": "status", "unserved": (word >> 32) & 0xFFFF, "errors": (word >> 16) & 0xFFFF,
+                "disabled": word & 0xFFFF}
     if kind != REPORT_PREAMBLE:
         return {"kind": f"unknown {kind}"}
     return {
@@ -279,7 +283,8 @@
 def format_report(word, channels_per_partition=4):
     fields = decode_report(word)
     if fields["kind"] == "status":
-        return f"{word:016x} status unserved={fields['unserved']} errors={fields['errors']}"
+        return (f"{word:016x} status unserved={fields['unserved']} errors={fields['errors']} "
+                f"disabled={fields['disabled']}")
     if fields["kind"] != "preamble":
         return f"{word:016x} {fields['kind']}"
     channel = fields["partition"] * channels_per_partition + fields["local_channel"]
@@ -377,9 +382,11 @@
     sf_enable: int = SF_ENABLE_RESET
     threshold: int = THRESHOLD_RESET
     control: int = 0
+    channel_enable: int = CHANNEL_ENABLE_RESET
     job_filter: object = None
     unserved_beats: int = 0
     config_errors: int = 0
+    disabled_beats: int = 0
     reports: list = field(default_factory=list)
     jobs: list = field(default_factory=list)
     windows: list = field(default_factory=list)
@@ -417,6 +424,9 @@
             self._configuration_beat(beat)
         elif beat.tid >= self.served_channels:
             self.unserved_beats = min(self.unserved_beats + 1, COUNTER_LIMIT)
+        # The partition never sees the beat, so the channel's ring and window counts stand still
+        elif not self.channel_enable >> beat.tid & 1:
+            self.disabled_beats = min(self.disabled_beats + 1, COUNTER_LIMIT)
         else:
             self._sample(beat.tid, beat.tdata)
         self.position += 1
@@ -471,9 +481,14 @@
             self.control = value & 1
         elif address == REG_STATUS_REQUEST:
             old_value = None
-            self.reports.append((STATUS_KEY, status_report(self.unserved_beats, self.config_errors)))
+            self.reports.append((STATUS_KEY, status_report(self.unserved_beats, self.config_errors,
+                                                           self.disabled_beats)))
             self.unserved_beats = 0
             self.config_errors = 0
+            self.disabled_beats = 0
+        elif address == REG_CHANNEL_ENABLE:
+            old_value = self.channel_enable
+            self.channel_enable = value & 0xFFFF
         else:
             self._error()
             return
@@ -546,6 +561,8 @@
         detector.sf_enable = arguments.sf_enable
     if arguments.threshold is not None:
         detector.threshold = arguments.threshold
+    if arguments.channel_enable is not None:
+        detector.channel_enable = arguments.channel_enable
     return detector
 
 
@@ -554,8 +571,9 @@
     detector.run(read_stimulus(arguments.stimulus))
     for word in detector.report_words():
         print(format_report(word, detector.channels_per_partition))
-    print(f"# {len(detector.reports)} reports, {detector.unserved_beats} unserved beats and "
-          f"{detector.config_errors} configuration errors not yet reported")
+    print(f"# {len(detector.reports)} reports, {detector.unserved_beats} unserved beats, "
+          f"{detector.config_errors} configuration errors and {detector.disabled_beats} beats of "
+          f"disabled channels not yet reported")
     return 0
 
 
@@ -618,6 +636,8 @@
                              help="SF_ENABLE in force at the start (reset value otherwise)")
         command.add_argument("--threshold", type=lambda text: int(text, 0),
                              help="THRESHOLD in force at the start (reset value otherwise)")
+        command.add_argument("--channel-enable", type=lambda text: int(text, 0),
+                             help="CHANNEL_ENABLE in force at the start (reset value otherwise)")
     run.set_defaults(handler=_command_run)
     job.add_argument("--channel", type=int, required=True)
     job.add_argument("--sf", type=int, required=True, choices=SPREADING_FACTORS)
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-23 17:09:26.535798951 +0000
+++ b/model/test_model.py	2026-12-23 17:54:54.370721937 +0000
@@ -202,7 +202,7 @@
         words = detector.run(stream)
         fields = [model.decode_report(word) for word in words]
         self.assertEqual((fields[0]["partition"], fields[0]["local_channel"]), (3, 0))
-        self.assertEqual(fields[1], {"kind": "status", "unserved": 7 * 32, "errors": 0})
+        self.assertEqual(fields[1], {"kind": "status", "unserved": 7 * 32, "errors": 0, "disabled": 0})
 
         detector = model.Detector(lanes=3, sf_enable=0x01)
         fields = [model.decode_report(word) for word in detector.run(stream)]
@@ -259,6 +259,83 @@
         self.assertEqual(model.encode_beat(model.sample_beat(2, -1, 5)), 0x02FF05)
 
 
+class ChannelEnable(unittest.TestCase):
+
+    def preamble(self, sf, peak_bin):
+        generator = random.Random(11)
+        windows = [noise(sf, 6, generator) for _ in range(2)]
+        windows += [upchirp(sf, peak_bin, 30) for _ in range(4)]
+        return [sample for window in windows for sample in window]
+
+    def status(self, word):
+        fields = model.decode_report(word)
+        return fields["unserved"], fields["errors"], fields["disabled"]
+
+    def test_disabled_samples_are_counted_and_cleared(self):
+        stream = model.write_beats([(model.REG_CHANNEL_ENABLE, 0xFFFF & ~(1 << 3))])
+        stream += [model.sample_beat(channel, 1, -1) for channel in (3, 4, 3, 3)]
+        stream += model.write_beats([(model.REG_STATUS_REQUEST, 0)])
+        stream += [model.sample_beat(3, 2, 2)]
+        stream += model.write_beats([(model.REG_STATUS_REQUEST, 0)])
+        detector = model.Detector()
+        words = detector.run(stream)
+        self.assertEqual([self.status(word) for word in words], [(0, 0, 3), (0, 0, 1)])
+        self.assertEqual(len(detector.histories[3]), 0)
+        self.assertEqual(len(detector.histories[4]), 1)
+
+    def test_write_takes_effect_at_its_data_beat(self):
+        address, data = model.write_beats([(model.REG_CHANNEL_ENABLE, 0xFFFE)])
+        stream = [model.sample_beat(0, 1, 1), address, model.sample_beat(0, 2, 2), data, model.sample_beat(0, 3, 3)]
+        address, data = model.write_beats([(model.REG_CHANNEL_ENABLE, 0xFFFF)])
+        stream += [model.sample_beat(0, 4, 4), address, model.sample_beat(0, 5, 5), data, model.sample_beat(0, 6, 6)]
+        detector = model.Detector()
+        detector.run(stream)
+        self.assertEqual(detector.histories[0], [(1, 1), (2, 2), (6, 6)])
+        self.assertEqual(detector.disabled_beats, 3)
+
+    def test_windows_continue_across_the_gap(self):
+        received = self.preamble(5, 21)
+        stream = channel_beats(6, [received[:5 * 32 + 16]])
+        stream += model.write_beats([(model.REG_CHANNEL_ENABLE, 0xFFBF)])
+        stream += [model.sample_beat(6, 127, -128)] * 40
+        stream += model.write_beats([(model.REG_CHANNEL_ENABLE, 0xFFFF)])
+        stream += channel_beats(6, [received[5 * 32 + 16:]])
+        gap = model.Detector(sf_enable=0x01)
+        words = gap.run(stream)
+        plain = model.Detector(sf_enable=0x01)
+        self.assertEqual(words[:1], plain.run(channel_beats(6, [received])))
+        self.assertEqual(model.decode_report(words[0])["window"], 5)
+
+    def test_count_saturates(self):
+        detector = model.Detector(channel_enable=0)
+        stream = [model.sample_beat(channel % 16, 0, 0) for channel in range(model.COUNTER_LIMIT + 5)]
+        stream += model.write_beats([(model.REG_STATUS_REQUEST, 0)] * 2)
+        self.assertEqual([self.status(word) for word in detector.run(stream)],
+                         [(0, 0, model.COUNTER_LIMIT), (0, 0, 0)])
+
+    def test_addresses_above_the_register_are_errors(self):
+        stream = model.write_beats([(0x05, 0), (0x80, 0), (0xFF, 0)])
+        stream += [model.Beat(1, 0, 0, 0x0104), model.Beat(1, 0, 0, 0x0000)]
+        stream += [model.Beat(1, 1, 0, 0x0004)]
+        stream += model.write_beats([(model.REG_STATUS_REQUEST, 0)])
+        detector = model.Detector()
+        words = detector.run(stream)
+        self.assertEqual(detector.channel_enable, model.CHANNEL_ENABLE_RESET)
+        self.assertEqual([self.status(word) for word in words], [(0, 5, 0)])
+
+    def test_unserved_channel_stays_unserved(self):
+        detector = model.Detector(lanes=1, channel_enable=0x7FFE)
+        stream = [model.sample_beat(channel, 0, 0) for channel in (0, 15, 15, 1)]
+        stream += model.write_beats([(model.REG_STATUS_REQUEST, 0)])
+        self.assertEqual([self.status(word) for word in detector.run(stream)], [(2, 0, 1)])
+
+    def test_hand_back_keeps_the_register_and_counts(self):
+        detector = model.Detector(channel_enable=0xFFFD)
+        detector.run([model.sample_beat(1, 0, 0)] * 3)
+        detector.hand_back()
+        self.assertEqual((detector.channel_enable, detector.disabled_beats), (0xFFFD, 3))
+
+
 class GeneratedCases(unittest.TestCase):
     """Every committed case must still match the model."""
 
