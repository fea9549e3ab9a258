--- a/rtl/gifhorn_tracker.sv
+++ b/rtl/gifhorn_tracker.sv
@@ -232,7 +232,7 @@
       end else begin
         if (update) begin
           noise_q[index] <= noise_next;
-          if (qualify && (agree || !held)) begin
+          if (qualify && !held) begin
             last_bin_q[index] <= peak_bin_q;
           end
         end
