deliberate test bug: hresetn does not clear framing_h, so FRAMING keeps
the error of the layer before the reset

--- a/build/tce_framing/src/rtl/tce_regfile.sv
+++ b/build/tce_framing/src/rtl/tce_regfile.sv
@@ -252,9 +252,7 @@
   end
 
   always_ff @(posedge hclk) begin
-    if (!hresetn) begin
-      framing_h <= 1'b0;
-    end else if (busy_h & busy_seen) begin
+    if (busy_h & busy_seen) begin
       framing_h <= framing_s;
     end
   end
