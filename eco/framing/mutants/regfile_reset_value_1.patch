mutant: the reset value made 1,
in the register file, the reset of framing_h

--- a/build/tce_framing/src/rtl/tce_regfile.sv
+++ b/build/tce_framing/src/rtl/tce_regfile.sv
@@ -253,7 +253,7 @@
 
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
-      framing_h <= 1'b0;
+      framing_h <= 1'b1;
     end else if (busy_h & busy_seen) begin
       framing_h <= framing_s;
     end
