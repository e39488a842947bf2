mutant: act_tlast inverted,
in the feeder, line framing_error = accept & (act_tlast == more_after_beat)

--- a/build/tce_framing/src/rtl/tce_feeder.sv
+++ b/build/tce_framing/src/rtl/tce_feeder.sv
@@ -453,7 +453,7 @@
   // or the core reset. The layer itself runs on unchanged.
   logic framing_error;
 
-  assign framing_error = accept & (act_tlast == more_after_beat);
+  assign framing_error = accept & (~act_tlast == more_after_beat);
 
   always_ff @(posedge clk) begin
     if (reset | layer_start) begin
