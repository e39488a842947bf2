mutant: the set value made 0,
in the feeder, the set of the flag framing

--- a/build/tce_resets/src/rtl/tce_feeder.sv
+++ b/build/tce_resets/src/rtl/tce_feeder.sv
@@ -464,7 +464,7 @@
     if (reset | reset_next | layer_start) begin
       framing <= 1'b0;
     end else if (framing_error) begin
-      framing <= 1'b1;
+      framing <= 1'b0;
     end
   end
 
