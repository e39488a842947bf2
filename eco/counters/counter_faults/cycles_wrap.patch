deliberate test bug: the cycle counter wraps to 0 after all ones instead of
holding them

--- a/build/tce_counters/src/rtl/tce_layer_counters.sv
+++ b/build/tce_counters/src/rtl/tce_layer_counters.sv
@@ -57,7 +57,7 @@
   logic [BYTES-1:0] byte_full;
   logic [BYTES-1:0] byte_step;
 
-  assign byte_step[0] = count_cycle & ~(&byte_full);
+  assign byte_step[0] = count_cycle;
 
   for (genvar index = 0; index < BYTES; index++) begin : g_byte
     assign byte_full[index] = &cycle_count[8*index +: 8];
