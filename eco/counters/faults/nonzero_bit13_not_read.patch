deliberate test bug: a read of NONZERO returns bits 12:0 only, so a count of
8,192 or more reads wrong

--- a/build/tce_counters/src/rtl/tce_regfile.sv
+++ b/build/tce_counters/src/rtl/tce_regfile.sv
@@ -245,7 +245,7 @@
           ahb_hrdata[22:16] = shape_channels;
         end
         INDEX_INFO: ahb_hrdata[3:0] = 4'(CHANNELS_PER_GROUP);
-        INDEX_NONZERO: ahb_hrdata[NONZERO_BITS-1:0] = read_nonzero;
+        INDEX_NONZERO: ahb_hrdata[12:0] = read_nonzero[12:0];
         INDEX_CYCLES:  ahb_hrdata = read_cycles;
         default: ahb_hrdata = '0;
       endcase
