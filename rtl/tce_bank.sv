// ============================================================================
// tce_bank.sv : accumulator bank with read-modify-write and hold
// ============================================================================
module tce_bank
  import tce_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // Controls broadcast by the sequencer
  input  logic                 sram_ce,
  input  logic                 sram_we,
  input  logic [7:0]           sram_addr,
  input  logic                 first_touch,
  input  logic                 hold_load,
  input  logic                 lane_send,

  // Export block from the tile
  input  logic [WORD_BITS-1:0] exp_data,

  // Lane to the result stream
  output logic [SUM_BITS-1:0]  lane_data
);

  localparam int LANES = WORD_BITS / SUM_BITS;


  // --------------------------------------------------------------------------
  // Local reset
  // --------------------------------------------------------------------------
  // The reset is registered here because this unit sits up to 550 um from
  // the reset synchronizer at the west edge.
  logic bank_reset;

  always_ff @(posedge clk) begin
    bank_reset <= reset;
  end

  // --------------------------------------------------------------------------
  // Read-modify-write
  // --------------------------------------------------------------------------
  logic [WORD_BITS-1:0] read_data;
  logic [WORD_BITS-1:0] sum;

  tce_sram u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sum),
    .rdata (read_data)
  );

  // A block touched for the first time adds to zero, because its read was
  // skipped and the SRAM output is undefined. The select is valid from the
  // read cycle on, so each bank takes its own copy then, and its fan-out of
  // 128 stays local and settles ahead of the SRAM output.
  logic                 first_write;
  logic [WORD_BITS-1:0] base;

  always_ff @(posedge clk) begin
    first_write <= first_touch;
  end

  assign base = first_write ? '0 : read_data;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      sum[SUM_BITS*k +: SUM_BITS] = base[SUM_BITS*k +: SUM_BITS]
                                  + exp_data[SUM_BITS*k +: SUM_BITS];
    end
  end

  // --------------------------------------------------------------------------
  // Hold register
  // --------------------------------------------------------------------------
  logic                 hold_clk;
  logic [WORD_BITS-1:0] hold;

  tce_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= sum;
  end

  // --------------------------------------------------------------------------
  // Lane output
  // --------------------------------------------------------------------------
  // Each bank keeps its own copy of the lane count, so that the select of
  // the lane mux is a local flop and the long run to the east end starts
  // from the hold register itself.
  logic [1:0] lane;

  always_ff @(posedge clk) begin
    if (bank_reset) begin
      lane <= 2'd0;
    end else if (lane_send) begin
      lane <= lane + 2'd1;
    end
  end

  assign lane_data = hold[SUM_BITS*lane +: SUM_BITS];

endmodule
