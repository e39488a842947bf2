diff -ruN a/rtl/tce.sv b/rtl/tce.sv
--- a/rtl/tce.sv	2026-12-25 11:34:21.875886915 +0000
+++ b/rtl/tce.sv	2026-12-25 11:34:33.135693446 +0000
@@ -66,6 +66,9 @@
   // --------------------------------------------------------------------------
   logic       req_h;
   logic       ack_c;
+  logic [NONZERO_BITS-1:0] nonzero_count;
+  logic [CYCLE_BITS-1:0]   cycle_count;
+  logic                    counts_valid;
   logic       busy_c;
   logic [3:0] shape_rows;
   logic [3:0] shape_columns;
@@ -88,6 +91,9 @@
     .ack_c          (ack_c),
     .busy_c         (busy_c),
     .core_reset     (reset),
+    .nonzero_c      (nonzero_count),
+    .cycles_c       (cycle_count),
+    .counts_valid_c (counts_valid),
     .shape_rows     (shape_rows),
     .shape_columns  (shape_columns),
     .shape_channels (shape_channels)
@@ -292,4 +298,21 @@
     .layer_done    (layer_done)
   );
 
+  // --------------------------------------------------------------------------
+  // Layer counters (release 1.1)
+  // --------------------------------------------------------------------------
+  tce_layer_counters u_counters (
+    .clk           (clk),
+    .reset         (reset),
+    .layer_start   (layer_start),
+    .layer_running (layer_running),
+    .layer_done    (layer_done),
+    .act_tready    (act_tready),
+    .tok_valid     (tok_valid),
+    .tok_zero      (tok_zero),
+    .nonzero_count (nonzero_count),
+    .cycle_count   (cycle_count),
+    .counts_valid  (counts_valid)
+  );
+
 endmodule
diff -ruN a/rtl/tce_layer_counters.sv b/rtl/tce_layer_counters.sv
--- a/rtl/tce_layer_counters.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/tce_layer_counters.sv	2026-12-25 11:55:36.335167019 +0000
@@ -0,0 +1,100 @@
+// ============================================================================
+// tce_layer_counters.sv : nonzero activations and core cycles of each layer
+// ============================================================================
+// Release 1.1. The counts are held in the core from the layer's end until
+// the next layer starts, and the register file takes them when it receives
+// the layer's acknowledge (Section 9.5 of the specification). They are never
+// reset, so that no reset can change them while the fabric side takes them;
+// counts_valid tells the fabric side whether they belong to a completed layer.
+module tce_layer_counters
+  import tce_pkg::*;
+(
+  input  logic                       clk,
+  input  logic                       reset,
+
+  // Layer control
+  input  logic                       layer_start,
+  input  logic                       layer_running,
+  input  logic                       layer_done,
+
+  // Observed traffic
+  input  logic                       act_tready,
+  input  logic                       tok_valid,
+  input  logic                       tok_zero,
+
+  // Counts, held from the layer's end until the next layer_start
+  output logic [NONZERO_BITS-1:0]    nonzero_count,
+  output logic [CYCLE_BITS-1:0]      cycle_count,
+  output logic                       counts_valid
+);
+
+  // --------------------------------------------------------------------------
+  // Counted window
+  // --------------------------------------------------------------------------
+  // The first counted cycle is the first of the layer with act_tready high,
+  // the last the one in which the res_tlast beat is taken. layer_done is high
+  // in the cycle after that beat, and layer_running falls at its end.
+  logic window_open;
+  logic count_cycle;
+
+  always_ff @(posedge clk) begin
+    if (layer_start) begin
+      window_open <= 1'b0;
+    end else if (act_tready) begin
+      window_open <= 1'b1;
+    end
+  end
+
+  assign count_cycle = layer_running & (act_tready | window_open) & ~layer_done;
+
+  // --------------------------------------------------------------------------
+  // Counters, never reset
+  // --------------------------------------------------------------------------
+  // The cycle count steps byte by byte, each byte when all below it are full,
+  // which keeps the 32-bit increment and its saturation within the cycle.
+  localparam int BYTES = CYCLE_BITS / 8;
+
+  logic [BYTES-1:0] byte_full;
+  logic [BYTES-1:0] byte_step;
+
+  assign byte_step[0] = count_cycle & ~(&byte_full);
+
+  for (genvar index = 0; index < BYTES; index++) begin : g_byte
+    assign byte_full[index] = &cycle_count[8*index +: 8];
+    if (index > 0) begin : g_carry
+      assign byte_step[index] = byte_step[index-1] & byte_full[index-1];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (layer_start) begin
+      cycle_count <= '0;
+    end else begin
+      for (int index = 0; index < BYTES; index++) begin
+        if (byte_step[index]) begin
+          cycle_count[8*index +: 8] <= cycle_count[8*index +: 8] + 1'b1;
+        end
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (layer_start) begin
+      nonzero_count <= '0;
+    end else if (tok_valid & ~tok_zero) begin
+      nonzero_count <= nonzero_count + 1'b1;
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Counts belong to a completed layer
+  // --------------------------------------------------------------------------
+  always_ff @(posedge clk) begin
+    if (reset | layer_start) begin
+      counts_valid <= 1'b0;
+    end else if (layer_running & layer_done) begin
+      counts_valid <= 1'b1;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/tce_pkg.sv b/rtl/tce_pkg.sv
--- a/rtl/tce_pkg.sv	2026-12-25 11:34:21.875991963 +0000
+++ b/rtl/tce_pkg.sv	2026-12-25 11:34:21.965610194 +0000
@@ -20,4 +20,9 @@
   localparam int WORD_BITS          = 128;
   localparam int SUM_BITS           = 32;
 
+  // Layer counters (release 1.1): the largest legal layer has
+  // 15 x 15 x 64 = 14,400 nonzero activations, below 2^14
+  localparam int NONZERO_BITS       = 14;
+  localparam int CYCLE_BITS         = 32;
+
 endpackage
diff -ruN a/rtl/tce_regfile.sv b/rtl/tce_regfile.sv
--- a/rtl/tce_regfile.sv	2026-12-25 11:34:21.876016359 +0000
+++ b/rtl/tce_regfile.sv	2026-12-25 11:34:31.075060302 +0000
@@ -1,6 +1,7 @@
 // ============================================================================
 // tce_regfile.sv : AHB-Lite register file on the fabric clock
 // ============================================================================
+// Release 1.1 adds the read-only NONZERO (0x010) and CYCLES (0x014).
 module tce_regfile
   import tce_pkg::*;
 (
@@ -29,16 +30,23 @@
   input  logic        busy_c,
   input  logic        core_reset,
 
+  // Layer counts from the core (release 1.1), held from the layer's end
+  input  logic [NONZERO_BITS-1:0] nonzero_c,
+  input  logic [CYCLE_BITS-1:0]   cycles_c,
+  input  logic                    counts_valid_c,
+
   // Shape, held while busy
   output logic [3:0]  shape_rows,
   output logic [3:0]  shape_columns,
   output logic [6:0]  shape_channels
 );
 
-  localparam logic [1:0] INDEX_CTRL   = 2'd0;
-  localparam logic [1:0] INDEX_STATUS = 2'd1;
-  localparam logic [1:0] INDEX_SHAPE  = 2'd2;
-  localparam logic [1:0] INDEX_INFO   = 2'd3;
+  localparam logic [2:0] INDEX_CTRL    = 3'd0;
+  localparam logic [2:0] INDEX_STATUS  = 3'd1;
+  localparam logic [2:0] INDEX_SHAPE   = 3'd2;
+  localparam logic [2:0] INDEX_INFO    = 3'd3;
+  localparam logic [2:0] INDEX_NONZERO = 3'd4;
+  localparam logic [2:0] INDEX_CYCLES  = 3'd5;
 
   // --------------------------------------------------------------------------
   // Crossings from the core
@@ -80,7 +88,7 @@
   logic       access_valid;
   logic       access_write;
   logic       access_hit;
-  logic [1:0] access_index;
+  logic [2:0] access_index;
   logic       error_first;
   logic       error_second;
 
@@ -102,8 +110,8 @@
   always_ff @(posedge hclk) begin
     if (transfer) begin
       access_write <= ahb_hwrite;
-      access_hit   <= (ahb_haddr[11:4] == 8'd0);
-      access_index <= ahb_haddr[3:2];
+      access_hit   <= (ahb_haddr[11:5] == 7'd0) & ~(ahb_haddr[4] & ahb_haddr[3]);
+      access_index <= ahb_haddr[4:2];
     end
   end
 
@@ -162,6 +170,64 @@
   end
 
   // --------------------------------------------------------------------------
+  // Layer counts (release 1.1)
+  // --------------------------------------------------------------------------
+  // The counts are taken one cycle after the acknowledge meets the request,
+  // when counts_valid_c, synchronized beside the acknowledge, says that they
+  // belong to a completed layer. They are held in the core until the next
+  // layer starts, which needs a request that BUSY keeps back until then, so
+  // they are stable whenever they are taken. A read while BUSY is 1 returns
+  // the values shown before the layer, one while BUSY is 0 the last taken.
+  logic                    counts_valid_h;
+  logic                    ack_taken;
+  logic                    counts_take;
+  logic [NONZERO_BITS-1:0] taken_nonzero;
+  logic [CYCLE_BITS-1:0]   taken_cycles;
+  logic [NONZERO_BITS-1:0] shown_nonzero;
+  logic [CYCLE_BITS-1:0]   shown_cycles;
+  logic [NONZERO_BITS-1:0] read_nonzero;
+  logic [CYCLE_BITS-1:0]   read_cycles;
+
+  tce_sync u_counts_valid_sync (
+    .clk (hclk),
+    .d   (counts_valid_c),
+    .q   (counts_valid_h)
+  );
+
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      ack_taken <= 1'b0;
+    end else begin
+      ack_taken <= req_h & ack_h;
+    end
+  end
+
+  assign counts_take = ack_taken & counts_valid_h;
+
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      taken_nonzero <= '0;
+      taken_cycles  <= '0;
+    end else if (counts_take) begin
+      taken_nonzero <= nonzero_c;
+      taken_cycles  <= cycles_c;
+    end
+  end
+
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      shown_nonzero <= '0;
+      shown_cycles  <= '0;
+    end else if (~busy) begin
+      shown_nonzero <= taken_nonzero;
+      shown_cycles  <= taken_cycles;
+    end
+  end
+
+  assign read_nonzero = busy ? shown_nonzero : taken_nonzero;
+  assign read_cycles  = busy ? shown_cycles  : taken_cycles;
+
+  // --------------------------------------------------------------------------
   // Data phase reads and response
   // --------------------------------------------------------------------------
   logic read_enable;
@@ -179,6 +245,8 @@
           ahb_hrdata[22:16] = shape_channels;
         end
         INDEX_INFO: ahb_hrdata[3:0] = 4'(CHANNELS_PER_GROUP);
+        INDEX_NONZERO: ahb_hrdata[NONZERO_BITS-1:0] = read_nonzero;
+        INDEX_CYCLES:  ahb_hrdata = read_cycles;
         default: ahb_hrdata = '0;
       endcase
     end
