deliberate test bug: the read multiplexer selects on BUSY registered once, so
the new counts show one hclk cycle after BUSY falls

--- a/build/tce_counters/src/rtl/tce_regfile.sv
+++ b/build/tce_counters/src/rtl/tce_regfile.sv
@@ -224,8 +224,14 @@
     end
   end
 
-  assign read_nonzero = busy ? shown_nonzero : taken_nonzero;
-  assign read_cycles  = busy ? shown_cycles  : taken_cycles;
+  logic busy_late;
+
+  always_ff @(posedge hclk) begin
+    busy_late <= busy;
+  end
+
+  assign read_nonzero = busy_late ? shown_nonzero : taken_nonzero;
+  assign read_cycles  = busy_late ? shown_cycles  : taken_cycles;
 
   // --------------------------------------------------------------------------
   // Data phase reads and response
