mutant: the reset value made 1, in the register file, the reset of busy_seen

--- a/build/tce_resets/src/rtl/tce_regfile.sv
+++ b/build/tce_resets/src/rtl/tce_regfile.sv
@@ -251,7 +251,7 @@
 
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
-      busy_seen <= 1'b0;
+      busy_seen <= 1'b1;
     end else begin
       busy_seen <= busy_h;
     end
