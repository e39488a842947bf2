mutant: reset_next dropped, in the feeder, the clear of act_tready

--- a/build/tce_resets/src/rtl/tce_feeder.sv
+++ b/build/tce_resets/src/rtl/tce_feeder.sv
@@ -442,7 +442,7 @@
   // act_tready falls at the edge before the reset takes the feeder, so that
   // no beat is taken at an edge at which the beat queue is cleared.
   always_ff @(posedge clk) begin
-    if (reset | reset_next | layer_start) begin
+    if (reset | layer_start) begin
       act_tready <= 1'b0;
     end else begin
       act_tready <= ready_next;
