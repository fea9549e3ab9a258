--- a/rtl/gifhorn_tracker.sv
+++ b/rtl/gifhorn_tracker.sv
@@ -256,7 +256,7 @@
       end else if (clear || sf_clear[SF]) begin
         miss_q[index] <= 1'b0;
       end else if (update) begin
-        miss_q[index] <= held && !(qualify && agree);
+        miss_q[index] <= 1'b0;
       end
     end
   end
