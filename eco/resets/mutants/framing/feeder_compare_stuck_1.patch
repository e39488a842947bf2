mutant: the equality stuck at 1,
in the feeder, line framing_error = accept & (act_tlast == more_after_beat)

--- a/build/tce_resets/src/rtl/tce_feeder.sv
+++ b/build/tce_resets/src/rtl/tce_feeder.sv
@@ -458,7 +458,7 @@
   // busy_c cleared with the flag still set.
   logic framing_error;
 
-  assign framing_error = accept & (act_tlast == more_after_beat);
+  assign framing_error = accept & 1'b1;
 
   always_ff @(posedge clk) begin
     if (reset | reset_next | layer_start) begin
