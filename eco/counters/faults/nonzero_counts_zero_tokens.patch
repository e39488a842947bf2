deliberate test bug: NONZERO counts every token, the zero tokens of all-zero
pixels and the flush token included

--- a/build/tce_counters/src/rtl/tce_layer_counters.sv
+++ b/build/tce_counters/src/rtl/tce_layer_counters.sv
@@ -81,7 +81,7 @@
   always_ff @(posedge clk) begin
     if (layer_start) begin
       nonzero_count <= '0;
-    end else if (tok_valid & ~tok_zero) begin
+    end else if (tok_valid) begin
       nonzero_count <= nonzero_count + 1'b1;
     end
   end
