diff -ruN a/rtl/tce.sv b/rtl/tce.sv
--- a/rtl/tce.sv
+++ b/rtl/tce.sv
@@ -54,11 +54,13 @@
   // Core reset
   // --------------------------------------------------------------------------
   logic reset;
+  logic reset_next;
 
   tce_reset_sync u_reset_sync (
     .clk         (clk),
-    .reset_n_in  (rst_n),
-    .reset_out   (reset)
+    .reset_n_in     (rst_n),
+    .reset_out      (reset),
+    .reset_next_out (reset_next)
   );
 
   // --------------------------------------------------------------------------
@@ -143,6 +145,7 @@
   tce_feeder u_feeder (
     .clk            (clk),
     .reset          (reset),
+    .reset_next     (reset_next),
     .layer_start    (layer_start),
     .layer_rows     (layer_rows),
     .layer_columns  (layer_columns),
@@ -176,6 +179,7 @@
   tce_weight_loader u_loader (
     .clk            (clk),
     .reset          (reset),
+    .reset_next     (reset_next),
     .scan_en        (scan_en),
     .layer_start    (layer_start),
     .layer_running  (layer_running),
diff -ruN a/rtl/tce_feeder.sv b/rtl/tce_feeder.sv
--- a/rtl/tce_feeder.sv
+++ b/rtl/tce_feeder.sv
@@ -6,6 +6,7 @@
 (
   input  logic        clk,
   input  logic        reset,
+  input  logic        reset_next,
   input  logic        layer_start,
   input  logic [3:0]  layer_rows,
   input  logic [3:0]  layer_columns,
@@ -438,8 +439,10 @@
                     & ~counting;
   end
 
+  // act_tready falls at the edge before the reset takes the feeder, so that
+  // no beat is taken at an edge at which the beat queue is cleared.
   always_ff @(posedge clk) begin
-    if (reset | layer_start) begin
+    if (reset | reset_next | layer_start) begin
       act_tready <= 1'b0;
     end else begin
       act_tready <= ready_next;
@@ -450,13 +453,15 @@
   // still to arrive is the layer's last, and act_tready falls after it.
   // act_tlast must be 1 on that beat and 0 on every other; a beat that
   // breaks the rule sets the flag, which holds until the next layer starts
-  // or the core reset. The layer itself runs on unchanged.
+  // or the core reset. The layer itself runs on unchanged. The reset clears
+  // the flag one edge ahead of busy_c, so that the register file never sees
+  // busy_c cleared with the flag still set.
   logic framing_error;
 
   assign framing_error = accept & (act_tlast == more_after_beat);
 
   always_ff @(posedge clk) begin
-    if (reset | layer_start) begin
+    if (reset | reset_next | layer_start) begin
       framing <= 1'b0;
     end else if (framing_error) begin
       framing <= 1'b1;
diff -ruN a/rtl/tce_regfile.sv b/rtl/tce_regfile.sv
--- a/rtl/tce_regfile.sv
+++ b/rtl/tce_regfile.sv
@@ -232,11 +232,13 @@
   // Framing flag (release 1.4)
   // --------------------------------------------------------------------------
   // framing_c is a level in the core, cleared by layer_start at the edge at
-  // which busy_c rises. It crosses through a two-flop synchronizer beside
-  // busy_c, so once busy_h has read 1 at two edges in a row the synchronized
-  // flag belongs to the running layer. framing_h follows it then and holds
-  // otherwise, so it keeps the layer's flag once BUSY has fallen. busy_seen,
-  // like the synchronizers, is never reset.
+  // which busy_c rises and by the core reset ahead of busy_c. It crosses
+  // through a two-flop synchronizer beside busy_c. busy_seen is busy_h one
+  // edge later, cleared by hresetn, and framing_h follows the synchronized
+  // flag while busy_seen is 1 and holds otherwise. Its last load therefore
+  // takes the flag as sampled with busy_c already 0, which is the layer's
+  // final flag, or 0 where a core reset ended the busy. Any state from
+  // before hresetn that has not yet crossed is overwritten by that load.
   logic framing_s;
   logic busy_seen;
   logic framing_h;
@@ -248,13 +250,17 @@
   );
 
   always_ff @(posedge hclk) begin
-    busy_seen <= busy_h;
+    if (!hresetn) begin
+      busy_seen <= 1'b0;
+    end else begin
+      busy_seen <= busy_h;
+    end
   end
 
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
       framing_h <= 1'b0;
-    end else if (busy_h & busy_seen) begin
+    end else if (busy_seen) begin
       framing_h <= framing_s;
     end
   end
diff -ruN a/rtl/tce_reset_sync.sv b/rtl/tce_reset_sync.sv
--- a/rtl/tce_reset_sync.sv
+++ b/rtl/tce_reset_sync.sv
@@ -4,7 +4,8 @@
 module tce_reset_sync (
   input  logic clk,
   input  logic reset_n_in,
-  output logic reset_out
+  output logic reset_out,
+  output logic reset_next_out
 );
 
   logic synced_n;
@@ -20,6 +21,7 @@
     reset_q <= ~synced_n;
   end
 
-  assign reset_out = reset_q;
+  assign reset_out      = reset_q;
+  assign reset_next_out = ~synced_n;
 
 endmodule
diff -ruN a/rtl/tce_weight_loader.sv b/rtl/tce_weight_loader.sv
--- a/rtl/tce_weight_loader.sv
+++ b/rtl/tce_weight_loader.sv
@@ -6,6 +6,7 @@
 (
   input  logic         clk,
   input  logic         reset,
+  input  logic         reset_next,
   input  logic         scan_en,
   input  logic         layer_start,
   input  logic         layer_running,
@@ -37,8 +38,10 @@
 
   assign accept = wgt_tvalid & wgt_tready;
 
+  // wgt_tready falls at the edge before the reset takes the loader, so that
+  // no beat is taken at an edge at which write_valid is cleared.
   always_ff @(posedge clk) begin
-    if (reset) begin
+    if (reset | reset_next) begin
       wgt_tready <= 1'b0;
     end else begin
       wgt_tready <= ~layer_start & ~layer_running;
