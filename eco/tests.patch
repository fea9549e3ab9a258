diff -ruN -x __pycache__ a/tests/cases/generate.py b/tests/cases/generate.py
--- a/tests/cases/generate.py	2026-12-24 08:54:39.000000000 +0000
+++ b/tests/cases/generate.py	2026-12-24 10:36:43.786566046 +0000
@@ -489,21 +489,27 @@
     case = Case("backpressure", 8, sf_enable=0x01, threshold=0x20)
     groups = 20
     case.summary = [
-        "Report overload: SF5 only, THRESHOLD 2.0, all 16 channels with 81 windows each, round robin.",
-        "After one noise window, every channel carries a tone that moves to a new bin every four",
-        "windows (bin (3*channel + 7*group + 1) mod 32 for group 0 to 19), so each group gives one",
-        f"report with its fourth window: {groups * 16} reports, more than the 256-entry report queue holds.",
+        "Report overload: SF5 only, THRESHOLD 2.0, all 16 channels with 101 windows each, round robin.",
+        "After one noise window, every channel carries groups of a silent window (zeros) and four tone",
+        "windows, with the tone at a new bin in each group (bin (3*channel + 7*group + 1) mod 32 for",
+        "group 0 to 19). The silent window is bridged (release 2.1) and the first tone window of the",
+        "next group ends the run, so each group gives one report with its fourth tone window:",
+        f"{groups * 16} reports, more than the 256-entry report queue holds.",
         "expected.hex lists every report that the block would send without drops.",
     ]
     case.start([(model.REG_SF_ENABLE, 0x01), (model.REG_THRESHOLD, 0x20)])
     samples = {}
     for channel in range(16):
         bins = [(3 * channel + 7 * group + 1) % 32 for group in range(groups)]
-        plan = [None] + [peak_bin for peak_bin in bins for _ in range(4)]
-        samples[channel] = case.source(channel).windows(5, plan)
+        # Silence and not noise between the groups, because at THRESHOLD 2.0 a noise window
+        # can qualify at a bin next to the tone and lengthen the run.
+        source = case.source(channel)
+        samples[channel] = source.noise(32)
+        for peak_bin in bins:
+            samples[channel] += [(0, 0)] * 32 + source.windows(5, [peak_bin] * 4)
         for group, peak_bin in enumerate(bins):
-            case.expect(channel, 5, 4 * group + 4, peak_bin)
-        case.channel(channel, f"bins {bins[0]}, {bins[1]}, {bins[2]}, ... reports with windows 4, 8, ... 80")
+            case.expect(channel, 5, 5 * group + 5, peak_bin)
+        case.channel(channel, f"bins {bins[0]}, {bins[1]}, {bins[2]}, ... reports with windows 5, 10, ... 100")
     case.stream.interleave(samples)
     return case
 
@@ -512,9 +518,8 @@
     case = Case("mbist", 10, sf_enable=0x03, threshold=0x30)
     case.summary = [
         "Traffic before memory BIST is in before_bist.hex. It starts with the configuration packet",
-        "SF_ENABLE = 0x03 (SF5 and SF6) and THRESHOLD = 0x30 (3.0) on lines 2-5, and the model gives",
-        "no report for it. BIST may start at any beat after line 5, and the rest of before_bist.hex",
-        "may be left unsent, but the packet must have been sent whole.",
+        "SF_ENABLE = 0x03 (SF5 and SF6) and THRESHOLD = 0x30 (3.0) on lines 2-5. The bench sends all",
+        "of it before BIST, and the reports that it gives wait in the queue and are discarded by BIST.",
         "stimulus.hex is sent after the hand-back. The configuration registers keep SF_ENABLE = 0x03",
         "and THRESHOLD = 0x30 through BIST, and expected.hex comes from a model that starts from",
         "empty rings and cleared contexts with that configuration.",
@@ -522,18 +527,30 @@
         "After the hand-back channel 0 starts again with bin 9. With its context cleared, window 0",
         "only primes the noise mean and the report comes with window 4. A context that survived BIST",
         "would report with window 0, and rings that kept old samples would shift the windows.",
+        "Release 2.1: before BIST, channels " + ", ".join(map(str, MBIST_BRIDGED)) + " (every lane) report an SF5",
+        "preamble with window 4, which BIST discards from the queue, and end with a bridged noise window",
+        "(window 6) and half a window of noise, so their contexts hold count 3, hold-off and the miss",
+        "flag. After the hand-back they carry their tone again and must report with window 4 once more.",
     ]
     before = Stream()
     before.configure([(model.REG_SF_ENABLE, 0x03), (model.REG_THRESHOLD, 0x30)], "configuration")
-    before.interleave({
+    traffic = {
         0: case.source(100).windows(5, [None] * 2 + [9] * 3),
         6: case.source(106).noise(160),
-        9: case.source(109).noise(160),
-        15: case.source(115).noise(160),
-    })
+    }
+    for channel in MBIST_BRIDGED:
+        source = case.source(100 + channel)
+        traffic[channel] = source.windows(5, [None] + [_mbist_bin(channel)] * 5 + [None]) + source.noise(16)
+    before.interleave(traffic)
     detector = model.Detector()
-    if detector.run(before.beats):
-        raise AssertionError("the traffic before BIST must give no report")
+    found = sorted((model.decode_report(word)["partition"] * 4 + model.decode_report(word)["local_channel"],
+                    model.decode_report(word)["window"]) for word in detector.run(before.beats))
+    if found != [(channel, 4) for channel in MBIST_BRIDGED]:
+        raise AssertionError(f"the traffic before BIST gives reports {found}")
+    for channel in MBIST_BRIDGED:
+        context = detector.contexts[(channel, 5)]
+        if (context.count, context.holdoff, context.miss) != (3, 1, 1):
+            raise AssertionError(f"channel {channel} does not hold a bridged run at BIST: {context}")
     case.extra_files["before_bist.hex"] = before.beats
 
     samples = {
@@ -541,15 +558,29 @@
         6: case.source(6).windows(6, [None] + [17] * 4),
         13: case.source(13).noise(320),
     }
+    for channel in MBIST_BRIDGED:
+        samples[channel] = case.source(channel).windows(5, [_mbist_bin(channel)] * 5)
+        case.channel(channel, f"before BIST: SF5 bin {_mbist_bin(channel)}, bridged at window 6; after the hand-back: "
+                              "the same bin in windows 0-4, report with window 4")
+        case.expect(channel, 5, 4, _mbist_bin(channel))
     case.channel(0, "after the hand-back: SF5 bin 9 in windows 0-4, report with window 4")
     case.channel(6, "after the hand-back: SF6 bin 17 in windows 1-4, report with window 4")
     case.channel(13, "after the hand-back: noise only")
     case.expect(0, 5, 4, 9)
     case.expect(6, 6, 4, 17)
-    case.stream.interleave(samples)
+    case.stream.interleave(dict(sorted(samples.items())))
     return case
 
 
+# Channels that hold a bridged run at the mbist case's BIST, one or two in every lane. Channel 3
+# is left out because the mbist run disables it around BIST.
+MBIST_BRIDGED = (1, 2, 4, 5, 7, 8, 9, 10, 11, 12, 14, 15)
+
+
+def _mbist_bin(channel):
+    return (5 * channel + 2) % 32
+
+
 def lanes1():
     case = Case("lanes1", 12, lanes=1, sf_enable=0x01)
     case.summary = [
@@ -951,8 +982,84 @@
     return case
 
 
+# Release 2.1 miss flag. Each SF phase is this plan of windows for every channel: None is noise,
+# "tone" the channel's bin and "far" the bin N/2 away. The SF is turned off and on again after
+# the first TOGGLE_AFTER windows.
+BRIDGE_PLAN = (
+    [None] + ["tone"] * 3 + [None] + ["tone"] * 4       # failing window at count 3, before the first report
+    + [None, "tone", "far"] + ["tone"] * 4              # a failing and a far window, each bridged
+    + [None, None] + ["tone"] * 4                       # two failing windows in a row
+    + [None] + ["tone"] * 4                             # a failing window, then the SF toggle
+)
+BRIDGE_REPORTS = (8, 21, 26)
+TOGGLE_AFTER = 23
+BRIDGE_BINS = {9: (37, 300), 8: (29, 200), 7: (11, 90), 6: (7, 40), 5: (5, 20)}
+BRIDGE_MASKS = {9: 0x10, 8: 0x08, 7: 0x04, 6: 0x02, 5: 0x01}
+
+
+def _bridges(name, lanes):
+    # The bench holds the stream before every packet after the first until the lanes have
+    # finished their windows, so no window is open at a write and settle can be 0.
+    case = Case(name, 17, lanes=lanes, sf_enable=0x10, settle=0)
+    case.summary = [
+        "Release 2.1 miss flag in every tracker context, THRESHOLD 4.0, one SF enabled at a time from",
+        f"SF9 down to SF5. In each phase every channel runs the same plan of {len(BRIDGE_PLAN)} windows, "
+        "round robin:",
+        "noise; three tone windows; noise, which at count 3 but before the first report ends the run",
+        "as in release 2.0; four tone windows, reported with the fourth (window 8 of the phase); noise,",
+        "which is bridged; tone; a tone at the bin N/2 away, which is bridged; four tone windows, which",
+        "must not report; two noise windows, which end the run; four tone windows, reported with the",
+        "fourth (window 21); noise, which is bridged; then the SF is turned off and on again, which",
+        "clears count, hold-off and miss flag, and four tone windows report again with the fourth",
+        "(window 26).",
+        "The bench holds the stream before each packet after the first until the lanes are idle.",
+    ]
+    case.start([(model.REG_SF_ENABLE, BRIDGE_MASKS[9]), (model.REG_THRESHOLD, 0x40)])
+    served = 4 * 2 * lanes
+    sources = {channel: case.source(channel) for channel in range(16)}
+    notes = {channel: [] for channel in range(16)}
+    sent = 0
+
+    for sf in (9, 8, 7, 6, 5):
+        size = 1 << sf
+        mask = BRIDGE_MASKS[sf]
+        if sf != 9:
+            case.stream.configure([(model.REG_SF_ENABLE, mask)], f"SF_ENABLE = 0x{mask:02x}")
+        first = sent // size
+        samples = {}
+        for channel in range(16):
+            step, offset = BRIDGE_BINS[sf]
+            peak_bin = (step * channel + offset) % size
+            far_bin = (peak_bin + size // 2) % size
+            plan = [{"tone": peak_bin, "far": far_bin}.get(entry) for entry in BRIDGE_PLAN]
+            samples[channel] = sources[channel].windows(sf, plan)
+            notes[channel].append(f"SF{sf} {peak_bin}/{far_bin}")
+            if channel < served:
+                for window in BRIDGE_REPORTS:
+                    case.expect(channel, sf, (first + window) & 0xFF, peak_bin)
+        split = TOGGLE_AFTER * size
+        case.stream.interleave({channel: values[:split] for channel, values in samples.items()})
+        case.stream.configure([(model.REG_SF_ENABLE, 0x00), (model.REG_SF_ENABLE, mask)],
+                              f"SF_ENABLE = 0x00 and 0x{mask:02x}, SF{sf} off and on again")
+        case.stream.interleave({channel: values[split:] for channel, values in samples.items()})
+        sent += len(BRIDGE_PLAN) * size
+
+    for channel in range(16):
+        text = "bin/far bin " + ", ".join(notes[channel])
+        case.channel(channel, text if channel < served else text + ", dropped")
+    return case
+
+
+def bridges():
+    return _bridges("bridges", 2)
+
+
+def bridges_lanes1():
+    return _bridges("bridges_lanes1", 1)
+
+
 CASES = (preamble_sf5, preamble_sf9, preamble_all, collide, config, workload, virus, backpressure,
-         mbist, lanes1, contexts, toggles, channels, gaps)
+         mbist, lanes1, contexts, toggles, channels, gaps, bridges, bridges_lanes1)
 
 
 # Output
