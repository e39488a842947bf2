deliberate test bug: framing_h loads only while busy_h and busy_seen are both 1, so
its last load can take a flag from before the core reset

--- a/build/tce_resets/src/rtl/tce_regfile.sv
+++ b/build/tce_resets/src/rtl/tce_regfile.sv
@@ -260,7 +260,7 @@
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
       framing_h <= 1'b0;
-    end else if (busy_seen) begin
+    end else if (busy_h & busy_seen) begin
       framing_h <= framing_s;
     end
   end
