// ============================================================================
// tce_core_control.sv : layer start, run and acknowledge
// ============================================================================
module tce_core_control (
  input  logic       clk,
  input  logic       reset,

  // Start handshake with the register file
  input  logic       req_h,
  output logic       ack_c,
  output logic       busy_c,

  // Shape from the register file, stable while the request is high
  input  logic [3:0] shape_rows,
  input  logic [3:0] shape_columns,
  input  logic [6:0] shape_channels,

  // Layer control
  input  logic       layer_done,
  output logic       layer_start,
  output logic       layer_running,
  output logic [3:0] layer_rows,
  output logic [3:0] layer_columns,
  output logic [6:0] layer_channels
);

  // --------------------------------------------------------------------------
  // Request crossing
  // --------------------------------------------------------------------------
  logic req_c;

  tce_sync u_request_sync (
    .clk (clk),
    .d   (req_h),
    .q   (req_c)
  );

  // --------------------------------------------------------------------------
  // States
  // --------------------------------------------------------------------------
  // The state is the pair {ack_c, busy_c}: IDLE 00, RUN 01, ACK 10. A request
  // that is already high when the core leaves reset finds armed low and is
  // acknowledged without a layer, so an aborted layer never restarts.
  logic armed;
  logic idle;
  logic accept;

  assign idle   = ~ack_c & ~busy_c;
  assign accept = idle & req_c & armed;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_c      <= 1'b0;
      ack_c       <= 1'b0;
      armed       <= 1'b0;
      layer_start <= 1'b0;
    end else begin
      layer_start <= accept;
      armed       <= armed | ~req_c;
      if (accept) begin
        busy_c <= 1'b1;
      end else if (idle & req_c) begin
        ack_c <= 1'b1;
      end else if (busy_c & layer_done) begin
        busy_c <= 1'b0;
        ack_c  <= 1'b1;
      end else if (ack_c & ~req_c) begin
        ack_c <= 1'b0;
      end
    end
  end

  assign layer_running = busy_c;

  // --------------------------------------------------------------------------
  // Shape capture
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (accept) begin
      layer_rows     <= shape_rows;
      layer_columns  <= shape_columns;
      layer_channels <= shape_channels;
    end
  end

endmodule
