mutant: act_tlast stuck at 1,
in the top, act_tlast as the feeder takes it

--- a/build/tce_resets/src/rtl/tce.sv
+++ b/build/tce_resets/src/rtl/tce.sv
@@ -153,7 +153,7 @@
     .act_tdata      (act_tdata),
     .act_tvalid     (act_tvalid),
     .act_tready     (act_tready),
-    .act_tlast      (act_tlast),
+    .act_tlast      (1'b1),
     .framing        (framing),
     .set_loaded     (set_loaded),
     .group_start    (group_start),
