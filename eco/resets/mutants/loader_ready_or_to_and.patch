mutant: the OR of reset and reset_next made an AND, in the weight loader, the
clear of wgt_tready

--- a/build/tce_resets/src/rtl/tce_weight_loader.sv
+++ b/build/tce_resets/src/rtl/tce_weight_loader.sv
@@ -41,7 +41,7 @@
   // wgt_tready falls at the edge before the reset takes the loader, so that
   // no beat is taken at an edge at which write_valid is cleared.
   always_ff @(posedge clk) begin
-    if (reset | reset_next) begin
+    if (reset & reset_next) begin
       wgt_tready <= 1'b0;
     end else begin
       wgt_tready <= ~layer_start & ~layer_running;
