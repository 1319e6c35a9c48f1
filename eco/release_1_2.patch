--- a/rtl/chain_group/chain_group.sv
+++ b/rtl/chain_group/chain_group.sv
@@ -298,11 +298,13 @@
   );
 
   // Error queue
+  // Error words count only while a pass runs: the queue ignores those that arrive while no
+  // pass runs, as the partition interface defines err_valid.
   error_queue u_error_queue (
     .clock     (core_clk),
     .reset     (core_reset),
     .abort     (abort),
-    .push      (error_valid),
+    .push      (error_valid && pass_active),
     .push_data (error_data),
     .pop       (error_pop),
     .current   (current_error),
