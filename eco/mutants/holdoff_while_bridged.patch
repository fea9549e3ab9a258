--- a/rtl/gifhorn_tracker.sv
+++ b/rtl/gifhorn_tracker.sv
@@ -240,8 +240,9 @@
         if (sf_clear[SF]) begin
           run_count_q[index] <= 2'd0;
           holdoff_q[index] <= 1'b0;
-        end else if (update && !held) begin
-          run_count_q[index] <= run_count_next;
+        end else if (update) begin
+          if (!held)
+            run_count_q[index] <= run_count_next;
           holdoff_q[index] <= holdoff_next;
         end
       end
