// ============================================================================
// tce.sv : transposed-convolution engine top level
// ============================================================================
module tce
  import tce_pkg::*;
(
  // Clocks and resets
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,

  // Activation stream
  input  logic [63:0]            act_tdata,
  input  logic                   act_tvalid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                   act_tlast,
  // verilator lint_on UNUSEDSIGNAL
  output logic                   act_tready,

  // Weight stream
  input  logic [WORD_BITS-1:0]   wgt_tdata,
  input  logic                   wgt_tvalid,
  input  logic                   wgt_tlast,
  output logic                   wgt_tready,

  // AHB-Lite registers
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,

  // Result stream
  output logic [TILES*SUM_BITS-1:0] res_tdata,
  output logic                   res_tvalid,
  output logic                   res_tlast,
  input  logic                   res_tready,

  // Scan
  input  logic                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_PORTS-1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_PORTS-1:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------
  logic reset;

  tce_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_out   (reset)
  );

  // --------------------------------------------------------------------------
  // Registers and layer control
  // --------------------------------------------------------------------------
  logic       req_h;
  logic       ack_c;
  logic       busy_c;
  logic [3:0] shape_rows;
  logic [3:0] shape_columns;
  logic [6:0] shape_channels;

  tce_regfile u_regfile (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .req_h          (req_h),
    .ack_c          (ack_c),
    .busy_c         (busy_c),
    .core_reset     (reset),
    .shape_rows     (shape_rows),
    .shape_columns  (shape_columns),
    .shape_channels (shape_channels)
  );

  logic       layer_start;
  logic       layer_running;
  logic       layer_done;
  logic [3:0] layer_rows;
  logic [3:0] layer_columns;
  logic [6:0] layer_channels;

  tce_core_control u_control (
    .clk            (clk),
    .reset          (reset),
    .req_h          (req_h),
    .ack_c          (ack_c),
    .busy_c         (busy_c),
    .shape_rows     (shape_rows),
    .shape_columns  (shape_columns),
    .shape_channels (shape_channels),
    .layer_done     (layer_done),
    .layer_start    (layer_start),
    .layer_running  (layer_running),
    .layer_rows     (layer_rows),
    .layer_columns  (layer_columns),
    .layer_channels (layer_channels)
  );

  // --------------------------------------------------------------------------
  // Feeder and token bus
  // --------------------------------------------------------------------------
  logic                 tok_valid;
  logic [7:0]           tok_act;
  logic [SLOT_BITS-1:0] tok_slot;
  logic                 tok_set;
  logic                 tok_start;
  logic                 tok_row;
  logic                 tok_pixel;
  logic                 tok_zero;
  logic [1:0]           set_loaded;
  logic                 group_start;
  logic                 credit_return;

  tce_feeder u_feeder (
    .clk            (clk),
    .reset          (reset),
    .layer_start    (layer_start),
    .layer_rows     (layer_rows),
    .layer_columns  (layer_columns),
    .layer_channels (layer_channels),
    .act_tdata      (act_tdata),
    .act_tvalid     (act_tvalid),
    .act_tready     (act_tready),
    .set_loaded     (set_loaded),
    .group_start    (group_start),
    .credit_return  (credit_return),
    .tok_valid      (tok_valid),
    .tok_act        (tok_act),
    .tok_slot       (tok_slot),
    .tok_set        (tok_set),
    .tok_start      (tok_start),
    .tok_row        (tok_row),
    .tok_pixel      (tok_pixel),
    .tok_zero       (tok_zero)
  );

  // --------------------------------------------------------------------------
  // Weight loader and weight bus
  // --------------------------------------------------------------------------
  logic [TILES-1:0]     wbus_we;
  logic                 wbus_set;
  logic [SLOT_BITS-1:0] wbus_slot;
  logic [WORD_BITS-1:0] wbus_data [4];

  tce_weight_loader u_loader (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .layer_start    (layer_start),
    .layer_running  (layer_running),
    .layer_channels (layer_channels),
    .group_start    (group_start),
    .set_loaded     (set_loaded),
    .wgt_tdata      (wgt_tdata),
    .wgt_tvalid     (wgt_tvalid),
    .wgt_tlast      (wgt_tlast),
    .wgt_tready     (wgt_tready),
    .wbus_we        (wbus_we),
    .wbus_set       (wbus_set),
    .wbus_slot      (wbus_slot),
    .wbus_data      (wbus_data)
  );

  // --------------------------------------------------------------------------
  // Tiles
  // --------------------------------------------------------------------------
  logic [TILES-1:0]     exp_valid;
  logic [WORD_BITS-1:0] exp_data [TILES];
  logic                 exp_advance;
  logic                 exp_valid_all;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    tce_tile u_tile (
      .clk         (clk),
      .reset       (reset),
      .tok_valid   (tok_valid),
      .tok_act     (tok_act),
      .tok_slot    (tok_slot),
      .tok_set     (tok_set),
      .tok_start   (tok_start),
      .tok_row     (tok_row),
      .tok_pixel   (tok_pixel),
      .tok_zero    (tok_zero),
      .wbus_we     (wbus_we[t]),
      .wbus_set    (wbus_set),
      .wbus_slot   (wbus_slot),
      .wbus_data   (wbus_data[t % 4]),
      .exp_valid   (exp_valid[t]),
      .exp_data    (exp_data[t]),
      .exp_advance (exp_advance),
      .scan_en     (scan_en),
      .scan_in     (scan_in[TOP_SCAN_CHAINS + TILE_SCAN_CHAINS*t +: TILE_SCAN_CHAINS]),
      .scan_out    (scan_out[TOP_SCAN_CHAINS + TILE_SCAN_CHAINS*t +: TILE_SCAN_CHAINS])
    );
  end

  // Tiles run in lockstep, so every exp_valid is equal
  assign exp_valid_all = &exp_valid;

  // The top's own chains are stitched after synthesis
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  logic       sram_ce;
  logic       sram_we;
  logic [7:0] sram_addr;
  logic       first_touch;
  logic       hold_load;
  logic       lane_send;
  logic       lane_last;
  logic       result_credit;

  tce_sequencer u_sequencer (
    .clk            (clk),
    .reset          (reset),
    .layer_start    (layer_start),
    .layer_rows     (layer_rows),
    .layer_columns  (layer_columns),
    .layer_channels (layer_channels),
    .exp_valid      (exp_valid_all),
    .exp_advance    (exp_advance),
    .credit_return  (credit_return),
    .sram_ce        (sram_ce),
    .sram_we        (sram_we),
    .sram_addr      (sram_addr),
    .first_touch    (first_touch),
    .hold_load      (hold_load),
    .lane_send      (lane_send),
    .lane_last      (lane_last),
    .result_credit  (result_credit)
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  logic [TILES*SUM_BITS-1:0] lane_data;

  for (genvar t = 0; t < TILES; t++) begin : g_bank
    tce_bank u_bank (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .sram_ce     (sram_ce),
      .sram_we     (sram_we),
      .sram_addr   (sram_addr),
      .first_touch (first_touch),
      .hold_load   (hold_load),
      .lane_send   (lane_send),
      .exp_data    (exp_data[t]),
      .lane_data   (lane_data[SUM_BITS*t +: SUM_BITS])
    );
  end

  // --------------------------------------------------------------------------
  // Result stream
  // --------------------------------------------------------------------------
  tce_result_stream u_result (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .lane_send     (lane_send),
    .lane_last     (lane_last),
    .lane_data     (lane_data),
    .res_tdata     (res_tdata),
    .res_tvalid    (res_tvalid),
    .res_tlast     (res_tlast),
    .res_tready    (res_tready),
    .result_credit (result_credit),
    .layer_done    (layer_done)
  );

endmodule
