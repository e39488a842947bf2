deliberate test bug: the counted window opens only at the edge after the first
one with act_tready high, so CYCLES is one too low

--- a/build/tce_counters/src/rtl/tce_layer_counters.sv
+++ b/build/tce_counters/src/rtl/tce_layer_counters.sv
@@ -45,7 +45,7 @@
     end
   end
 
-  assign count_cycle = layer_running & (act_tready | window_open) & ~layer_done;
+  assign count_cycle = layer_running & window_open & ~layer_done;
 
   // --------------------------------------------------------------------------
   // Counters, never reset
