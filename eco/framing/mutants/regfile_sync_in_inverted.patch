mutant: framing_c inverted,
in the register file, the input of u_framing_sync

--- a/build/tce_framing/src/rtl/tce_regfile.sv
+++ b/build/tce_framing/src/rtl/tce_regfile.sv
@@ -243,7 +243,7 @@
 
   tce_sync u_framing_sync (
     .clk (hclk),
-    .d   (framing_c),
+    .d   (~framing_c),
     .q   (framing_s)
   );
 
