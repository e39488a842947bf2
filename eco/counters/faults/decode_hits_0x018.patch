deliberate test bug: the decode takes 0x018 and 0x01C as well and selects the
counters on index bits 2 and 0 alone, so 0x018 reads NONZERO and 0x01C reads
CYCLES

--- a/build/tce_counters/src/rtl/tce_regfile.sv
+++ b/build/tce_counters/src/rtl/tce_regfile.sv
@@ -110,8 +110,8 @@
   always_ff @(posedge hclk) begin
     if (transfer) begin
       access_write <= ahb_hwrite;
-      access_hit   <= (ahb_haddr[11:5] == 7'd0) & ~(ahb_haddr[4] & ahb_haddr[3]);
-      access_index <= ahb_haddr[4:2];
+      access_hit   <= (ahb_haddr[11:5] == 7'd0);
+      access_index <= {ahb_haddr[4], ahb_haddr[3] & ~ahb_haddr[4], ahb_haddr[2]};
     end
   end
 
