deliberate test bug: the register file takes act_tlast instead of the feeder's flag,
so FRAMING shows the stream's last act_tlast at the end of a layer

--- a/build/tce_framing/src/rtl/tce.sv
+++ b/build/tce_framing/src/rtl/tce.sv
@@ -95,7 +95,7 @@
     .nonzero_c      (nonzero_count),
     .cycles_c       (cycle_count),
     .counts_valid_c (counts_valid),
-    .framing_c      (framing),
+    .framing_c      (act_tlast),
     .shape_rows     (shape_rows),
     .shape_columns  (shape_columns),
     .shape_channels (shape_channels)
