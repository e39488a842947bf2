mutant: the cleared value made 1, in the feeder, the clear of the flag framing,
on the line of release 1.5

--- a/build/tce_resets/src/rtl/tce_feeder.sv
+++ b/build/tce_resets/src/rtl/tce_feeder.sv
@@ -462,7 +462,7 @@
 
   always_ff @(posedge clk) begin
     if (reset | reset_next | layer_start) begin
-      framing <= 1'b0;
+      framing <= 1'b1;
     end else if (framing_error) begin
       framing <= 1'b1;
     end
