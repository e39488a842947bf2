diff -ruN a/rtl/tce.sv b/rtl/tce.sv
--- a/rtl/tce.sv
+++ b/rtl/tce.sv
@@ -70,6 +70,7 @@
   logic [CYCLE_BITS-1:0]   cycle_count;
   logic                    counts_valid;
   logic       busy_c;
+  logic       framing;
   logic [3:0] shape_rows;
   logic [3:0] shape_columns;
   logic [6:0] shape_channels;
@@ -94,6 +95,7 @@
     .nonzero_c      (nonzero_count),
     .cycles_c       (cycle_count),
     .counts_valid_c (counts_valid),
+    .framing_c      (framing),
     .shape_rows     (shape_rows),
     .shape_columns  (shape_columns),
     .shape_channels (shape_channels)
@@ -148,6 +150,8 @@
     .act_tdata      (act_tdata),
     .act_tvalid     (act_tvalid),
     .act_tready     (act_tready),
+    .act_tlast      (act_tlast),
+    .framing        (framing),
     .set_loaded     (set_loaded),
     .group_start    (group_start),
     .credit_return  (credit_return),
diff -ruN a/rtl/tce_feeder.sv b/rtl/tce_feeder.sv
--- a/rtl/tce_feeder.sv
+++ b/rtl/tce_feeder.sv
@@ -13,6 +13,8 @@
   input  logic [63:0] act_tdata,
   input  logic        act_tvalid,
   output logic        act_tready,
+  input  logic        act_tlast,
+  output logic        framing,
   input  logic [1:0]  set_loaded,
   output logic        group_start,
   input  logic        credit_return,
@@ -444,6 +446,23 @@
     end
   end
 
+  // Framing check (release 1.4). A beat taken with at most eight activations
+  // still to arrive is the layer's last, and act_tready falls after it.
+  // act_tlast must be 1 on that beat and 0 on every other; a beat that
+  // breaks the rule sets the flag, which holds until the next layer starts
+  // or the core reset. The layer itself runs on unchanged.
+  logic framing_error;
+
+  assign framing_error = accept & (act_tlast == more_after_beat);
+
+  always_ff @(posedge clk) begin
+    if (reset | layer_start) begin
+      framing <= 1'b0;
+    end else if (framing_error) begin
+      framing <= 1'b1;
+    end
+  end
+
   // ==========================================================================
   // Pixel sequence
   // ==========================================================================
diff -ruN a/rtl/tce_regfile.sv b/rtl/tce_regfile.sv
--- a/rtl/tce_regfile.sv
+++ b/rtl/tce_regfile.sv
@@ -34,6 +34,7 @@
   input  logic [NONZERO_BITS-1:0] nonzero_c,
   input  logic [CYCLE_BITS-1:0]   cycles_c,
   input  logic                    counts_valid_c,
+  input  logic                    framing_c,
 
   // Shape, held while busy
   output logic [3:0]  shape_rows,
@@ -228,6 +229,37 @@
   assign read_cycles  = busy ? shown_cycles  : taken_cycles;
 
   // --------------------------------------------------------------------------
+  // Framing flag (release 1.4)
+  // --------------------------------------------------------------------------
+  // framing_c is a level in the core, cleared by layer_start at the edge at
+  // which busy_c rises. It crosses through a two-flop synchronizer beside
+  // busy_c, so once busy_h has read 1 at two edges in a row the synchronized
+  // flag belongs to the running layer. framing_h follows it then and holds
+  // otherwise, so it keeps the layer's flag once BUSY has fallen. busy_seen,
+  // like the synchronizers, is never reset.
+  logic framing_s;
+  logic busy_seen;
+  logic framing_h;
+
+  tce_sync u_framing_sync (
+    .clk (hclk),
+    .d   (framing_c),
+    .q   (framing_s)
+  );
+
+  always_ff @(posedge hclk) begin
+    busy_seen <= busy_h;
+  end
+
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      framing_h <= 1'b0;
+    end else if (busy_h & busy_seen) begin
+      framing_h <= framing_s;
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Data phase reads and response
   // --------------------------------------------------------------------------
   logic read_enable;
@@ -238,7 +270,7 @@
     ahb_hrdata = '0;
     if (read_enable) begin
       case (access_index)
-        INDEX_STATUS: ahb_hrdata[1:0] = {refused, busy};
+        INDEX_STATUS: ahb_hrdata[2:0] = {framing_h, refused, busy};
         INDEX_SHAPE: begin
           ahb_hrdata[3:0]   = shape_rows;
           ahb_hrdata[11:8]  = shape_columns;
