mutant: busy_seen loaded with 1,
in the register file, the register busy_seen

--- a/build/tce_framing/src/rtl/tce_regfile.sv
+++ b/build/tce_framing/src/rtl/tce_regfile.sv
@@ -248,7 +248,7 @@
   );
 
   always_ff @(posedge hclk) begin
-    busy_seen <= busy_h;
+    busy_seen <= 1'b1;
   end
 
   always_ff @(posedge hclk) begin
