deliberate test bug: hresetn does not clear the shown pair, so a read while
BUSY after the reset returns the counts of the layer before it

--- a/build/tce_counters/src/rtl/tce_regfile.sv
+++ b/build/tce_counters/src/rtl/tce_regfile.sv
@@ -215,10 +215,7 @@
   end
 
   always_ff @(posedge hclk) begin
-    if (!hresetn) begin
-      shown_nonzero <= '0;
-      shown_cycles  <= '0;
-    end else if (~busy) begin
+    if (~busy) begin
       shown_nonzero <= taken_nonzero;
       shown_cycles  <= taken_cycles;
     end
