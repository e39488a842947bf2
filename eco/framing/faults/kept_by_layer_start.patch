deliberate test bug: layer_start does not clear the flag, so an error stays
in FRAMING through every later layer

--- a/build/tce_framing/src/rtl/tce_feeder.sv
+++ b/build/tce_framing/src/rtl/tce_feeder.sv
@@ -456,7 +456,7 @@
   assign framing_error = accept & (act_tlast == more_after_beat);
 
   always_ff @(posedge clk) begin
-    if (reset | layer_start) begin
+    if (reset) begin
       framing <= 1'b0;
     end else if (framing_error) begin
       framing <= 1'b1;
