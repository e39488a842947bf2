deliberate test bug: hresetn does not clear the taken pair, so the counts of
the last layer read again once BUSY is 0 after the reset

--- a/build/tce_counters/src/rtl/tce_regfile.sv
+++ b/build/tce_counters/src/rtl/tce_regfile.sv
@@ -205,10 +205,7 @@
   assign counts_take = ack_taken & counts_valid_h;
 
   always_ff @(posedge hclk) begin
-    if (!hresetn) begin
-      taken_nonzero <= '0;
-      taken_cycles  <= '0;
-    end else if (counts_take) begin
+    if (counts_take) begin
       taken_nonzero <= nonzero_c;
       taken_cycles  <= cycles_c;
     end
