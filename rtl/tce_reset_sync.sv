// ============================================================================
// tce_reset_sync.sv : core reset synchronizer
// ============================================================================
module tce_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_out
);

  logic synced_n;
  logic reset_q;

  tce_sync #(.STAGES(2)) u_sync (
    .clk (clk),
    .d   (reset_n_in),
    .q   (synced_n)
  );

  always_ff @(posedge clk) begin
    reset_q <= ~synced_n;
  end

  assign reset_out = reset_q;

endmodule
