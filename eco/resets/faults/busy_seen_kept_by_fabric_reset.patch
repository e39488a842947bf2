deliberate test bug: busy_seen is not cleared by hresetn, so framing_h can load a
flag sampled before the core reset

--- a/build/tce_resets/src/rtl/tce_regfile.sv
+++ b/build/tce_resets/src/rtl/tce_regfile.sv
@@ -250,11 +250,7 @@
   );
 
   always_ff @(posedge hclk) begin
-    if (!hresetn) begin
-      busy_seen <= 1'b0;
-    end else begin
-      busy_seen <= busy_h;
-    end
+    busy_seen <= busy_h;
   end
 
   always_ff @(posedge hclk) begin
