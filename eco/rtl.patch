--- a/rtl/gifhorn_tracker.sv
+++ b/rtl/gifhorn_tracker.sv
@@ -4,6 +4,9 @@
 // and the sum. One cycle after the last bin we apply the window to the (channel, SF) context:
 // a preamble is four qualifying windows in a row whose peaks agree within one bin, and its
 // report goes out with the fourth, after which the context holds off until the run breaks.
+// From release 2.1 a run that holds off bridges one window that would break it: the context's
+// miss flag is set and count, hold-off and last bin stay; a second such window in a row breaks
+// the run as before.
 // A report that finds the lane's report register still full is dropped and counted.
 
 module gifhorn_tracker #(
@@ -80,6 +83,7 @@
   logic [CONTEXTS-1:0][1:0]  run_count_q;
   logic [CONTEXTS-1:0]       holdoff_q;
   logic [CONTEXTS-1:0][15:0] noise_q;
+  logic [CONTEXTS-1:0]       miss_q;
 
   logic        report_valid_q;
   logic        report_channel_q;
@@ -205,8 +209,13 @@
     localparam int SF = index % SF_COUNT;
 
     logic update;
+    logic bridge;
 
     assign update = window_done_q && 32'(context_index) == index;
+    // The window would clear a set hold-off (it fails to qualify or does
+    // not agree), the context has not bridged the window before it and its
+    // SF stays on: the run goes on, with count, hold-off and last bin kept
+    assign bridge = update && !sf_clear[SF] && holdoff_q[index] && !miss_q[index] && !holdoff_next;
 
     always_ff @(posedge context_clk or negedge reset_n) begin
       if (!reset_n) begin
@@ -222,7 +231,7 @@
       end else begin
         if (update) begin
           noise_q[index] <= noise_next;
-          if (qualify) begin
+          if (qualify && !bridge) begin
             last_bin_q[index] <= peak_bin_q;
           end
         end
@@ -230,12 +239,25 @@
         if (sf_clear[SF]) begin
           run_count_q[index] <= 2'd0;
           holdoff_q[index] <= 1'b0;
-        end else if (update) begin
+        end else if (update && !bridge) begin
           run_count_q[index] <= run_count_next;
           holdoff_q[index] <= holdoff_next;
         end
       end
     end
+
+    // Miss flag: set by a bridged window and cleared by the context's next
+    // window, and wherever count and hold-off are cleared. It runs on the
+    // ungated clock, as the spare flops that carry it do.
+    always_ff @(posedge clk or negedge reset_n) begin
+      if (!reset_n) begin
+        miss_q[index] <= 1'b0;
+      end else if (clear || sf_clear[SF]) begin
+        miss_q[index] <= 1'b0;
+      end else if (update) begin
+        miss_q[index] <= bridge;
+      end
+    end
   end
 
   // report register
