mutant: the load condition stuck at 0, in the register file, the load of
framing_h, on the line of release 1.5

--- a/build/tce_resets/src/rtl/tce_regfile.sv
+++ b/build/tce_resets/src/rtl/tce_regfile.sv
@@ -260,7 +260,7 @@
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
       framing_h <= 1'b0;
-    end else if (busy_seen) begin
+    end else if (1'b0) begin
       framing_h <= framing_s;
     end
   end
