deliberate test bug: the cycle counter's enable is inverted, so CYCLES counts
the cycles of the layer outside the window instead of those inside it

--- a/build/tce_counters/src/rtl/tce_layer_counters.sv
+++ b/build/tce_counters/src/rtl/tce_layer_counters.sv
@@ -45,7 +45,7 @@
     end
   end
 
-  assign count_cycle = layer_running & (act_tready | window_open) & ~layer_done;
+  assign count_cycle = layer_running & ~(act_tready | window_open) & ~layer_done;
 
   // --------------------------------------------------------------------------
   // Counters, never reset
