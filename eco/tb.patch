diff -ruN -x __pycache__ a/tb/gifhorn_tb.sv b/tb/gifhorn_tb.sv
--- a/tb/gifhorn_tb.sv	2026-12-24 08:54:39.000000000 +0000
+++ b/tb/gifhorn_tb.sv	2026-12-24 09:41:05.327300575 +0000
@@ -50,7 +50,7 @@
 
   // run options
   string test_name = "workload";
-  string cases_folder = "tests/cases";
+  string cases_folder = "build/eco/src/tests/cases";
   int seed = 0;
   real period_ns = 7.889;
 
@@ -1719,6 +1719,54 @@
     wait_status_reports();
   endtask
 
+  // Release 2.1. The bridges case moves to the next SF, and turns its SF off and
+  // on, in packets that must find every window before them processed, or a
+  // dropped job would hide a report that a faulty miss flag gives. We hold the
+  // stream before each packet after the first until the lanes have drained: 32
+  // cycles for each sample of a window of the largest SF enabled, which covers
+  // the four windows that a lane can owe at SF9 (about 13,000 cycles).
+  localparam int DRAIN_PER_SAMPLE = 32;
+  localparam longint BRIDGES_CYCLES = 800_000;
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
@@ -1755,6 +1803,9 @@
     queue_write(REG_STATUS_REQUEST, 16'h0000, 1'b1);
     expect_report(status_word(16'(burst / 2), 16'd0, 16'(burst / 2)));
     finish_case();
+
+    // release 2.1 miss flag in every context of the LANES = 1 build
+    run_bridges("bridges_lanes1");
   endtask
 
   // ---------------------------------------------------------------------
@@ -1795,7 +1846,8 @@
       "toggles": run_toggles();
       "preamble_sf9": run_preamble_sf9();
       "preamble_all": run_preamble_all();
-      "preamble_sf5", "collide", "contexts": run_case(test_name);
+      "contexts": run_contexts();
+      "preamble_sf5", "collide": run_case(test_name);
       default: fail({"unknown test ", test_name});
     endcase
 
