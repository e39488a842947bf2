deliberate test bug: the read multiplexer's select is inverted, so a read
while BUSY returns the new counts and one while idle the shown pair

--- a/build/tce_counters/src/rtl/tce_regfile.sv
+++ b/build/tce_counters/src/rtl/tce_regfile.sv
@@ -224,8 +224,8 @@
     end
   end
 
-  assign read_nonzero = busy ? shown_nonzero : taken_nonzero;
-  assign read_cycles  = busy ? shown_cycles  : taken_cycles;
+  assign read_nonzero = busy ? taken_nonzero : shown_nonzero;
+  assign read_cycles  = busy ? taken_cycles  : shown_cycles;
 
   // --------------------------------------------------------------------------
   // Data phase reads and response
