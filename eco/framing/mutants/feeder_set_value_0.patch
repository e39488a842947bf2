mutant: the set value made 0,
in the feeder, the set of the flag framing

--- a/build/tce_framing/src/rtl/tce_feeder.sv
+++ b/build/tce_framing/src/rtl/tce_feeder.sv
@@ -459,7 +459,7 @@
     if (reset | layer_start) begin
       framing <= 1'b0;
     end else if (framing_error) begin
-      framing <= 1'b1;
+      framing <= 1'b0;
     end
   end
 
