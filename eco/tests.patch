diff -ruN a/tests/cases/generate.py b/tests/cases/generate.py
--- a/tests/cases/generate.py	2026-12-23 17:09:26.562376378 +0000
+++ b/tests/cases/generate.py	2026-12-23 17:42:20.874088611 +0000
@@ -266,7 +266,8 @@
 
 def _register_name(address):
     return {model.REG_SF_ENABLE: "SF_ENABLE", model.REG_THRESHOLD: "THRESHOLD",
-            model.REG_CONTROL: "CONTROL", model.REG_STATUS_REQUEST: "STATUS_REQUEST"}.get(address, f"0x{address:02x}")
+            model.REG_CONTROL: "CONTROL", model.REG_STATUS_REQUEST: "STATUS_REQUEST",
+            model.REG_CHANNEL_ENABLE: "CHANNEL_ENABLE"}.get(address, f"0x{address:02x}")
 
 
 def preamble_sf5():
@@ -394,7 +395,7 @@
     stream.address_with_last(model.REG_THRESHOLD, "address beat with tlast (configuration error, packet ends)")
     stream.interleave(rest)
     stream.configure([(model.REG_STATUS_REQUEST, 0)], "STATUS_REQUEST (status report: 0 unserved, 1 error)")
-    case.intended_status.append((0, 1))
+    case.intended_status.append((0, 1, 0))
 
     stream.interleave({channel: sources[channel].noise(832) for channel in fillers})
     stream.configure([(model.REG_THRESHOLD, 0x30), (model.REG_SF_ENABLE, 0x01)],
@@ -420,7 +421,7 @@
     phase.update({channel: sources[channel].noise(256) for channel in fillers})
     stream.interleave(phase)
     stream.configure([(model.REG_STATUS_REQUEST, 0)], "STATUS_REQUEST (status report: 0 unserved, 1 error)")
-    case.intended_status.append((0, 1))
+    case.intended_status.append((0, 1, 0))
 
     case.channel(1, "SF6: noise in windows 0-1, bin 40 in windows 2-4, so its context holds count 3 at "
                     "bin 40 when SF6 is disabled. Window 5 (noise) completes while SF6 is disabled and "
@@ -575,7 +576,7 @@
     case.stream.configure([(model.REG_STATUS_REQUEST, 0)], "STATUS_REQUEST (status report: 1024 unserved, 0 errors)")
     case.stream.interleave(second)
     case.stream.configure([(model.REG_STATUS_REQUEST, 0)], "STATUS_REQUEST (status report: 1024 unserved, 0 errors)")
-    case.intended_status += [(8 * 128, 0), (8 * 128, 0)]
+    case.intended_status += [(8 * 128, 0, 0), (8 * 128, 0, 0)]
 
     case.channel(1, "bin 13 in windows 2-5, report with window 5")
     case.channel(2, "bin 0 in windows 3-7, report with window 6")
@@ -678,8 +679,209 @@
     return case
 
 
+class ChannelTraffic:
+    """Sample beats that follow the channel enable as the block judges it.
+
+    A channel that is enabled when its beat is sent gets the next sample of its plan, and
+    noise once the plan is used up. A disabled channel gets full-scale junk, which would
+    break the plan's windows if it ever reached the partition.
+    """
+
+    def __init__(self, case, plans):
+        self.case = case
+        self.stream = case.stream
+        self.enable = model.CHANNEL_ENABLE_RESET
+        self.sources = {channel: case.source(channel) for channel in range(16)}
+        self.plans = {channel: list(samples) for channel, samples in plans.items()}
+        self.received = {channel: 0 for channel in range(16)}
+        self.dropped = 0
+        self.junk = 0
+
+    def sample(self, channel):
+        if not self.enable >> channel & 1:
+            self.dropped += 1
+            self.junk += 1
+            value = FULL_SCALE_CYCLE[(self.junk + channel) % 3]
+        else:
+            plan = self.plans.get(channel, [])
+            index = self.received[channel]
+            value = plan[index] if index < len(plan) else self.sources[channel].noise(1)[0]
+            self.received[channel] += 1
+        self.stream.beats.append(model.sample_beat(channel, *value))
+
+    def round(self, channels=range(16)):
+        for channel in channels:
+            self.sample(channel)
+
+    def set_enable(self, value, channel, label):
+        """CHANNEL_ENABLE write with a sample of the channel right before, inside and right after it."""
+        start = self.stream.line()
+        address, data = model.write_beats([(model.REG_CHANNEL_ENABLE, value)])
+        self.sample(channel)
+        self.stream.beats.append(address)
+        self.sample(channel)
+        self.stream.beats.append(data)
+        self.enable = value
+        self.sample(channel)
+        self.stream.events.append(f"lines {start}-{self.stream.line() - 1}: CHANNEL_ENABLE = 0x{value:04x} "
+                                  f"between samples of channel {channel}, {label}")
+
+    def toggle(self, channel, values, count):
+        """Writes of the values in turn, with one sample of the channel inside and one after each.
+
+        Every sample that reaches the partition is followed by a beat of a write, so a stream
+        held behind the partition holds a write in the steering buffer.
+        """
+        start = self.stream.line()
+        for _ in range(count):
+            for value in values:
+                address, data = model.write_beats([(model.REG_CHANNEL_ENABLE, value)])
+                self.stream.beats.append(address)
+                self.sample(channel)
+                self.stream.beats.append(data)
+                self.enable = value
+                self.sample(channel)
+        self.stream.events.append(f"lines {start}-{self.stream.line() - 1}: CHANNEL_ENABLE = "
+                                  + " and ".join(f"0x{value:04x}" for value in values)
+                                  + f" in turn {count} times, with a sample of channel {channel} inside and "
+                                  "after each write")
+
+    def status(self, label, inside=(), intended=None):
+        """STATUS_REQUEST with samples of the given channels between its address and data beats."""
+        start = self.stream.line()
+        address, data = model.write_beats([(model.REG_STATUS_REQUEST, 0)])
+        self.stream.beats.append(address)
+        self.round(inside)
+        self.stream.beats.append(data)
+        self.stream.events.append(f"lines {start}-{self.stream.line() - 1}: STATUS_REQUEST, {label}")
+        self.case.intended_status.append(intended)
+
+
+# Writes that switch channel 4 while its lane is behind
+TOGGLES = 64
+
+
+def channels():
+    case = Case("channels", 15, sf_enable=0x01)
+    case.summary = [
+        "Release 1.1 channel enable, SF5 only and THRESHOLD 4.0, with the stream at one beat a cycle.",
+        "Each single CHANNEL_ENABLE write has a sample of the channel that it switches right before its",
+        "address beat, between its two beats and right after its data beat. The sample between",
+        "the beats is judged by the old value. A disabled channel gets full-scale samples, which",
+        "would break its windows if they reached the partition. The first writes clear bit 0, so",
+        "a write that reached the partitions as SF_ENABLE would turn SF5 off.",
+        "Disabled beats also go between the address and data beats of other writes, and the status",
+        "reports count them. Then come writes to addresses above 0x04 and malformed 0x04 address",
+        "beats, which are errors and leave CHANNEL_ENABLE as it is. Last, channel 4 alone at full",
+        "rate makes its lane fall behind, so partition 1 stops taking samples. Channel 4 is then",
+        f"disabled and enabled again {TOGGLES} times in a row, with a sample of its own inside and after each",
+        "write, so that the writes wait in the steering buffer behind the partition. At last the",
+        "beats of all four disabled channels of the partition must pass while it is stalled.",
+    ]
+    case.start([(model.REG_SF_ENABLE, 0x01), (model.REG_THRESHOLD, 0x40)])
+    plans = {}
+    for channel, peak_bin in ((1, 4), (5, 11), (9, 23)):
+        plans[channel] = case.source(channel).windows(5, [None] * 2 + [peak_bin] * 4 + [None] * 2)
+        case.expect(channel, 5, 5, peak_bin)
+    traffic = ChannelTraffic(case, plans)
+    active = (0, 1, 5, 9, 12, 14)
+    everything = 0xFFFF
+
+    # gaps of channels 5 and 9
+    traffic.set_enable(everything & ~0x0001, 0, "channel 0 disabled")
+    while traffic.received[9] < 126:
+        traffic.round(active)
+    traffic.round(active[:3])
+    traffic.set_enable(everything & ~0x0201, 9, "channel 9 disabled at the end of its window 3")
+    traffic.round(active[4:])
+    while traffic.received[5] < 174:
+        traffic.round(active)
+    traffic.round(active[:2])
+    traffic.set_enable(everything & ~0x0221, 5, "channel 5 disabled in the middle of its window 5")
+    traffic.round(active[3:])
+    for _ in range(12):
+        traffic.round(active)
+    traffic.status("with disabled beats of channel 0 between its beats", inside=(0, 0, 0),
+                   intended=(0, 0, traffic.dropped + 3))
+    traffic.dropped = 0
+    for _ in range(12):
+        traffic.round(active)
+    traffic.round(active[:2])
+    traffic.set_enable(everything & ~0x0201, 5, "channel 5 enabled again")
+    traffic.round(active[3:])
+    for _ in range(8):
+        traffic.round(active)
+    traffic.round(active[:3])
+    traffic.set_enable(everything & ~0x0001, 9, "channel 9 enabled again")
+    traffic.round(active[4:])
+
+    # disabled beats inside a packet
+    start = traffic.stream.line()
+    address, data = model.write_beats([(model.REG_THRESHOLD, 0x40)])
+    traffic.stream.beats.append(address)
+    traffic.round((0, 0))
+    traffic.stream.beats.append(model.Beat(1, 0, 0, data.tdata))
+    traffic.round((0,))
+    traffic.stream.events.append(f"lines {start}-{traffic.stream.line() - 1}: THRESHOLD = 0x40 with disabled "
+                                 "beats of channel 0 inside and after it")
+    traffic.status("in the same packet as the THRESHOLD write, with disabled beats of channel 0 between its beats",
+                   inside=(0, 0), intended=(0, 0, traffic.dropped + 2))
+    traffic.dropped = 0
+    while min(traffic.received[channel] for channel in plans) < 8 * 32:
+        traffic.round(active)
+    traffic.set_enable(everything, 0, "every channel enabled")
+    traffic.round()
+    traffic.status("after the gaps", intended=(0, 0, traffic.dropped))
+    traffic.dropped = 0
+
+    # addresses above the register and malformed address beats
+    start = traffic.stream.line()
+    errors = 0
+    for address in (0x05, 0x06, 0x80, 0xFF):
+        traffic.stream.beats += model.write_beats([(address, 0x0000)])
+        traffic.round()
+        errors += 1
+    traffic.stream.beats += [model.Beat(1, 0, 0, 0x0104), model.Beat(1, 0, 0, 0x0000)]
+    traffic.round()
+    traffic.stream.beats += [model.Beat(1, 0, 0, 0xFF04), model.Beat(1, 1, 0, 0x0000)]
+    traffic.round()
+    traffic.stream.beats += [model.Beat(1, 1, 0, 0x0004)]
+    traffic.stream.beats += [model.Beat(1, 0, 0, model.REG_STATUS_REQUEST), model.Beat(1, 1, 0, 0x0000)]
+    errors += 3
+    case.intended_status.append((0, errors, 0))
+    traffic.round()
+    traffic.stream.beats += [model.Beat(1, 1, 0, 0x0104)]
+    traffic.round()
+    traffic.stream.events.append(f"lines {start}-{traffic.stream.line() - 1}: writes of 0x0000 to 0x05, 0x06, "
+                                 "0x80 and 0xFF, address beats 0x0104 and 0xFF04 with their data beats, 0x0004 "
+                                 "with tlast, a STATUS_REQUEST and 0x0104 with tlast, with a round of every "
+                                 "channel between them")
+    traffic.status("after the errors", intended=(0, 1, 0))
+
+    # disabled beats against a stalled partition
+    traffic.set_enable(everything & ~0x00E1, 4, "channels 0, 5, 6 and 7 disabled")
+    traffic.round([4] * 320)
+    traffic.toggle(4, (everything & ~0x00F1, everything & ~0x00E1), TOGGLES)
+    traffic.set_enable(everything & ~0x00F1, 4, "channel 4 disabled as well while partition 1 is stalled")
+    traffic.round([4, 5, 6, 7, 0] * 40)
+    traffic.set_enable(everything, 4, "every channel enabled")
+    traffic.round()
+    traffic.status("after the stall", intended=(0, 0, traffic.dropped))
+
+    case.channel(0, "disabled for most of the case, full-scale samples while disabled")
+    case.channel(1, "bin 4 in windows 2-5, report with window 5, while its lane neighbour 0 is disabled")
+    case.channel(5, "bin 11 in windows 2-5, disabled after 16 samples of window 5 and enabled again, "
+                    "report with window 5 from the window that spans the gap")
+    case.channel(9, "bin 23 in windows 2-5, disabled after window 3 and enabled again, report with window 5")
+    case.channel(4, f"noise, 320 samples in a row that stall partition 1, then disabled and enabled again "
+                    f"{TOGGLES} times, then disabled")
+    for channel in (2, 3, 6, 7, 8, 10, 11, 12, 13, 14, 15):
+        case.channel(channel, "noise")
+    return case
+
+
 CASES = (preamble_sf5, preamble_sf9, preamble_all, collide, config, workload, virus, backpressure,
-         mbist, lanes1, contexts, toggles)
+         mbist, lanes1, contexts, toggles, channels)
 
 
 # Output
@@ -698,7 +900,7 @@
     for word in detector.report_words():
         fields = model.decode_report(word)
         if fields["kind"] == "status":
-            status.append((fields["unserved"], fields["errors"]))
+            status.append((fields["unserved"], fields["errors"], fields["disabled"]))
         else:
             channel = fields["partition"] * detector.channels_per_partition + fields["local_channel"]
             found.append((channel, fields["sf"], fields["window"], fields["bin"]))
diff -ruN a/tests/lanes1/run.sh b/tests/lanes1/run.sh
--- a/tests/lanes1/run.sh	2026-12-23 17:09:26.567356120 +0000
+++ b/tests/lanes1/run.sh	2026-12-23 17:13:51.611654094 +0000
@@ -30,7 +30,7 @@
   || { tail -20 "$build/compile.log"; echo "lanes1: the bench does not compile"; exit 1; }
 
 status=0
-"$build/obj/bench" +verilator+seed+1 +test=lanes1 +period_ns=7.889 > "$build/run.log" 2>&1 || status=$?
+"$build/obj/bench" +verilator+seed+1 +test=lanes1 +period_ns=7.889 +cases="$root/tests/cases" > "$build/run.log" 2>&1 || status=$?
 grep -v '^- ' "$build/run.log"
 
 # the verdict is the last line before the simulator's own report
