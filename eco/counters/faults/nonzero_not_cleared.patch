deliberate test bug: the nonzero counter is not cleared when a layer starts,
so NONZERO adds up over the layers

--- a/build/tce_counters/src/rtl/tce_layer_counters.sv
+++ b/build/tce_counters/src/rtl/tce_layer_counters.sv
@@ -79,7 +79,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (layer_start) begin
+    if (1'b0) begin
       nonzero_count <= '0;
     end else if (tok_valid & ~tok_zero) begin
       nonzero_count <= nonzero_count + 1'b1;
