diff -ruN -x __pycache__ a/tb/gifhorn_tb.sv b/tb/gifhorn_tb.sv
--- a/tb/gifhorn_tb.sv	2026-12-24 15:13:36.457482590 +0000
+++ b/tb/gifhorn_tb.sv	2026-12-24 16:26:03.539930628 +0000
@@ -50,7 +50,7 @@
 
   // run options
   string test_name = "workload";
-  string cases_folder = "tests/cases";
+  string cases_folder = "build/eco/src/tests/cases";
   int seed = 0;
   real period_ns = 7.889;
 
@@ -534,6 +534,10 @@
   // pair instead.
   logic [63:0] expected_queue[$];
 
+  // preamble reports kept in arrival order while capture_reports is set
+  bit capture_reports = 1'b0;
+  logic [63:0] captured_reports[$];
+
   // dropped-report accounting per partition
   int largest_drop_count [4];
   int drop_sum [4];
@@ -568,6 +572,8 @@
     check_fields(word);
     if (word[63:62] == REPORT_PREAMBLE && int'(word[4:0]) > largest_drop_count[word[61:60]])
       largest_drop_count[word[61:60]] = int'(word[4:0]);
+    if (capture_reports && word[63:62] == REPORT_PREAMBLE)
+      captured_reports.push_back(word);
     if (first_word_due) begin
       first_word_due = 1'b0;
       if (word !== first_word)
@@ -909,9 +915,14 @@
 
   // Release 1.1. The gaps case follows from reset, with one channel at each SF
   // disabled in the middle of a window that counts towards its preamble.
+  // Release 2.1 then adds the specification's example of the miss flag and its
+  // variants with held runs across a channel disable, and the variants again
+  // on every lane.
   task automatic run_preamble_all();
     run_case("preamble_all");
     run_case("gaps");
+    run_case("bridge_examples");
+    run_case("bridge_rounds");
   endtask
 
   // The case's 640 samples a channel fit in the rings, so we carry on with
@@ -1103,6 +1114,8 @@
     wait_cycles(QUEUE_DEPTH * 2);
     while (cycle - last_report_cycle < 4096)
       @(negedge clk);
+    $display("after the second overload: largest drop counts %0d, %0d, %0d and %0d", largest_drop_count[0],
+             largest_drop_count[1], largest_drop_count[2], largest_drop_count[3]);
     foreach (largest_drop_count[partition])
       if (largest_drop_count[partition] != 31)
         fail($sformatf("partition %0d: the largest drop count after the overload is %0d, not the saturated 31",
@@ -1647,6 +1660,112 @@
     finish_case();
   endtask
 
+  // Release 2.1. The clear_sweep case from reset for each delay of its SF
+  // toggles after the last sample of their window, with the lanes idle, so
+  // that one delay makes the clear meet the window's tracker update in the
+  // same cycle, where the clear must win (design review R50). Each channel's
+  // reports must be those of one order: update first (expected.hex), clear
+  // first (late.hex) or the job dropped (dropped.hex). Both of the first two
+  // must be seen, or the sweep has missed the cycle of the update.
+  localparam int CLEAR_DELAY_FIRST = 188;
+  localparam int CLEAR_DELAYS = 16;
+  localparam int CLEAR_PAUSE = 1024;
+  localparam int ORDERS = 3;
+
+  logic [63:0] report_file [16];
+  logic [63:0] order_words [ORDERS][16];
+  int order_lengths [ORDERS];
+
+  function automatic int read_reports(input string path, input int order);
+    foreach (report_file[i])
+      report_file[i] = '1;
+    $readmemh(path, report_file);
+    order_lengths[order] = 0;
+    while (order_lengths[order] < 16 && report_file[order_lengths[order]][63:62] != 2'b11) begin
+      order_words[order][order_lengths[order]] = report_file[order_lengths[order]];
+      order_lengths[order]++;
+    end
+    return order_lengths[order];
+  endfunction
+
+  // whether the captured reports of one channel and SF are those of an order
+  function automatic bit captured_as(input int key, input int order);
+    int position = 0;
+    foreach (captured_reports[i])
+      if (pair_key(captured_reports[i]) == key) begin
+        while (position < order_lengths[order] && pair_key(order_words[order][position]) != key)
+          position++;
+        if (position == order_lengths[order] || order_words[order][position] !== captured_reports[i])
+          return 1'b0;
+        position++;
+      end
+    while (position < order_lengths[order] && pair_key(order_words[order][position]) != key)
+      position++;
+    return position == order_lengths[order];
+  endfunction
+
+  task automatic run_clear_sweep();
+    string order_names [ORDERS] = '{"update first", "clear first", "job dropped"};
+    int seen [ORDERS];
+    int keys[$];
+    string folder = {cases_folder, "/clear_sweep"};
+    source_gap = 0;
+    load_case("clear_sweep");
+    if (read_reports({folder, "/expected.hex"}, 0) == 0 || read_reports({folder, "/late.hex"}, 1) == 0 ||
+        read_reports({folder, "/dropped.hex"}, 2) == 0)
+      fail({"the clear sweep's report files in ", folder, " are missing or empty"});
+    for (int i = 0; i < order_lengths[0]; i++)
+      if (!(pair_key(order_words[0][i]) inside {keys}))
+        keys.push_back(pair_key(order_words[0][i]));
+    foreach (seen[order])
+      seen[order] = 0;
+    score_mode = SCORE_FIELDS;
+    capture_reports = 1'b1;
+
+    for (int delay = CLEAR_DELAY_FIRST; delay < CLEAR_DELAY_FIRST + CLEAR_DELAYS; delay++) begin
+      string line = "";
+      pulse_rst(4);
+      clear_expected();
+      captured_reports.delete();
+      for (int i = 0; i < stimulus_length; i++) begin
+        bit toggle_next = i > 0 && !stimulus_words[i][21] && i + 1 < stimulus_length && stimulus_words[i + 1][21];
+        if (toggle_next) begin
+          wait_source_idle();
+          wait_cycles(CLEAR_PAUSE);
+        end
+        source_queue.push_back(stimulus_words[i][21:0]);
+        if (toggle_next) begin
+          wait_source_idle();
+          wait_cycles(delay);
+        end
+      end
+      wait_source_idle();
+      wait_cycles(CLEAR_PAUSE);
+
+      foreach (keys[k]) begin
+        int order = 0;
+        while (order < ORDERS && !captured_as(keys[k], order))
+          order++;
+        if (order == ORDERS) begin
+          fail($sformatf("clear sweep, delay %0d: the reports of channel and SF key %0d fit no order of clear and update",
+                         delay, keys[k]));
+          foreach (captured_reports[i])
+            if (pair_key(captured_reports[i]) == keys[k])
+              $display("  received %s", describe(captured_reports[i]));
+        end else begin
+          seen[order]++;
+          line = {line, $sformatf(", key %0d %s", keys[k], order_names[order])};
+        end
+      end
+      $display("clear sweep, delay %0d%s", delay, line);
+    end
+    capture_reports = 1'b0;
+    score_mode = SCORE_EXACT;
+    $display("clear sweep: %0d update first, %0d clear first, %0d job dropped", seen[0], seen[1], seen[2]);
+    if (seen[0] == 0 || seen[1] == 0)
+      fail("the clear sweep did not span the cycle of the tracker update");
+  endtask
+
   // After the case, more configuration errors than the status count holds
   // (address beats with tlast), which must saturate it at 65,535.
   task automatic run_config();
@@ -1719,6 +1838,54 @@
     wait_status_reports();
   endtask
 
+  // Release 2.1. The bridges case moves to the next SF, and turns its SF off and
+  // on, in packets that must find every window before them processed, or a
+  // dropped job would hide a report that a faulty miss flag gives. We hold the
+  // stream before each packet after the first until the lanes have drained: 32
+  // cycles for each sample of a window of the largest SF enabled, which covers
+  // the four windows that a lane can owe at SF9 (about 13,000 cycles).
+  localparam int DRAIN_PER_SAMPLE = 32;
+  localparam longint BRIDGES_CYCLES = 1_500_000;
+
+  task automatic run_bridges(input string name);
+    logic [4:0] sf_enable = 5'h1f;
+    logic [7:0] address = '0;
+    bit data_next = 1'b0;
+    cycle_limit = cycle + BRIDGES_CYCLES;
+    power_up(8, 1'b0);
+    load_case(name);
+    expect_case_reports();
+    for (int i = 0; i < stimulus_length; i++) begin
+      logic [21:0] beat = stimulus_words[i][21:0];
+      if (beat[21] && i > 0 && !stimulus_words[i - 1][21] && sf_enable != '0) begin
+        int largest = 0;
+        for (int index = 0; index < 5; index++)
+          if (sf_enable[index])
+            largest = index;
+        wait_source_idle();
+        wait_cycles(DRAIN_PER_SAMPLE << (SF_MIN + largest));
+      end
+      if (beat[21]) begin
+        if (data_next && address == REG_SF_ENABLE)
+          sf_enable = beat[4:0];
+        if (data_next) begin
+          data_next = 1'b0;
+        end else begin
+          address = beat[7:0];
+          data_next = !beat[20];
+        end
+      end
+      source_queue.push_back(beat);
+    end
+    finish_case();
+  endtask
+
+  // Every tracker context reports once, then the miss flag in every context
+  task automatic run_contexts();
+    run_case("contexts");
+    run_bridges("bridges");
+  endtask
+
   // LANES = 1: beats for channels beyond the served ones are taken at full
   // rate and counted in the status report
   task automatic run_lanes1();
@@ -1755,6 +1922,54 @@
     queue_write(REG_STATUS_REQUEST, 16'h0000, 1'b1);
     expect_report(status_word(16'(burst / 2), 16'd0, 16'(burst / 2)));
     finish_case();
+
+    // release 2.1 miss flag in every context of the LANES = 1 build
+    run_bridges("bridges_lanes1");
+    run_case("bridge_examples_lanes1");
+    run_case("bridge_rounds_lanes1");
+    run_bist_lanes1();
+  endtask
+
+  // Release 2.1 on the LANES = 1 build. Every channel holds off at the BIST
+  // command, half of them with the flag set, and the hand-back must clear
+  // the runs, so the same tone afterwards reports with window 4 again. The
+  // reports before the test are taken without scoring.
+  task automatic run_bist_lanes1();
+    logic [8:0] status;
+    int polls = 0;
+    longint reports_before;
+    power_up(8, 1'b0);
+    score_mode = SCORE_FIELDS;
+    ready_mode = READY_HIGH;
+    clear_expected();
+    reports_before = received_reports;
+    load_stimulus({cases_folder, "/bist_lanes1/before_bist.hex"});
+    queue_stimulus(0, stimulus_length);
+    wait_source_idle();
+    wait_cycles(SF5_TAIL);
+    if (received_reports - reports_before != SERVED_CHANNELS)
+      fail($sformatf("%0d reports before BIST, not one for each of the %0d channels", received_reports - reports_before,
+                     SERVED_CHANNELS));
+
+    tap.go_idle();
+    load_instruction(IR_BIST_CONTROL);
+    tap.scan_dr(64'h1, 1, tap_out);
+    load_instruction(IR_BIST_STATUS);
+    do begin
+      read_bist_status(status);
+      polls++;
+    end while (status[1] !== 1'b1 && polls < 400);
+    $display("BIST_STATUS %b after %0d polls", status, polls);
+    if (status !== STATUS_ALL_PASSED)
+      fail($sformatf("BIST_STATUS %b after the test, not %b", status, STATUS_ALL_PASSED));
+    while (s_axis_tready !== 1'b1 && cycle - last_accept_cycle < STALL_LIMIT)
+      @(negedge clk);
+
+    score_mode = SCORE_EXACT;
+    load_case("bist_lanes1");
+    queue_stimulus(0, stimulus_length);
+    expect_case_reports();
+    finish_case();
   endtask
 
   // ---------------------------------------------------------------------
@@ -1792,10 +2007,14 @@
       "backpressure": run_backpressure();
       "lanes1": run_lanes1();
       "config": run_config();
-      "toggles": run_toggles();
+      "toggles": begin
+        run_toggles();
+        run_clear_sweep();
+      end
       "preamble_sf9": run_preamble_sf9();
       "preamble_all": run_preamble_all();
-      "preamble_sf5", "collide", "contexts": run_case(test_name);
+      "contexts": run_contexts();
+      "preamble_sf5", "collide": run_case(test_name);
       default: fail({"unknown test ", test_name});
     endcase
 
