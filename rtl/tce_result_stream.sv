// ============================================================================
// tce_result_stream.sv : result skid buffer and output register
// ============================================================================
module tce_result_stream
  import tce_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  // Lanes from the hold registers
  input  logic                       lane_send,
  input  logic                       lane_last,
  input  logic [TILES*SUM_BITS-1:0]  lane_data,

  // Result stream
  output logic [TILES*SUM_BITS-1:0]  res_tdata,
  output logic                       res_tvalid,
  output logic                       res_tlast,
  input  logic                       res_tready,

  // Sequencer and core control
  output logic                       result_credit,
  output logic                       layer_done
);

  localparam int ENTRIES   = 4;
  localparam int BEAT_BITS = TILES * SUM_BITS;


  // --------------------------------------------------------------------------
  // Local reset
  // --------------------------------------------------------------------------
  // The reset is registered here because this unit sits up to 550 um from
  // the reset synchronizer at the west edge.
  logic stream_reset;

  always_ff @(posedge clk) begin
    stream_reset <= reset;
  end

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0]   entry_valid;
  logic [1:0]           write_pointer;
  logic [1:0]           read_pointer;
  logic [BEAT_BITS-1:0] entry_data [ENTRIES];
  logic [ENTRIES-1:0]   entry_last;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic load;
    logic gated_clk;

    assign load = lane_send & (write_pointer == 2'(entry));

    tce_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [BEAT_BITS-1:0] data;
    logic                 last;

    always_ff @(posedge gated_clk) begin
      data <= lane_data;
      last <= lane_last;
    end

    assign entry_data[entry] = data;
    assign entry_last[entry] = last;
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  // res_tready reaches only the pop below and the flops it updates, because
  // it arrives late in the cycle.
  logic head_valid;
  logic pop;
  logic output_clk;

  assign head_valid = entry_valid[read_pointer];
  assign pop        = head_valid & (~res_tvalid | res_tready);

  tce_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    res_tdata <= entry_data[read_pointer];
  end

  // --------------------------------------------------------------------------
  // Pointers, valid flags and handshake
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (stream_reset) begin
      entry_valid   <= '0;
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      res_tvalid    <= 1'b0;
      res_tlast     <= 1'b0;
      result_credit <= 1'b0;
      layer_done    <= 1'b0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (lane_send && write_pointer == 2'(entry)) begin
          entry_valid[entry] <= 1'b1;
        end else if (pop && read_pointer == 2'(entry)) begin
          entry_valid[entry] <= 1'b0;
        end
      end
      if (lane_send) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
        res_tlast    <= entry_last[read_pointer];
      end
      res_tvalid    <= head_valid | (res_tvalid & ~res_tready);
      result_credit <= pop;
      layer_done    <= res_tvalid & res_tready & res_tlast;
    end
  end

  // --------------------------------------------------------------------------
  // Design checks
  // --------------------------------------------------------------------------
  skid_overflow : assert property (
    @(posedge clk) disable iff (stream_reset !== 1'b0) !lane_send || !entry_valid[write_pointer]
  ) else $error("lane pushed into a full skid buffer");

endmodule
