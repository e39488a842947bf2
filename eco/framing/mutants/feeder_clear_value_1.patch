mutant: the cleared value made 1,
in the feeder, the clear of the flag framing

--- a/build/tce_framing/src/rtl/tce_feeder.sv
+++ b/build/tce_framing/src/rtl/tce_feeder.sv
@@ -457,7 +457,7 @@
 
   always_ff @(posedge clk) begin
     if (reset | layer_start) begin
-      framing <= 1'b0;
+      framing <= 1'b1;
     end else if (framing_error) begin
       framing <= 1'b1;
     end
