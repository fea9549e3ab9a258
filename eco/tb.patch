diff -ruN a/tb/gifhorn_tb.sv b/tb/gifhorn_tb.sv
--- a/tb/gifhorn_tb.sv	2026-12-23 17:09:26.545709733 +0000
+++ b/tb/gifhorn_tb.sv	2026-12-23 18:01:15.079301859 +0000
@@ -36,6 +36,10 @@
   localparam logic [3:0] IR_BYPASS = 4'b1111;
   localparam logic [8:0] STATUS_ALL_PASSED = 9'b1_1111_1110;
 
+  // release 1.1 register
+  localparam logic [7:0] CHANNEL_ENABLE_ADDRESS = 8'h04;
+  localparam logic [15:0] ALL_CHANNELS = 16'hffff;
+
   // Status that the mbist run expects after each test. A run that makes a
   // memory faulty sets it before the test starts, and counts the commands.
   logic [8:0] bist_status_due = STATUS_ALL_PASSED;
@@ -46,7 +50,7 @@
 
   // run options
   string test_name = "workload";
-  string cases_folder = "tests/cases";
+  string cases_folder = "build/eco/src/tests/cases";
   int seed = 0;
   real period_ns = 7.889;
 
@@ -176,6 +180,11 @@
     return {1'b1, last, 4'd0, data};
   endfunction
 
+  function automatic logic [63:0] status_word(input logic [15:0] unserved, input logic [15:0] errors,
+                                              input logic [15:0] disabled);
+    return {REPORT_STATUS, 14'd0, unserved, errors, disabled};
+  endfunction
+
   // report fields
   function automatic int pair_key(input logic [63:0] word);
     if (word[63:62] == REPORT_STATUS)
@@ -187,7 +196,8 @@
 
   function automatic string describe(input logic [63:0] word);
     if (word[63:62] == REPORT_STATUS)
-      return $sformatf("%016h (status: unserved %0d, errors %0d)", word, word[47:32], word[31:16]);
+      return $sformatf("%016h (status: unserved %0d, errors %0d, disabled %0d)", word, word[47:32], word[31:16],
+                       word[15:0]);
     if (word[63:62] == REPORT_PREAMBLE)
       return $sformatf("%016h (channel %0d, partition %0d, SF%0d, bin %0d, peak %0d, noise %0d, window %0d, drops %0d)",
                        word, int'(word[61:60]) * CPP + int'(word[59:57]), word[61:60], int'(word[56:54]) + SF_MIN,
@@ -204,7 +214,7 @@
       else if (int'(word[53:45]) >= (1 << (int'(word[56:54]) + SF_MIN)))
         fail({"report with a bin beyond N: ", describe(word)});
     end else if (word[63:62] == REPORT_STATUS) begin
-      if (word[61:48] != '0 || word[15:0] != '0)
+      if (word[61:48] != '0)
         fail({"status report with reserved bits set: ", describe(word)});
     end else begin
       fail({"report of unknown kind: ", describe(word)});
@@ -289,16 +299,57 @@
   longint mark_cycle = -1;
   longint first_transfer_after_mark = -1;
 
+  // CHANNEL_ENABLE as the block must hold it, followed on the accepted beats
+  logic [15:0] channel_enable = ALL_CHANNELS;
+  bit enable_expect_data = 1'b0;
+  bit enable_address = 1'b0;
+
+  // the last two accepted beats, which are the buffer's contents when it is full
+  bit last_disabled = 1'b0;
+  bit previous_disabled = 1'b0;
+  bit last_enable_write = 1'b0;
+  bit previous_sample = 1'b0;
+  bit last_sample = 1'b0;
+
+  function automatic void follow_configuration(input logic [21:0] beat);
+    if (enable_expect_data) begin
+      enable_expect_data = 1'b0;
+      last_enable_write = enable_address;
+      if (enable_address)
+        channel_enable = beat[15:0];
+    end else if (!beat[20]) begin
+      enable_expect_data = 1'b1;
+      enable_address = beat[15:0] == {8'h00, CHANNEL_ENABLE_ADDRESS};
+      last_enable_write = enable_address;
+    end
+  endfunction
+
+  always @(negedge rst_n) begin
+    channel_enable = ALL_CHANNELS;
+    enable_expect_data = 1'b0;
+    last_disabled = 1'b0;
+    previous_disabled = 1'b0;
+  end
+
   function automatic void note_accepted(input logic [21:0] beat);
     beats_accepted++;
     last_accept_cycle = cycle;
     if (mark_cycle >= 0 && first_transfer_after_mark < 0)
       first_transfer_after_mark = cycle;
+    previous_disabled = last_disabled;
+    previous_sample = last_sample;
+    last_disabled = 1'b0;
+    last_enable_write = 1'b0;
+    last_sample = 1'b0;
     if (beat[21]) begin
       config_accepted++;
+      follow_configuration(beat);
     end else if (int'(beat[19:16]) >= SERVED_CHANNELS) begin
       unserved_accepted++;
+    end else if (!channel_enable[beat[19:16]]) begin
+      last_disabled = 1'b1;
     end else begin
+      last_sample = 1'b1;
       samples_accepted++;
       channel_samples[beat[19:16]]++;
       if (samples_accepted == span_from_samples) begin
@@ -316,7 +367,24 @@
     end
   endfunction
 
+  // The buffer fills only behind a head that cannot leave. When s_axis_tready
+  // falls in the cycle after a transfer, the head is the beat taken before
+  // that one, and a disabled head must already have left.
+  bit ready_before = 1'b0;
+  int holds_with_channels_disabled = 0;
+  int enable_writes_held = 0;
+
   always @(posedge clk) begin
+    if (rst_n && ready_before && s_axis_tready === 1'b0 && last_accept_cycle == cycle - 1) begin
+      if (previous_disabled)
+        fail("s_axis_tready fell with a sample of a disabled channel at the head of the steering buffer");
+      else if (channel_enable != ALL_CHANNELS)
+        holds_with_channels_disabled++;
+      if (previous_sample && last_enable_write)
+        enable_writes_held++;
+    end
+    ready_before = rst_n && s_axis_tready === 1'b1;
+
     if (source_offering && s_axis_tready) begin
       note_accepted(source_beat);
       source_offering = 1'b0;
@@ -445,6 +513,11 @@
   // pair instead.
   logic [63:0] expected_queue[$];
 
+  // Status reports whose split between two requests the specification leaves
+  // free are set aside here and judged by their sum.
+  bit capture_status = 1'b0;
+  logic [63:0] captured_status[$];
+
   // dropped-report accounting per partition
   int largest_drop_count [4];
   int drop_sum [4];
@@ -473,9 +546,14 @@
     int head;
     int match;
     int skipped;
+    logic [63:0] drop_field;
     received_reports++;
     last_report_cycle = cycle;
     check_fields(word);
+    if (capture_status && word[63:62] == REPORT_STATUS) begin
+      captured_status.push_back(word);
+      return;
+    end
     if (word[63:62] == REPORT_PREAMBLE && int'(word[4:0]) > largest_drop_count[word[61:60]])
       largest_drop_count[word[61:60]] = int'(word[4:0]);
     if (first_word_due) begin
@@ -494,6 +572,8 @@
         (int'(word[12:5]) + 1) << (int'(word[56:54]) + SF_MIN) > case_channel_samples[int'(word[61:60]) * CPP + int'(word[59:57])])
       return;
 
+    // the drop count of a preamble report, where a status report has the disabled count
+    drop_field = word[63:62] == REPORT_PREAMBLE ? 64'h1f : 64'h0;
     head = -1;
     match = -1;
     skipped = 0;
@@ -501,7 +581,7 @@
       if (match < 0 && pair_key(expected_queue[i]) == key) begin
         if (head < 0)
           head = i;
-        if ((expected_queue[i] | 64'h1f) == (word | 64'h1f))
+        if ((expected_queue[i] | drop_field) == (word | drop_field))
           match = i;
         else
           skipped++;
@@ -605,6 +685,12 @@
     source_queue.push_back(config_beat(last, value));
   endtask
 
+  // samples of every channel in turn
+  task automatic queue_rounds(input int count);
+    for (int i = 0; i < count; i++)
+      source_queue.push_back(sample_beat(i % CHANNELS, 8'(i), 8'(i >> 4)));
+  endtask
+
   // ---------------------------------------------------------------------
   // sequencing helpers
 
@@ -640,6 +726,49 @@
     end
   endtask
 
+  // A shorter finish for SF5 traffic, whose jobs end within a few hundred
+  // cycles, so that an extra report would still show within the tail.
+  localparam int SF5_TAIL = 4096;
+
+  task automatic finish_reports();
+    wait_source_idle();
+    while (outstanding() > 0 && cycle - last_accept_cycle < STALL_LIMIT)
+      @(negedge clk);
+    wait_cycles(SF5_TAIL);
+    if (outstanding() > 0) begin
+      fail($sformatf("%0d expected reports did not arrive", outstanding()));
+      list_outstanding();
+    end
+  endtask
+
+  function automatic int status_due();
+    int count = 0;
+    foreach (expected_queue[i])
+      if (pair_key(expected_queue[i]) == STATUS_KEY)
+        count++;
+    return count;
+  endfunction
+
+  task automatic wait_status_reports();
+    wait_source_idle();
+    while (status_due() > 0 && cycle - last_accept_cycle < STALL_LIMIT)
+      @(negedge clk);
+    if (status_due() > 0)
+      fail($sformatf("%0d status reports did not arrive", status_due()));
+  endtask
+
+  task automatic wait_captured(input int count);
+    wait_source_idle();
+    while (captured_status.size() < count && cycle - last_accept_cycle < 1024)
+      @(negedge clk);
+    if (captured_status.size() < count)
+      fail($sformatf("%0d of %0d status reports arrived", captured_status.size(), count));
+
+    // words that no block sends stand in for the missing ones
+    while (captured_status.size() < count)
+      captured_status.push_back(status_word(16'hffff, 16'hffff, 16'hffff));
+  endtask
+
   // ---------------------------------------------------------------------
   // TAP sequences
 
@@ -874,6 +1003,7 @@
   // while its lane still holds an earlier one, and that one is sent after
   // the release, so every drop shows up in the counts.
   task automatic run_backpressure();
+    localparam int WAITING_DISABLED = 37;
     int preamble_received;
     longint low_start_samples;
     longint low_start_cycle;
@@ -901,14 +1031,24 @@
       fail("reports were taken while m_axis_tready was low");
 
     // A status request against the full queue waits at the merger and
-    // keeps counting until it gets in, so the error after it is included.
+    // keeps counting until it gets in, so the error after it is included,
+    // and so are the beats of channel 15 while it is disabled (release 1.1).
     queue_write(REG_STATUS_REQUEST, 16'h0000, 1'b1);
     queue_write(8'h09, 16'h0000, 1'b1);
-    expect_report({REPORT_STATUS, 14'd0, 16'd0, 16'd1, 16'd0});
+    expect_report({REPORT_STATUS, 14'd0, 16'd0, 16'd1, 16'(WAITING_DISABLED)});
     low_start_cycle = cycle;
     wait_source_idle();
     if (cycle - low_start_cycle > 64)
       fail($sformatf("four configuration beats took %0d cycles while a status report waited", cycle - low_start_cycle));
+    queue_write(CHANNEL_ENABLE_ADDRESS, 16'h7fff, 1'b1);
+    for (int i = 0; i < WAITING_DISABLED; i++)
+      source_queue.push_back(sample_beat(CHANNELS - 1, 8'(i), 8'(i)));
+    queue_write(CHANNEL_ENABLE_ADDRESS, ALL_CHANNELS, 1'b1);
+    low_start_cycle = cycle;
+    wait_source_idle();
+    if (cycle - low_start_cycle > WAITING_DISABLED + 16)
+      fail($sformatf("%0d disabled beats took %0d cycles while a status report waited", WAITING_DISABLED,
+                     cycle - low_start_cycle));
 
     ready_mode = READY_HIGH;
     wait_cycles(QUEUE_DEPTH * 2);
@@ -968,6 +1108,9 @@
     localparam logic [63:0] STATUS_CLEAN = {REPORT_STATUS, 62'd0};
     localparam logic [15:0] CASE_SF_ENABLE = 16'h0003;
     localparam logic [15:0] CASE_THRESHOLD = 16'h0030;
+    localparam logic [15:0] CASE_DISABLED = 16'h0008;
+    localparam int DISABLED_BEFORE_BIST = 24;
+    localparam int DISABLED_AFTER_BIST = 8;
     logic [8:0] status;
     longint update_cycle;
     longint last_running_capture;
@@ -991,6 +1134,15 @@
     queue_write(8'h09, 16'h0000, 1'b1);
     queue_write(REG_STATUS_REQUEST, 16'h0000, 1'b1);
     queue_stimulus(200, stimulus_length - 264);
+
+    // Release 1.1. Channel 3 is disabled and its beats counted well before
+    // the command, and more after the test, so that the status report after
+    // the test shows both the register and the counts kept. A write to 0x05
+    // leaves an error in the count as well.
+    queue_write(CHANNEL_ENABLE_ADDRESS, ~CASE_DISABLED, 1'b1);
+    for (int i = 0; i < DISABLED_BEFORE_BIST; i++)
+      source_queue.push_back(sample_beat(3, 8'(i), 8'(-i)));
+    queue_write(8'h05, 16'h0000, 1'b1);
     queue_write(REG_THRESHOLD, CASE_THRESHOLD, 1'b0);
     source_queue.push_back(config_beat(1'b0, {8'h00, REG_SF_ENABLE}));
     queue_stimulus(stimulus_length - 64, 64);
@@ -1020,6 +1172,8 @@
 
     // the rest of the packet waits on s_axis through the test
     source_queue.push_back(config_beat(1'b0, CASE_SF_ENABLE));
+    for (int i = 0; i < DISABLED_AFTER_BIST; i++)
+      source_queue.push_back(sample_beat(3, 8'(-i), 8'(i)));
     queue_write(REG_STATUS_REQUEST, 16'h0000, 1'b1);
     load_case("mbist");
     queue_stimulus(0, stimulus_length);
@@ -1067,11 +1221,12 @@
       fail("s_axis took a beat while BIST_STATUS showed the test running");
 
     // Held report first. The one behind it went with the queue, and the
-    // status request after the test finds clean counts.
+    // status request after the test finds the error and the disabled beats
+    // from before the test and the disabled beats after it.
     clear_expected();
     first_word = STATUS_CLEAN;
     first_word_due = 1'b1;
-    expect_report(STATUS_CLEAN);
+    expect_report(status_word(16'd0, 16'd1, 16'(DISABLED_BEFORE_BIST + DISABLED_AFTER_BIST)));
     expect_case_reports();
     wait_cycles(512);
     if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== STATUS_CLEAN)
@@ -1427,6 +1582,36 @@
     tap.go_idle();
     check_idcode("after the last resets");
     finish_case();
+    channel_enable_reset();
+  endtask
+
+  // Release 1.1. Every channel disabled, then rst_n alone in a stream of their
+  // beats, after which the case's channels must report and a round of all
+  // sixteen must find none disabled.
+  localparam int DISABLED_ROUNDS = 8;
+
+  task automatic channel_enable_reset();
+    longint start;
+    queue_write(CHANNEL_ENABLE_ADDRESS, 16'h0000, 1'b1);
+    queue_rounds(DISABLED_ROUNDS * CHANNELS);
+    queue_write(REG_STATUS_REQUEST, 16'h0000, 1'b1);
+    expect_report(status_word(16'd0, 16'd0, 16'(DISABLED_ROUNDS * CHANNELS)));
+    wait_status_reports();
+
+    queue_rounds(4 * DISABLED_ROUNDS * CHANNELS);
+    start = beats_accepted;
+    while (beats_accepted < start + DISABLED_ROUNDS * CHANNELS)
+      @(negedge clk);
+    @(negedge clk);
+    $display("rst_n alone at cycle %0d, in a stream of beats of disabled channels", cycle);
+    rst_n = 1'b0;
+    restart_case();
+    queue_rounds(CHANNELS);
+    queue_write(REG_STATUS_REQUEST, 16'h0000, 1'b1);
+    expect_report(status_word(16'd0, 16'd0, 16'd0));
+    wait_cycles(4);
+    rst_n = 1'b1;
+    finish_reports();
   endtask
 
   // The case places its SF_ENABLE packets for a stream of one beat every four cycles.
@@ -1448,9 +1633,94 @@
     queue_write(REG_STATUS_REQUEST, 16'h0000, 1'b1);
     expect_report({REPORT_STATUS, 14'd0, 16'd0, 16'hffff, 16'd0});
     expect_report({REPORT_STATUS, 62'd0});
+    check_channel_enable();
     finish_case();
   endtask
 
+  // Release 1.1. The channels case first, then floods of disabled beats, which
+  // must pass at one a cycle while the lanes finish the case's windows.
+  localparam int TAKE_BEFORE = 40;
+  localparam int TAKE_AFTER = 64;
+  localparam int SATURATING_FLOOD = 65536 + 16;
+  localparam int AFTER_CLEAR = 100;
+
+  task automatic check_channel_enable();
+    logic [15:0] first;
+    logic [15:0] second;
+    longint start_cycle;
+    int flood;
+
+    // from reset, since the config case has left samples in the rings
+    wait_status_reports();
+    pulse_rst(4);
+    load_case("channels");
+    queue_stimulus(0, stimulus_length);
+    expect_case_reports();
+    holds_with_channels_disabled = 0;
+    enable_writes_held = 0;
+    wait_status_reports();
+    $display("channels case: the stream was held %0d times while channels were disabled, %0d times with a CHANNEL_ENABLE beat in the buffer",
+             holds_with_channels_disabled, enable_writes_held);
+    if (holds_with_channels_disabled == 0)
+      fail("the channels case never held the stream behind a partition, so no disabled beat met a stalled partition");
+    if (enable_writes_held == 0)
+      fail("the channels case never held the stream with a CHANNEL_ENABLE beat behind a waiting sample");
+
+    // a status request inside a flood, so that a drop meets the take
+    capture_status = 1'b1;
+    captured_status.delete();
+    queue_write(CHANNEL_ENABLE_ADDRESS, 16'h0000, 1'b1);
+    queue_rounds(TAKE_BEFORE);
+    queue_write(REG_STATUS_REQUEST, 16'h0000, 1'b1);
+    queue_rounds(TAKE_AFTER);
+    queue_write(REG_STATUS_REQUEST, 16'h0000, 1'b1);
+    wait_captured(2);
+    first = captured_status[0][15:0];
+    second = captured_status[1][15:0];
+    $display("status request inside %0d disabled beats: %0d counted before the take, %0d after",
+             TAKE_BEFORE + TAKE_AFTER, first, second);
+    foreach (captured_status[i])
+      if (captured_status[i][47:16] != '0)
+        fail({"status report with counts other than disabled beats: ", describe(captured_status[i])});
+    if (int'(first) + int'(second) != TAKE_BEFORE + TAKE_AFTER)
+      fail($sformatf("the two status reports count %0d and %0d disabled beats, not %0d together",
+                     first, second, TAKE_BEFORE + TAKE_AFTER));
+    if (first < TAKE_BEFORE)
+      fail($sformatf("the status report counts %0d disabled beats, fewer than the %0d before its request", first, TAKE_BEFORE));
+    if (second == 0)
+      fail("the status report was taken after the flood had ended, so no drop met the take");
+
+    // saturation, the clear with drops around the take, and a clean count after it
+    captured_status.delete();
+    @(negedge clk);
+    start_cycle = cycle;
+    queue_rounds(SATURATING_FLOOD);
+    queue_write(REG_STATUS_REQUEST, 16'h0000, 1'b1);
+    queue_rounds(TAKE_AFTER);
+    queue_write(REG_STATUS_REQUEST, 16'h0000, 1'b1);
+    flood = SATURATING_FLOOD + TAKE_AFTER + 4;
+    wait_source_idle();
+    $display("%0d disabled and configuration beats taken in %0d cycles", flood, cycle - start_cycle);
+    if (cycle - start_cycle > flood + 8)
+      fail($sformatf("%0d disabled and configuration beats took %0d cycles", flood, cycle - start_cycle));
+    wait_cycles(64);
+    queue_rounds(AFTER_CLEAR);
+    queue_write(REG_STATUS_REQUEST, 16'h0000, 1'b1);
+    queue_write(CHANNEL_ENABLE_ADDRESS, ALL_CHANNELS, 1'b1);
+    wait_captured(3);
+    $display("saturating flood: %s, then %s and %s", describe(captured_status[0]), describe(captured_status[1]),
+             describe(captured_status[2]));
+    if (captured_status[0] !== status_word(16'd0, 16'd0, 16'hffff))
+      fail({"status report after the saturating flood is ", describe(captured_status[0])});
+    if (captured_status[1][47:16] != '0 || captured_status[1][15:0] == 16'd0
+        || captured_status[1][15:0] > 16'(TAKE_AFTER))
+      fail($sformatf("status report after the saturated one is %s, not a count of 1 to %0d",
+                     describe(captured_status[1]), TAKE_AFTER));
+    if (captured_status[2] !== status_word(16'd0, 16'd0, 16'(AFTER_CLEAR)))
+      fail({"status report after the clear is ", describe(captured_status[2])});
+    capture_status = 1'b0;
+  endtask
+
   // LANES = 1: beats for channels beyond the served ones are taken at full
   // rate and counted in the status report
   task automatic run_lanes1();
@@ -1477,6 +1747,15 @@
       source_queue.push_back(sample_beat(CHANNELS - 1, 8'(i), 8'(i >> 8)));
     queue_write(REG_STATUS_REQUEST, 16'h0000, 1'b1);
     expect_report({REPORT_STATUS, 14'd0, 16'hffff, 16'd0, 16'd0});
+
+    // Release 1.1. A disabled channel that no partition serves still counts
+    // as unserved, and a disabled served channel as disabled.
+    wait_status_reports();
+    queue_write(CHANNEL_ENABLE_ADDRESS, 16'h7ffe, 1'b1);
+    for (int i = 0; i < burst; i++)
+      source_queue.push_back(sample_beat(i % 2 == 0 ? CHANNELS - 1 : 0, 8'(i), 8'(-i)));
+    queue_write(REG_STATUS_REQUEST, 16'h0000, 1'b1);
+    expect_report(status_word(16'(burst / 2), 16'd0, 16'(burst / 2)));
     finish_case();
   endtask
 
