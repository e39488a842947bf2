mutant: reset_next of the feeder stuck at 0, in the top, the feeder connection

--- a/build/tce_resets/src/rtl/tce.sv
+++ b/build/tce_resets/src/rtl/tce.sv
@@ -145,7 +145,7 @@
   tce_feeder u_feeder (
     .clk            (clk),
     .reset          (reset),
-    .reset_next     (reset_next),
+    .reset_next     (1'b0),
     .layer_start    (layer_start),
     .layer_rows     (layer_rows),
     .layer_columns  (layer_columns),
