mutant: reset_next of the loader stuck at 0, in the top, the loader connection

--- a/build/tce_resets/src/rtl/tce.sv
+++ b/build/tce_resets/src/rtl/tce.sv
@@ -179,7 +179,7 @@
   tce_weight_loader u_loader (
     .clk            (clk),
     .reset          (reset),
-    .reset_next     (reset_next),
+    .reset_next     (1'b0),
     .scan_en        (scan_en),
     .layer_start    (layer_start),
     .layer_running  (layer_running),
