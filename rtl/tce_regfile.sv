// ============================================================================
// tce_regfile.sv : AHB-Lite register file on the fabric clock
// ============================================================================
module tce_regfile
  import tce_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] ahb_hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Start handshake with the core
  output logic        req_h,
  input  logic        ack_c,
  input  logic        busy_c,
  input  logic        core_reset,

  // Shape, held while busy
  output logic [3:0]  shape_rows,
  output logic [3:0]  shape_columns,
  output logic [6:0]  shape_channels
);

  localparam logic [1:0] INDEX_CTRL   = 2'd0;
  localparam logic [1:0] INDEX_STATUS = 2'd1;
  localparam logic [1:0] INDEX_SHAPE  = 2'd2;
  localparam logic [1:0] INDEX_INFO   = 2'd3;

  // --------------------------------------------------------------------------
  // Crossings from the core
  // --------------------------------------------------------------------------
  logic ack_h;
  logic busy_h;

  tce_sync u_ack_sync (
    .clk (hclk),
    .d   (ack_c),
    .q   (ack_h)
  );

  tce_sync u_busy_sync (
    .clk (hclk),
    .d   (busy_c),
    .q   (busy_h)
  );

  // A start written while the core is held in reset is refused rather than
  // left pending across the reset.
  logic core_reset_h;

  tce_sync u_core_reset_sync (
    .clk (hclk),
    .d   (core_reset),
    .q   (core_reset_h)
  );

  logic busy;

  assign busy = req_h | ack_h | busy_h | core_reset_h;

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------
  logic       transfer;
  logic       word_size;
  logic       access_valid;
  logic       access_write;
  logic       access_hit;
  logic [1:0] access_index;
  logic       error_first;
  logic       error_second;

  assign transfer  = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign word_size = (ahb_hsize == 3'b010);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      access_valid <= 1'b0;
      error_first  <= 1'b0;
      error_second <= 1'b0;
    end else begin
      access_valid <= transfer & word_size;
      error_first  <= transfer & ~word_size;
      error_second <= error_first;
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer) begin
      access_write <= ahb_hwrite;
      access_hit   <= (ahb_haddr[11:4] == 8'd0);
      access_index <= ahb_haddr[3:2];
    end
  end

  // --------------------------------------------------------------------------
  // Data phase writes
  // --------------------------------------------------------------------------
  logic write_enable;
  logic write_ctrl;
  logic write_status;
  logic write_shape;
  logic shape_legal;
  logic start_request;
  logic refused;

  assign write_enable  = access_valid & access_write & access_hit;
  assign write_ctrl    = write_enable & (access_index == INDEX_CTRL);
  assign write_status  = write_enable & (access_index == INDEX_STATUS);
  assign write_shape   = write_enable & (access_index == INDEX_SHAPE);
  assign start_request = write_ctrl & ahb_hwdata[0];

  assign shape_legal = (shape_rows != 4'd0)
                     & (shape_columns != 4'd0)
                     & (shape_channels != 7'd0)
                     & (shape_channels <= 7'(MAX_CHANNELS));

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      req_h <= 1'b0;
    end else if (start_request & ~busy & shape_legal) begin
      req_h <= 1'b1;
    end else if (ack_h) begin
      req_h <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      refused <= 1'b0;
    end else if (start_request & (busy | ~shape_legal)) begin
      refused <= 1'b1;
    end else if (write_shape & busy) begin
      refused <= 1'b1;
    end else if (write_status & ahb_hwdata[1]) begin
      refused <= 1'b0;
    end
  end

  // Shape keeps its value through the fabric reset, and takes no write on
  // an edge where that reset is asserted
  always_ff @(posedge hclk) begin
    if (hresetn & write_shape & ~busy) begin
      shape_rows     <= ahb_hwdata[3:0];
      shape_columns  <= ahb_hwdata[11:8];
      shape_channels <= ahb_hwdata[22:16];
    end
  end

  // --------------------------------------------------------------------------
  // Data phase reads and response
  // --------------------------------------------------------------------------
  logic read_enable;

  assign read_enable = access_valid & ~access_write & access_hit;

  always_comb begin
    ahb_hrdata = '0;
    if (read_enable) begin
      case (access_index)
        INDEX_STATUS: ahb_hrdata[1:0] = {refused, busy};
        INDEX_SHAPE: begin
          ahb_hrdata[3:0]   = shape_rows;
          ahb_hrdata[11:8]  = shape_columns;
          ahb_hrdata[22:16] = shape_channels;
        end
        INDEX_INFO: ahb_hrdata[3:0] = 4'(CHANNELS_PER_GROUP);
        default: ahb_hrdata = '0;
      endcase
    end
  end

  // Two-cycle ERROR response to a transfer of the wrong size
  assign ahb_hreadyout = ~error_first;
  assign ahb_hresp     = error_first | error_second;

endmodule
