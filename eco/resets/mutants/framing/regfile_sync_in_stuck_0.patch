mutant: framing_c stuck at 0,
in the register file, the input of u_framing_sync

--- a/build/tce_resets/src/rtl/tce_regfile.sv
+++ b/build/tce_resets/src/rtl/tce_regfile.sv
@@ -245,7 +245,7 @@
 
   tce_sync u_framing_sync (
     .clk (hclk),
-    .d   (framing_c),
+    .d   (1'b0),
     .q   (framing_s)
   );
 
