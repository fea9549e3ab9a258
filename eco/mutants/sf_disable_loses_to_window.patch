--- a/rtl/gifhorn_tracker.sv
+++ b/rtl/gifhorn_tracker.sv
@@ -237,12 +237,12 @@
           end
         end
         // turning the SF off wins over this window's run update
-        if (sf_clear[SF]) begin
-          run_count_q[index] <= 2'd0;
-          holdoff_q[index] <= 1'b0;
-        end else if (update && !held) begin
+        if (update && !held) begin
           run_count_q[index] <= run_count_next;
           holdoff_q[index] <= holdoff_next;
+        end else if (sf_clear[SF]) begin
+          run_count_q[index] <= 2'd0;
+          holdoff_q[index] <= 1'b0;
         end
       end
     end
