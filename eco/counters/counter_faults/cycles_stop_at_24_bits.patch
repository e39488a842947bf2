deliberate test bug: the cycle counter stops at 0x00FFFFFF, its three low
bytes full, and never steps the top byte

--- a/build/tce_counters/src/rtl/tce_layer_counters.sv
+++ b/build/tce_counters/src/rtl/tce_layer_counters.sv
@@ -57,7 +57,7 @@
   logic [BYTES-1:0] byte_full;
   logic [BYTES-1:0] byte_step;
 
-  assign byte_step[0] = count_cycle & ~(&byte_full);
+  assign byte_step[0] = count_cycle & ~(&byte_full[2:0]);
 
   for (genvar index = 0; index < BYTES; index++) begin : g_byte
     assign byte_full[index] = &cycle_count[8*index +: 8];
