mutant: the reset condition inverted,
in the register file, the reset of framing_h

--- a/build/tce_framing/src/rtl/tce_regfile.sv
+++ b/build/tce_framing/src/rtl/tce_regfile.sv
@@ -252,7 +252,7 @@
   end
 
   always_ff @(posedge hclk) begin
-    if (!hresetn) begin
+    if (hresetn) begin
       framing_h <= 1'b0;
     end else if (busy_h & busy_seen) begin
       framing_h <= framing_s;
