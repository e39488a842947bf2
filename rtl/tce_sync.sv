// ============================================================================
// tce_sync.sv : multi-flop level synchronizer
// ============================================================================
module tce_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  // Never reset, so the output is valid in the first cycle after any reset
  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], d};
  end

  assign q = stage[STAGES-1];

endmodule
