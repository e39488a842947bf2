mutant: framing_s inverted, the output of u_framing_sync inverted, in the
register file, the load of framing_h, on the line of release 1.5

--- a/build/tce_resets/src/rtl/tce_regfile.sv
+++ b/build/tce_resets/src/rtl/tce_regfile.sv
@@ -261,7 +261,7 @@
     if (!hresetn) begin
       framing_h <= 1'b0;
     end else if (busy_seen) begin
-      framing_h <= framing_s;
+      framing_h <= ~framing_s;
     end
   end
 
