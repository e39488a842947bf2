mutant: the OR of reset and reset_next made an AND, in the feeder, the clear of
the flag framing

--- a/build/tce_resets/src/rtl/tce_feeder.sv
+++ b/build/tce_resets/src/rtl/tce_feeder.sv
@@ -461,7 +461,7 @@
   assign framing_error = accept & (act_tlast == more_after_beat);
 
   always_ff @(posedge clk) begin
-    if (reset | reset_next | layer_start) begin
+    if ((reset & reset_next) | layer_start) begin
       framing <= 1'b0;
     end else if (framing_error) begin
       framing <= 1'b1;
