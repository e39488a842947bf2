mutant: busy_seen loaded with busy_h inverted, in the register file, the
register busy_seen, on the line of release 1.5

--- a/build/tce_resets/src/rtl/tce_regfile.sv
+++ b/build/tce_resets/src/rtl/tce_regfile.sv
@@ -253,7 +253,7 @@
     if (!hresetn) begin
       busy_seen <= 1'b0;
     end else begin
-      busy_seen <= busy_h;
+      busy_seen <= ~busy_h;
     end
   end
 
