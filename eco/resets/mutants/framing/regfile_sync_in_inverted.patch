mutant: framing_c inverted,
in the register file, the input of u_framing_sync

--- a/build/tce_resets/src/rtl/tce_regfile.sv
+++ b/build/tce_resets/src/rtl/tce_regfile.sv
@@ -245,7 +245,7 @@
 
   tce_sync u_framing_sync (
     .clk (hclk),
-    .d   (framing_c),
+    .d   (~framing_c),
     .q   (framing_s)
   );
 
