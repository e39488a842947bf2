deliberate test bug: the register file takes the counts at every acknowledge,
without counts_valid, so a layer aborted by the core reset is reported

--- a/build/tce_counters/src/rtl/tce_regfile.sv
+++ b/build/tce_counters/src/rtl/tce_regfile.sv
@@ -202,7 +202,7 @@
     end
   end
 
-  assign counts_take = ack_taken & counts_valid_h;
+  assign counts_take = ack_taken;
 
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
