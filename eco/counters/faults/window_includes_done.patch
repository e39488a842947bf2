deliberate test bug: the counted window also takes the cycle after the
res_tlast beat, so CYCLES is one too high

--- a/build/tce_counters/src/rtl/tce_layer_counters.sv
+++ b/build/tce_counters/src/rtl/tce_layer_counters.sv
@@ -45,7 +45,7 @@
     end
   end
 
-  assign count_cycle = layer_running & (act_tready | window_open) & ~layer_done;
+  assign count_cycle = layer_running & (act_tready | window_open);
 
   // --------------------------------------------------------------------------
   // Counters, never reset
