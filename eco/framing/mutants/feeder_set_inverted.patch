mutant: the set condition inverted,
in the feeder, the set of the flag framing

--- a/build/tce_framing/src/rtl/tce_feeder.sv
+++ b/build/tce_framing/src/rtl/tce_feeder.sv
@@ -458,7 +458,7 @@
   always_ff @(posedge clk) begin
     if (reset | layer_start) begin
       framing <= 1'b0;
-    end else if (framing_error) begin
+    end else if (~framing_error) begin
       framing <= 1'b1;
     end
   end
