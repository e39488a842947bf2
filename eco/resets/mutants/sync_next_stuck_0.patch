mutant: reset_next stuck at 0, in the reset synchronizer, the early copy of the
core reset

--- a/build/tce_resets/src/rtl/tce_reset_sync.sv
+++ b/build/tce_resets/src/rtl/tce_reset_sync.sv
@@ -22,6 +22,6 @@
   end
 
   assign reset_out      = reset_q;
-  assign reset_next_out = ~synced_n;
+  assign reset_next_out = 1'b0;
 
 endmodule
