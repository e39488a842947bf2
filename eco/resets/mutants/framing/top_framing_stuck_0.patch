mutant: framing stuck at 0,
in the top, the flag framing as the register file takes it (the register framing in the feeder)

--- a/build/tce_resets/src/rtl/tce.sv
+++ b/build/tce_resets/src/rtl/tce.sv
@@ -97,7 +97,7 @@
     .nonzero_c      (nonzero_count),
     .cycles_c       (cycle_count),
     .counts_valid_c (counts_valid),
-    .framing_c      (framing),
+    .framing_c      (1'b0),
     .shape_rows     (shape_rows),
     .shape_columns  (shape_columns),
     .shape_channels (shape_channels)
