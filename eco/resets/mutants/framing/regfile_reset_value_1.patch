mutant: the reset value made 1, in the register file, the reset of framing_h, on
the line of release 1.5

--- a/build/tce_resets/src/rtl/tce_regfile.sv
+++ b/build/tce_resets/src/rtl/tce_regfile.sv
@@ -259,7 +259,7 @@
 
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
-      framing_h <= 1'b0;
+      framing_h <= 1'b1;
     end else if (busy_seen) begin
       framing_h <= framing_s;
     end
