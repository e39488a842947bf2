deliberate test bug: counts_valid is not cleared by the core reset, so a start
discarded after a reset takes the counts of the last layer again, even after
hresetn

--- a/build/tce_counters/src/rtl/tce_layer_counters.sv
+++ b/build/tce_counters/src/rtl/tce_layer_counters.sv
@@ -90,7 +90,7 @@
   // Counts belong to a completed layer
   // --------------------------------------------------------------------------
   always_ff @(posedge clk) begin
-    if (reset | layer_start) begin
+    if (layer_start) begin
       counts_valid <= 1'b0;
     end else if (layer_running & layer_done) begin
       counts_valid <= 1'b1;
