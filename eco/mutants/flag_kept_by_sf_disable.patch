--- a/rtl/gifhorn_tracker.sv
+++ b/rtl/gifhorn_tracker.sv
@@ -253,7 +253,7 @@
     always_ff @(posedge clk or negedge reset_n) begin
       if (!reset_n) begin
         miss_q[index] <= 1'b0;
-      end else if (clear || sf_clear[SF]) begin
+      end else if (clear) begin
         miss_q[index] <= 1'b0;
       end else if (update) begin
         miss_q[index] <= held && !(qualify && agree);
