mutant: the part select 2:0 made 1:0,
in the register file, STATUS bit 2 of the read data

--- a/build/tce_resets/src/rtl/tce_regfile.sv
+++ b/build/tce_resets/src/rtl/tce_regfile.sv
@@ -276,7 +276,7 @@
     ahb_hrdata = '0;
     if (read_enable) begin
       case (access_index)
-        INDEX_STATUS: ahb_hrdata[2:0] = {framing_h, refused, busy};
+        INDEX_STATUS: ahb_hrdata[1:0] = {framing_h, refused, busy};
         INDEX_SHAPE: begin
           ahb_hrdata[3:0]   = shape_rows;
           ahb_hrdata[11:8]  = shape_columns;
