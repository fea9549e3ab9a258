--- a/rtl/gifhorn_tracker.sv
+++ b/rtl/gifhorn_tracker.sv
@@ -4,6 +4,9 @@
 // and the sum. One cycle after the last bin we apply the window to the (channel, SF) context:
 // a preamble is four qualifying windows in a row whose peaks agree within one bin, and its
 // report goes out with the fourth, after which the context holds off until the run breaks.
+// From release 2.1 a run that holds off survives one window that fails to qualify or does
+// not agree: count and hold-off stay, the miss flag notes the failed window, and a second
+// failed window in a row breaks the run as before.
 // A report that finds the lane's report register still full is dropped and counted.
 
 module gifhorn_tracker #(
@@ -80,6 +83,7 @@
   logic [CONTEXTS-1:0][1:0]  run_count_q;
   logic [CONTEXTS-1:0]       holdoff_q;
   logic [CONTEXTS-1:0][15:0] noise_q;
+  logic [CONTEXTS-1:0]       miss_q;
 
   logic        report_valid_q;
   logic        report_channel_q;
@@ -205,8 +209,14 @@
     localparam int SF = index % SF_COUNT;
 
     logic update;
+    logic held;
 
     assign update = window_done_q && 32'(context_index) == index;
+    // While a run holds off and its flag is clear, a window leaves count and
+    // hold-off as they are: one that qualifies and agrees would keep them
+    // anyway (count is 3 whenever hold-off is set), and one that fails is
+    // bridged, so it sets the flag and keeps the last bin too
+    assign held = update && !sf_clear[SF] && holdoff_q[index] && !miss_q[index];
 
     always_ff @(posedge context_clk or negedge reset_n) begin
       if (!reset_n) begin
@@ -222,7 +232,7 @@
       end else begin
         if (update) begin
           noise_q[index] <= noise_next;
-          if (qualify) begin
+          if (qualify && (agree || !held)) begin
             last_bin_q[index] <= peak_bin_q;
           end
         end
@@ -230,12 +240,25 @@
         if (sf_clear[SF]) begin
           run_count_q[index] <= 2'd0;
           holdoff_q[index] <= 1'b0;
-        end else if (update) begin
+        end else if (update && !held) begin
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
+        miss_q[index] <= held && !(qualify && agree);
+      end
+    end
   end
 
   // report register
