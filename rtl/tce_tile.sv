// ============================================================================
// tce_tile.sv : one output channel with multipliers, window, exports
// ============================================================================
module tce_tile
  import tce_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  // Token bus
  input  logic                        tok_valid,
  input  logic [7:0]                  tok_act,
  input  logic [SLOT_BITS-1:0]        tok_slot,
  input  logic                        tok_set,
  input  logic                        tok_start,
  input  logic                        tok_row,
  input  logic                        tok_pixel,
  input  logic                        tok_zero,

  // Weight bus
  input  logic                        wbus_we,
  input  logic                        wbus_set,
  input  logic [SLOT_BITS-1:0]        wbus_slot,
  input  logic [WORD_BITS-1:0]        wbus_data,

  // Exports to the bank
  output logic                        exp_valid,
  output logic [WORD_BITS-1:0]        exp_data,
  input  logic                        exp_advance,

  // Scan
  input  logic                        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  localparam int SLOTS = CHANNELS_PER_GROUP;
  localparam int TAPS  = 16;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Registered reset
  // --------------------------------------------------------------------------
  logic tile_reset;

  always_ff @(posedge clk) begin
    tile_reset <= reset;
  end

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic                 in_valid;
  logic signed [7:0]    in_act;
  logic [2*SLOTS-1:0]   in_select [2];
  logic                 in_start;
  logic                 in_row;
  logic                 in_pixel;
  logic                 in_zero;

  always_ff @(posedge clk) begin
    if (tile_reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= tok_valid;
    end
  end

  // The weight select is registered one-hot over set and slot, in two
  // copies that each drive half of the kernel word, to keep the decode and
  // its fanout out of the multiply cycle.
  logic [2*SLOTS-1:0] select_decode;

  always_comb begin
    for (int set = 0; set < 2; set++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        select_decode[set*SLOTS+slot] = (tok_set == 1'(set)) & (tok_slot == SLOT_BITS'(slot));
      end
    end
  end

  // Fields hold between tokens to keep the multipliers quiet
  always_ff @(posedge clk) begin
    if (tok_valid) begin
      in_act       <= tok_act;
      in_select[0] <= select_decode;
      in_select[1] <= select_decode;
      in_start     <= tok_start;
      in_row   <= tok_row;
      in_pixel <= tok_pixel;
      in_zero  <= tok_zero;
    end
  end

  // --------------------------------------------------------------------------
  // Weight sets
  // --------------------------------------------------------------------------
  logic                 weight_write;
  logic                 weight_write_set;
  logic [SLOT_BITS-1:0] weight_write_slot;

  always_ff @(posedge clk) begin
    if (tile_reset) begin
      weight_write <= 1'b0;
    end else begin
      weight_write <= wbus_we;
    end
  end

  always_ff @(posedge clk) begin
    weight_write_set  <= wbus_set;
    weight_write_slot <= wbus_slot;
  end

  // The data word follows its strobe by one cycle, so it is taken straight
  // from the bus by the slot that the registered strobe opens.
  logic [WORD_BITS-1:0] weight [2][SLOTS];

  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      logic load;
      logic gated_clk;

      assign load = weight_write
                    & (weight_write_set == 1'(set))
                    & (weight_write_slot == SLOT_BITS'(slot));

      tce_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      logic [WORD_BITS-1:0] word;

      always_ff @(posedge gated_clk) begin
        word <= wbus_data;
      end

      assign weight[set][slot] = word;
    end
  end

  // --------------------------------------------------------------------------
  // Weight select and multiply
  // --------------------------------------------------------------------------
  logic [WORD_BITS-1:0] kernel;

  always_comb begin
    kernel = '0;
    for (int half = 0; half < 2; half++) begin
      for (int set = 0; set < 2; set++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          kernel[64*half +: 64] = kernel[64*half +: 64]
                                | ({64{in_select[half][set*SLOTS+slot]}} & weight[set][slot][64*half +: 64]);
        end
      end
    end
  end

  logic               product_enable;
  logic               product_clk;
  logic signed [15:0] product [TAPS];

  assign product_enable = in_valid & ~in_zero;

  tce_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      product[tap] <= 16'(in_act) * 16'($signed(kernel[8*tap +: 8]));
    end
  end

  logic mul_valid;
  logic mul_start;
  logic mul_row;
  logic mul_pixel;
  logic mul_zero;

  always_ff @(posedge clk) begin
    if (tile_reset) begin
      mul_valid <= 1'b0;
    end else begin
      mul_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    mul_start <= in_start;
    mul_row   <= in_row;
    mul_pixel <= in_pixel;
    mul_zero  <= in_zero;
  end

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------
  logic [SUM_BITS-1:0] window      [4][4];
  logic [SUM_BITS-1:0] window_next [4][4];
  logic [SUM_BITS-1:0] base;
  logic [SUM_BITS-1:0] addend;
  logic                window_clk;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        if (mul_start | mul_row) begin
          base = '0;
        end else if (mul_pixel) begin
          base = (c < 2) ? window[r][c+2] : '0;
        end else begin
          base = window[r][c];
        end
        addend = mul_zero ? '0 : SUM_BITS'(product[4*r+c]);
        window_next[r][c] = base + addend;
      end
    end
  end

  tce_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (mul_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window <= window_next;
  end

  // --------------------------------------------------------------------------
  // Export slots
  // --------------------------------------------------------------------------
  // Pair blocks in bank lane order (r,c0) (r,c1) (r+1,c0) (r+1,c1)
  logic [WORD_BITS-1:0] pair_upper [2];
  logic [WORD_BITS-1:0] pair_lower [2];

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      pair_upper[pair] = {window[1][2*pair+1], window[1][2*pair],
                          window[0][2*pair+1], window[0][2*pair]};
      pair_lower[pair] = {window[3][2*pair+1], window[3][2*pair],
                          window[2][2*pair+1], window[2][2*pair]};
    end
  end

  // The read position is one-hot over entry 0 upper, entry 0 lower,
  // entry 1 upper and entry 1 lower, so that each bit selects one block of
  // exp_data without a decode on the way to the bank adder.
  logic [3:0] read_position;
  logic [3:0] lane_position [4];
  logic       read_pointer;
  logic       fifo_not_empty;
  logic       fifo_full;
  logic       write_pointer;
  logic       advance;
  logic       pop;
  logic [1:0] push_count;
  logic [2:0] occupancy_next;

  assign read_pointer   = read_position[2] | read_position[3];
  assign write_pointer  = read_pointer ^ (fifo_not_empty & ~fifo_full);
  assign advance        = exp_advance & fifo_not_empty;
  assign pop            = advance & (read_position[1] | read_position[3]);
  assign push_count     = mul_valid ? {mul_row, mul_pixel} : 2'd0;
  assign occupancy_next = 3'(fifo_not_empty) + 3'(fifo_full) + 3'(push_count) - 3'(pop);

  always_ff @(posedge clk) begin
    if (tile_reset) begin
      read_position  <= 4'b0001;
      for (int lane = 0; lane < 4; lane++) begin
        lane_position[lane] <= 4'b0001;
      end
      fifo_not_empty <= 1'b0;
      fifo_full      <= 1'b0;
    end else begin
      if (advance) begin
        read_position <= {read_position[2:0], read_position[3]};
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (advance) begin
          lane_position[lane] <= {lane_position[lane][2:0], lane_position[lane][3]};
        end
      end
      fifo_not_empty <= (occupancy_next != 3'd0);
      fifo_full      <= (occupancy_next >= 3'd2);
    end
  end

  // A row token fills the entry at the write pointer with columns 0 and 1
  // and the other entry with columns 2 and 3.
  logic [WORD_BITS-1:0] entry_upper [2];
  logic [WORD_BITS-1:0] entry_lower [2];

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic at_write;
    logic load;
    logic gated_clk;

    assign at_write = (write_pointer == 1'(entry));
    assign load     = mul_valid & (mul_row | (mul_pixel & at_write));

    tce_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [WORD_BITS-1:0] upper;
    logic [WORD_BITS-1:0] lower;

    always_ff @(posedge gated_clk) begin
      upper <= at_write ? pair_upper[0] : pair_upper[1];
      lower <= at_write ? pair_lower[0] : pair_lower[1];
    end

    assign entry_upper[entry] = upper;
    assign entry_lower[entry] = lower;
  end

  assign exp_valid = fifo_not_empty;

  // Each 32-bit lane of exp_data has its own copy of the read position, so
  // no select fans out to more than 32 mux bits on the way to the bank.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign exp_data[32*lane +: 32] = ({32{lane_position[lane][0]}} & entry_upper[0][32*lane +: 32])
                                   | ({32{lane_position[lane][1]}} & entry_lower[0][32*lane +: 32])
                                   | ({32{lane_position[lane][2]}} & entry_upper[1][32*lane +: 32])
                                   | ({32{lane_position[lane][3]}} & entry_lower[1][32*lane +: 32]);
  end

  // --------------------------------------------------------------------------
  // Design checks
  // --------------------------------------------------------------------------
  export_overflow : assert property (
    @(posedge clk) disable iff (tile_reset !== 1'b0) occupancy_next <= 3'd2
  ) else $error("push into a full export FIFO");

  export_underflow : assert property (
    @(posedge clk) disable iff (tile_reset !== 1'b0) !exp_advance || fifo_not_empty
  ) else $error("export advanced with no entry");

  token_flags : assert property (
    @(posedge clk) disable iff (tile_reset !== 1'b0) !in_valid || ($countones({in_start, in_row, in_pixel}) <= 1)
  ) else $error("token carries more than one first-token flag");

endmodule
