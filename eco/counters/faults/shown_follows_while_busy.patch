deliberate test bug: the shown pair follows the taken pair in every cycle, so
the new counts show while BUSY is still 1

--- a/build/tce_counters/src/rtl/tce_regfile.sv
+++ b/build/tce_counters/src/rtl/tce_regfile.sv
@@ -218,7 +218,7 @@
     if (!hresetn) begin
       shown_nonzero <= '0;
       shown_cycles  <= '0;
-    end else if (~busy) begin
+    end else begin
       shown_nonzero <= taken_nonzero;
       shown_cycles  <= taken_cycles;
     end
