deliberate test bug: a read of CYCLES returns bits 13:0 only, so a layer of
16,384 cycles or more reads wrong

--- a/build/tce_counters/src/rtl/tce_regfile.sv
+++ b/build/tce_counters/src/rtl/tce_regfile.sv
@@ -246,7 +246,7 @@
         end
         INDEX_INFO: ahb_hrdata[3:0] = 4'(CHANNELS_PER_GROUP);
         INDEX_NONZERO: ahb_hrdata[NONZERO_BITS-1:0] = read_nonzero;
-        INDEX_CYCLES:  ahb_hrdata = read_cycles;
+        INDEX_CYCLES:  ahb_hrdata[13:0] = read_cycles[13:0];
         default: ahb_hrdata = '0;
       endcase
     end
