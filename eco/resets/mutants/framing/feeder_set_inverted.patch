mutant: the set condition inverted,
in the feeder, the set of the flag framing

--- a/build/tce_resets/src/rtl/tce_feeder.sv
+++ b/build/tce_resets/src/rtl/tce_feeder.sv
@@ -463,7 +463,7 @@
   always_ff @(posedge clk) begin
     if (reset | reset_next | layer_start) begin
       framing <= 1'b0;
-    end else if (framing_error) begin
+    end else if (~framing_error) begin
       framing <= 1'b1;
     end
   end
