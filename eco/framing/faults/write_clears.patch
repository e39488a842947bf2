deliberate test bug: a write of 1 to STATUS bit 2 clears FRAMING as it clears REFUSED,
while the specification makes the bit read-only

--- a/build/tce_framing/src/rtl/tce_regfile.sv
+++ b/build/tce_framing/src/rtl/tce_regfile.sv
@@ -256,6 +256,8 @@
       framing_h <= 1'b0;
     end else if (busy_h & busy_seen) begin
       framing_h <= framing_s;
+    end else if (write_status & ahb_hwdata[2]) begin
+      framing_h <= 1'b0;
     end
   end
 
