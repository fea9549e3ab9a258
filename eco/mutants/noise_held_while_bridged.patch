--- a/rtl/gifhorn_tracker.sv
+++ b/rtl/gifhorn_tracker.sv
@@ -231,7 +231,8 @@
         noise_q[index] <= 16'd0;
       end else begin
         if (update) begin
-          noise_q[index] <= noise_next;
+          if (!held || (qualify && agree))
+            noise_q[index] <= noise_next;
           if (qualify && (agree || !held)) begin
             last_bin_q[index] <= peak_bin_q;
           end
