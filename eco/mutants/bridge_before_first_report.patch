--- a/rtl/gifhorn_tracker.sv
+++ b/rtl/gifhorn_tracker.sv
@@ -216,7 +216,7 @@
     // hold-off as they are: one that qualifies and agrees would keep them
     // anyway (count is 3 whenever hold-off is set), and one that fails is
     // bridged, so it sets the flag and keeps the last bin too
-    assign held = update && !sf_clear[SF] && holdoff_q[index] && !miss_q[index];
+    assign held = update && !sf_clear[SF] && !miss_q[index] && (holdoff_q[index] || (run_count_q[index] != 2'd0 && !(qualify && agree)));
 
     always_ff @(posedge context_clk or negedge reset_n) begin
       if (!reset_n) begin
