--- a/tests/cases/generate.py	2026-12-24 15:13:36.459824439 +0000
+++ b/tests/cases/generate.py	2026-12-24 16:26:27.543159936 +0000
@@ -488,33 +488,50 @@
 def backpressure():
     case = Case("backpressure", 8, sf_enable=0x01, threshold=0x20)
     groups = 20
+    windows = 1 + 5 * groups + 5 * len(BACKPRESSURE_FADES)
     case.summary = [
-        "Report overload: SF5 only, THRESHOLD 2.0, all 16 channels with 81 windows each, round robin.",
-        "After one noise window, every channel carries a tone that moves to a new bin every four",
-        "windows (bin (3*channel + 7*group + 1) mod 32 for group 0 to 19), so each group gives one",
-        f"report with its fourth window: {groups * 16} reports, more than the 256-entry report queue holds.",
+        f"Report overload: SF5 only, THRESHOLD 2.0, all 16 channels with {windows} windows each, round robin.",
+        "After one noise window, every channel carries groups of a silent window (zeros) and four tone",
+        "windows, with the tone at a new bin in each group (bin (3*channel + 7*group + 1) mod 32 for",
+        "group 0 to 19). The silent window is bridged (release 2.1) and the first tone window of the",
+        "next group ends the run, so each group gives one report with its fourth tone window:",
+        f"{groups * 16} reports, more than the 256-entry report queue holds.",
+        f"In groups {BACKPRESSURE_FADES[0]} to {BACKPRESSURE_FADES[-1]}, which end as the queue fills up, a silent window (a fade,",
+        "bridged) and four more tone windows at the same bin follow the four tone windows. They must not",
+        "report again although the group's report was dropped (release 2.0 reported the bin again).",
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
+        window = 1
         for group, peak_bin in enumerate(bins):
-            case.expect(channel, 5, 4 * group + 4, peak_bin)
-        case.channel(channel, f"bins {bins[0]}, {bins[1]}, {bins[2]}, ... reports with windows 4, 8, ... 80")
+            samples[channel] += [(0, 0)] * 32 + source.windows(5, [peak_bin] * 4)
+            case.expect(channel, 5, window + 4, peak_bin)
+            window += 5
+            if group in BACKPRESSURE_FADES:
+                samples[channel] += [(0, 0)] * 32 + source.windows(5, [peak_bin] * 4)
+                window += 5
+        case.channel(channel, f"bins {bins[0]}, {bins[1]}, {bins[2]}, ... one report in each group")
     case.stream.interleave(samples)
     return case
 
 
+# Groups of the backpressure case with a fade after their report
+BACKPRESSURE_FADES = (16, 17, 18, 19)
+
+
 def mbist():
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
@@ -522,18 +539,35 @@
         "After the hand-back channel 0 starts again with bin 9. With its context cleared, window 0",
         "only primes the noise mean and the report comes with window 4. A context that survived BIST",
         "would report with window 0, and rings that kept old samples would shift the windows.",
+        "Release 2.1: before BIST, channels " + ", ".join(map(str, MBIST_BRIDGED)) + " report an SF5 preamble with",
+        "window 4, which BIST discards from the queue. Channels " + ", ".join(map(str, MBIST_MISSED)) + " (every partition) end",
+        "with a bridged noise window (window 6) and half a window of noise, so their contexts hold count",
+        "3, hold-off and the miss flag. The others (" + ", ".join(map(str, sorted(set(MBIST_BRIDGED) - set(MBIST_MISSED))))
+        + ") end with a sixth tone window and half a",
+        "window of noise, so they hold count 3 and hold-off with the flag clear. After the hand-back",
+        "they all carry their tone again and must report with window 4 once more.",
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
+        last = None if channel in MBIST_MISSED else _mbist_bin(channel)
+        traffic[channel] = source.windows(5, [None] + [_mbist_bin(channel)] * 5 + [last]) + source.noise(16)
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
+        miss = int(channel in MBIST_MISSED)
+        if (context.count, context.holdoff, context.miss) != (3, 1, miss):
+            raise AssertionError(f"channel {channel} does not hold count 3, hold-off and flag {miss} at BIST: {context}")
     case.extra_files["before_bist.hex"] = before.beats
 
     samples = {
@@ -541,15 +575,32 @@
         6: case.source(6).windows(6, [None] + [17] * 4),
         13: case.source(13).noise(320),
     }
+    for channel in MBIST_BRIDGED:
+        samples[channel] = case.source(channel).windows(5, [_mbist_bin(channel)] * 5)
+        held = "bridged at window 6" if channel in MBIST_MISSED else "held with the flag clear at window 6"
+        case.channel(channel, f"before BIST: SF5 bin {_mbist_bin(channel)}, {held}; after the hand-back: "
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
 
 
+# Channels that hold a run with hold-off set at the mbist case's BIST, one or two in every lane,
+# and those of them whose miss flag is set. Channel 3 is left out because the mbist run disables
+# it around BIST.
+MBIST_BRIDGED = (1, 2, 4, 5, 7, 8, 9, 10, 11, 12, 14, 15)
+MBIST_MISSED = (1, 4, 7, 8, 9, 10, 12, 14)
+
+
+def _mbist_bin(channel):
+    return (5 * channel + 2) % 32
+
+
 def lanes1():
     case = Case("lanes1", 12, lanes=1, sf_enable=0x01)
     case.summary = [
@@ -951,15 +1002,348 @@
     return case
 
 
+# Release 2.1 miss flag. Each SF phase is this plan of windows for every channel: None is noise,
+# "tone" the channel's bin, a number a tone that many bins above it and "far" the bin N/2 away.
+# The SF is turned off and on again after each window count in BRIDGE_TOGGLES.
+BRIDGE_PLAN = (
+    [None] + ["tone"] * 3 + [None] + ["tone"] * 4       # failing window at count 3, before the first report
+    + [None, "tone", "far"] + ["tone"] * 4              # a failing and a far window, each bridged
+    + [None, None] + ["tone"] * 4                       # two failing windows in a row
+    + [None] + ["tone"] * 4                             # a failing window, then the SF toggle (flag set)
+    + ["tone"] + ["tone"] * 4                           # a held window, then the SF toggle (flag clear)
+    + [1, 2, 3, 3, 3, 3]                                # held windows that move the last bin
+    + ["far", None] + ["tone"] * 4                      # a far window, then a failing one
+    + ["tone", None] + ["tone"] * 4                     # a failing window after a held one
+)
+BRIDGE_REPORTS = (8, 21, 26, 31, 43)
+BRIDGE_TOGGLES = (23, 28)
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
+        "(window 26); one more tone window, which holds off with the flag clear; the SF off and on",
+        "again; four tone windows, reported with the fourth (window 31); six held windows at 1, 2, 3, 3,",
+        "3 and 3 bins above the tone, which move the last bin and must not report; a window at the bin",
+        "N/2 away and a noise window, which end the run; four tone windows, reported with the fourth",
+        "(window 43); a tone window, a bridged noise window and four tone windows, which must not report.",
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
+            named = {"tone": peak_bin, "far": far_bin}
+            plan = [(peak_bin + entry) % size if isinstance(entry, int) else named.get(entry) for entry in BRIDGE_PLAN]
+            samples[channel] = sources[channel].windows(sf, plan)
+            notes[channel].append(f"SF{sf} {peak_bin}/{far_bin}")
+            if channel < served:
+                for window in BRIDGE_REPORTS:
+                    case.expect(channel, sf, (first + window) & 0xFF, peak_bin)
+        start = 0
+        for toggle in BRIDGE_TOGGLES:
+            split = toggle * size
+            case.stream.interleave({channel: values[start:split] for channel, values in samples.items()})
+            case.stream.configure([(model.REG_SF_ENABLE, 0x00), (model.REG_SF_ENABLE, mask)],
+                                  f"SF_ENABLE = 0x00 and 0x{mask:02x}, SF{sf} off and on again")
+            start = split
+        case.stream.interleave({channel: values[start:] for channel, values in samples.items()})
+        sent += len(BRIDGE_PLAN) * size
+
+    for channel in range(16):
+        text = "bin/far bin " + ", ".join(notes[channel])
+        case.channel(channel, text if channel < served else text + ", dropped")
+    return case
+
+
+# The specification's example at SF7 and its variants, one channel each: windows 0 to 9 hold
+# noise and windows 10 to 21 a tone, with the listed windows replaced (None is noise, "far" the
+# far bin, a number a tone that many bins above the channel's), and the windows of the expected
+# reports. At SF7 the tone is at bin 100 and the far bin is 140, as in the specification.
+EXAMPLE_PLANS = {
+    0: ({}, (13,), "the tone alone"),
+    1: ({16: None}, (13,), "window 16 fades"),
+    2: ({16: None, 17: None}, (13, 21), "windows 16 and 17 fade"),
+    3: ({16: "far"}, (13,), "window 16 at the far bin"),
+    4: ({12: None}, (16,), "window 12 fades, before the first report"),
+    5: ({12: "far"}, (16,), "window 12 at the far bin, before the first report"),
+    6: ({16: "far", 17: None}, (13, 21), "window 16 at the far bin, window 17 fades"),
+    7: ({16: None, 18: "far"}, (13,), "window 16 fades, window 18 at the far bin"),
+    8: ({16: None, 17: "far"}, (13, 21), "window 16 fades, window 17 at the far bin"),
+    9: ({14: None, 20: None}, (13,), "windows 14 and 20 fade"),
+    10: ({window: window - 13 for window in range(14, 22)}, (13,), "the tone moves up one bin a window from window 14"),
+    14: ({15: None}, (13,), "window 15 fades, after a held window"),
+}
+EXAMPLE_WINDOWS = 22
+
+
+def _example_plan(variant, tone, far, size):
+    changes = EXAMPLE_PLANS[variant][0]
+    plan = [None] * 10
+    for window in range(10, EXAMPLE_WINDOWS):
+        entry = changes.get(window, 0)
+        plan.append(entry if entry is None else far if entry == "far" else (tone + entry) % size)
+    return plan
+
+
+# Held runs across a channel disable: bin 60 in windows 10 to 15, noise in window 16 with the
+# disable in its middle, and a new preamble at the given bin in windows 17 to 22
+DISABLE_PLANS = {11: 61, 12: 59, 13: 124}
+DISABLE_ROUNDS = 6
+
+
+def _bridge_examples(name, lanes):
+    case = Case(name, 18, lanes=lanes, sf_enable=0x04)
+    served = 4 * 2 * lanes
+    case.summary = [
+        "Release 2.1 miss flag, directed: the specification's example (section \"Tracker rule\") and its",
+        "variants at SF7 only, THRESHOLD 4.0. Each of channels 0 to 10 and 14 has noise in windows 0-9",
+        "and a tone at bin 100 in windows 10-21, with some windows replaced as listed below (the far bin",
+        "is 140). Channels 11",
+        "to 13 hold a run at bin 60 (windows 10-15, reported with window 13), get noise in window 16 and",
+        "are disabled together in its middle for " + str(DISABLE_ROUNDS) + " rounds of full-scale beats, which are dropped,",
+        "and then carry a new preamble at bin 61, 59 or 124 in windows 17-22. Window 16, which spans the",
+        "gap, fails and is bridged, so the new preamble within one bin of the old one continues the held",
+        "run and is never reported (release 2.0 reported it with window 20), while the one at bin 124",
+        "ends the run and is reported with window 20. Channel 15 carries noise.",
+    ]
+    case.start([(model.REG_SF_ENABLE, 0x04), (model.REG_THRESHOLD, 0x40)])
+    size = 1 << 7
+    samples = {}
+    for channel, (_, reports, text) in EXAMPLE_PLANS.items():
+        plan = _example_plan(channel, 100, 140, size)
+        samples[channel] = case.source(channel).windows(7, plan)
+        if channel < served:
+            for window in reports:
+                case.expect(channel, 7, window, plan[window])
+        case.channel(channel, f"{text}, report" + ("s" if len(reports) > 1 else "") + " with window "
+                     + " and ".join(map(str, reports)))
+    for channel, new_bin in DISABLE_PLANS.items():
+        source = case.source(channel)
+        samples[channel] = source.windows(7, [None] * 10 + [60] * 6 + [None] + [new_bin] * 6)
+        if channel < served:
+            case.expect(channel, 7, 13, 60)
+        if abs(new_bin - 60) > 1:
+            if channel < served:
+                case.expect(channel, 7, 20, new_bin)
+            case.channel(channel, f"bin 60, noise and the disable in window 16, bin {new_bin} from window 17, reports with windows 13 and 20")
+        else:
+            case.channel(channel, f"bin 60, noise and the disable in window 16, bin {new_bin} from window 17, report with window 13 only")
+    samples[15] = case.source(15).noise(22 * size)
+    case.channel(15, "noise")
+
+    disabled = sum(1 << channel for channel in DISABLE_PLANS)
+    disable_at = 16 * size + size // 2
+    longest = max(len(values) for values in samples.values())
+    for index in range(longest):
+        if index == disable_at:
+            case.stream.configure([(model.REG_CHANNEL_ENABLE, 0xFFFF & ~disabled)],
+                                  "CHANNEL_ENABLE = 0x%04x, channels 11 to 13 off" % (0xFFFF & ~disabled))
+            for junk in range(DISABLE_ROUNDS):
+                for channel in DISABLE_PLANS:
+                    case.stream.beats.append(model.sample_beat(channel, *FULL_SCALE_CYCLE[(junk + channel) % 3]))
+            case.stream.configure([(model.REG_CHANNEL_ENABLE, 0xFFFF)], "CHANNEL_ENABLE = 0xffff, all on again")
+        for channel, values in samples.items():
+            if index < len(values):
+                case.stream.beats.append(model.sample_beat(channel, *values[index]))
+    return case
+
+
+# Rounds of the example's variants at SF5, with each variant on every lane
+ROUND_VARIANTS = sorted(EXAMPLE_PLANS)
+ROUNDS = len(ROUND_VARIANTS) // 2
+
+
+def _bridge_rounds(name, lanes):
+    case = Case(name, 21, lanes=lanes, sf_enable=0x01)
+    served = 4 * 2 * lanes
+    size = 1 << 5
+    case.summary = [
+        f"Release 2.1 miss flag: the {len(ROUND_VARIANTS)} variants of the specification's example that the bridge_examples case",
+        f"runs at SF7, here at SF5 only and THRESHOLD 4.0, in {ROUNDS} rounds of {EXAMPLE_WINDOWS} windows. In round r channel c",
+        f"runs variant (c + 2r) mod {len(ROUND_VARIANTS)} of the list below, so that every variant runs on every lane. A round is",
+        "noise in windows 0-9 and a tone in windows 10-21 with the variant's windows replaced; the tone",
+        "is at bin (7c + 5r + 3) mod 32 and the far bin 16 above it. The noise at the start of each round",
+        "ends whatever run the round before left.",
+        "Variants: " + "; ".join(f"{variant}: {EXAMPLE_PLANS[variant][2]}" for variant in ROUND_VARIANTS) + ".",
+    ]
+    case.start([(model.REG_SF_ENABLE, 0x01), (model.REG_THRESHOLD, 0x40)])
+    samples = {channel: [] for channel in range(16)}
+    notes = {channel: [] for channel in range(16)}
+    for round_index in range(ROUNDS):
+        for channel in range(16):
+            variant = ROUND_VARIANTS[(channel + 2 * round_index) % len(ROUND_VARIANTS)]
+            tone = (7 * channel + 5 * round_index + 3) % size
+            plan = _example_plan(variant, tone, (tone + size // 2) % size, size)
+            samples[channel] += case.source(100 * round_index + channel).windows(5, plan)
+            notes[channel].append(str(variant))
+            if channel < served:
+                for window in EXAMPLE_PLANS[variant][1]:
+                    case.expect(channel, 5, EXAMPLE_WINDOWS * round_index + window, plan[window])
+    for channel in range(16):
+        text = "variants " + ", ".join(notes[channel])
+        case.channel(channel, text if channel < served else text + ", dropped")
+    case.stream.interleave(samples)
+    return case
+
+
+# SF disable against a window's tracker update (release 2.1): the channel, its plan at SF5 (None is
+# noise, 1 the tone) and the window after which the bench sends SF_ENABLE = 0x00 and 0x01
+CLEAR_SWEEP = {
+    0: ([None] + [1] * 5 + [1] * 4, 5),          # held run, flag clear at the toggle window
+    5: ([None] + [1] * 4 + [None, 1] + [1] * 4, 6),   # held run, flag set at the toggle window
+}
+CLEAR_SWEEP_BINS = {0: 11, 5: 23}
+
+
+def clear_sweep():
+    # The bench drains the lanes before each toggle window ends and accepts every order of the
+    # toggle and that window, so settle can be 0.
+    case = Case("clear_sweep", 19, sf_enable=0x01, settle=0)
+    case.summary = [
+        "Release 2.1: SF disable in the cycle of a context's window end, SF5 only, THRESHOLD 4.0. The bench",
+        "sends the samples of channel 0 and then those of channel 5, and SF_ENABLE = 0x00 and 0x01 after",
+        "the last sample of the toggle window, at a delay that it sweeps from reset to reset. Channel 0",
+        "reports with window 4 and holds off with the flag clear at window 5, channel 5 reports with",
+        "window 4, bridges window 5 and holds off with the flag set at window 6. The toggle window is a",
+        "tone that agrees, so a clear that lost to its update would leave the run held and give no second",
+        "report. expected.hex holds the reports of a toggle after the window's update, late.hex those of",
+        "a toggle before it (the window counts after the clear) and dropped.hex those of a toggle at the",
+        "job's start (the window is not processed).",
+    ]
+    case.start([(model.REG_SF_ENABLE, 0x01), (model.REG_THRESHOLD, 0x40)])
+    size = 1 << 5
+    for channel, (plan, toggle) in CLEAR_SWEEP.items():
+        peak_bin = CLEAR_SWEEP_BINS[channel]
+        samples = case.source(channel).windows(5, [None if entry is None else peak_bin for entry in plan])
+        split = (toggle + 1) * size
+        case.stream.interleave({channel: samples[:split]})
+        case.stream.configure([(model.REG_SF_ENABLE, 0x00), (model.REG_SF_ENABLE, 0x01)],
+                              f"SF_ENABLE = 0x00 and 0x01 after window {toggle} of channel {channel}")
+        case.stream.interleave({channel: samples[split:]})
+        case.expect(channel, 5, 4, peak_bin)
+        case.expect(channel, 5, len(plan) - 1, peak_bin)
+        case.channel(channel, f"bin {peak_bin}, toggle after window {toggle}, reports with windows 4 and {len(plan) - 1}")
+    return case
+
+
+def clear_sweep_variants(case, detector):
+    """Reports of the sweep's channels when the toggle window counts after the clear, or not at all."""
+    variants = {"late.hex": [], "dropped.hex": []}
+    for channel, (plan, toggle) in CLEAR_SWEEP.items():
+        records = [record for record in detector.windows if record.channel == channel and record.sf == 5]
+        partition, local_channel, _ = detector.placement(channel)
+        for name, clears, moved in (("late.hex", {toggle: 1}, None),
+                                    ("dropped.hex", {toggle + 1: 1}, {toggle: (False, case.threshold)})):
+            for window, peak_bin, peak, noise in _replay(detector, records, clears, moved):
+                variants[name].append(model.preamble_report(partition, local_channel, 5, peak_bin, peak, noise, window))
+    return variants
+
+
+def bist_lanes1():
+    case = Case("bist_lanes1", 20, lanes=1, sf_enable=0x01)
+    bins = {channel: (7 * channel + 3) % 32 for channel in range(8)}
+    missed = (0, 3, 4, 7)
+    case.summary = [
+        "Release 2.1 miss flag across a memory BIST on a LANES = 1 build, SF5 only, THRESHOLD 4.0.",
+        "before_bist.hex sets SF_ENABLE = 0x01 and THRESHOLD = 0x40, and channels 0 to 7 each report an",
+        "SF5 preamble with window 4 and hold off at BIST. Channels " + ", ".join(map(str, missed)) + " (one in every partition)",
+        "end with a bridged noise window (window 6) and half a window of noise, so their flag is set;",
+        "the others end with a sixth tone window and half a window of noise, so their flag is clear.",
+        "stimulus.hex is sent after the hand-back, which clears every context: the same tone again",
+        "in windows 0-4, where window 0 only primes the noise mean, and a report with window 4.",
+    ]
+    before = Stream()
+    before.configure([(model.REG_SF_ENABLE, 0x01), (model.REG_THRESHOLD, 0x40)], "configuration")
+    traffic = {}
+    for channel, peak_bin in bins.items():
+        source = case.source(100 + channel)
+        last = None if channel in missed else peak_bin
+        traffic[channel] = source.windows(5, [None] + [peak_bin] * 5 + [last]) + source.noise(16)
+    before.interleave(traffic)
+    detector = model.Detector(lanes=1)
+    found = sorted((model.decode_report(word)["partition"] * 2 + model.decode_report(word)["local_channel"],
+                    model.decode_report(word)["window"]) for word in detector.run(before.beats))
+    if found != [(channel, 4) for channel in bins]:
+        raise AssertionError(f"the traffic before BIST gives reports {found}")
+    for channel in bins:
+        context = detector.contexts[(channel, 5)]
+        if (context.count, context.holdoff, context.miss) != (3, 1, int(channel in missed)):
+            raise AssertionError(f"channel {channel} does not hold its run at BIST: {context}")
+    case.extra_files["before_bist.hex"] = before.beats
+
+    samples = {}
+    for channel, peak_bin in bins.items():
+        samples[channel] = case.source(channel).windows(5, [peak_bin] * 5)
+        held = "bridged at window 6" if channel in missed else "held with the flag clear at window 6"
+        case.channel(channel, f"before BIST: bin {peak_bin}, {held}; after the hand-back: the same bin in windows "
+                              "0-4, report with window 4")
+        case.expect(channel, 5, 4, peak_bin)
+    case.stream.interleave(samples)
+    return case
+
+
+def bridges():
+    return _bridges("bridges", 2)
+
+
+def bridge_examples():
+    return _bridge_examples("bridge_examples", 2)
+
+
+def bridge_examples_lanes1():
+    return _bridge_examples("bridge_examples_lanes1", 1)
+
+
+def bridge_rounds():
+    return _bridge_rounds("bridge_rounds", 2)
+
+
+def bridge_rounds_lanes1():
+    return _bridge_rounds("bridge_rounds_lanes1", 1)
+
+
+def bridges_lanes1():
+    return _bridges("bridges_lanes1", 1)
+
+
 CASES = (preamble_sf5, preamble_sf9, preamble_all, collide, config, workload, virus, backpressure,
-         mbist, lanes1, contexts, toggles, channels, gaps)
+         mbist, lanes1, contexts, toggles, channels, gaps, bridges, bridges_lanes1,
+         bridge_examples, bridge_examples_lanes1, bridge_rounds, bridge_rounds_lanes1, clear_sweep,
+         bist_lanes1)
 
 
 # Output
 
 def evaluate(case):
     detector = model.Detector(lanes=case.lanes, sf_enable=case.sf_enable, threshold=case.threshold)
-    if case.name == "mbist":
+    if "before_bist.hex" in case.extra_files:
         before = model.Detector(lanes=case.lanes)
         before.run(case.extra_files["before_bist.hex"])
         if (before.sf_enable, before.threshold, before.expect_data) != (case.sf_enable, case.threshold, False):
@@ -996,6 +1380,9 @@
     write_hex(os.path.join(folder, "expected.hex"), detector.report_words(), 16)
     for name, beats in case.extra_files.items():
         write_hex(os.path.join(folder, name), map(model.encode_beat, beats), 6)
+    if case.name == "clear_sweep":
+        for name, words in clear_sweep_variants(case, detector).items():
+            write_hex(os.path.join(folder, name), words, 16)
 
     words = detector.report_words()
     preambles = sum(1 for word in words if word >> 62 == model.REPORT_PREAMBLE)
