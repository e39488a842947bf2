// ============================================================================
// tce_layer_counters_tb.sv : cycle counter carries and saturation
// ============================================================================
module tce_layer_counters_tb;
  import tce_pkg::*;

  localparam longint unsigned FULL = (64'd1 << CYCLE_BITS) - 1;

  logic                    clk = 1'b0;
  logic                    reset = 1'b1;
  logic                    layer_start = 1'b0;
  logic                    layer_running = 1'b0;
  logic                    layer_done = 1'b0;
  logic                    act_tready = 1'b0;
  logic                    tok_valid = 1'b0;
  logic                    tok_zero = 1'b0;
  logic [NONZERO_BITS-1:0] nonzero_count;
  logic [CYCLE_BITS-1:0]   cycle_count;
  logic                    counts_valid;

  tce_layer_counters dut (.*);

  always #1 clk = ~clk;

  // --------------------------------------------------------------------------
  // Steps
  // --------------------------------------------------------------------------
  // Inputs change and outputs are read at the falling edge, so that each
  // rising edge in between is one counted cycle.
  int unsigned     checks = 0;
  int unsigned     errors = 0;
  longint unsigned counted = 0;

  task automatic expect_count(longint unsigned expected, string where);
    checks++;
    if (cycle_count !== expected[CYCLE_BITS-1:0]) begin
      errors++;
      $error("%s: cycle count %h, expected %h", where, cycle_count, expected[CYCLE_BITS-1:0]);
    end
  endtask

  task automatic run_to(longint unsigned target);
    for (longint unsigned cycle = counted; cycle < target; cycle++) begin
      @(negedge clk);
    end
    counted = target;
    expect_count((counted > FULL) ? FULL : counted, $sformatf("after %0d counted cycles", counted));
  endtask

  task automatic start_layer();
    layer_start = 1'b1;
    @(negedge clk);
    layer_start = 1'b0;
    counted = 0;
    expect_count(0, "after layer_start");
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // The checkpoints sit on each side of every byte's carry, at the top bit,
  // at the last step to all ones and beyond it.
  longint unsigned checkpoints[$] = '{
      1, 254, 255, 256, 257, 65535, 65536, 65537, 16777215, 16777216, 16777217,
      64'h7FFF_FFFF, 64'h8000_0000, 64'hFFFF_FF00, FULL - 1, FULL, FULL + 1, FULL + 1000};

  initial begin
    repeat (2) @(negedge clk);
    reset = 1'b0;

    // One layer counted past saturation
    start_layer();
    layer_running = 1'b1;
    act_tready = 1'b1;
    foreach (checkpoints[index]) begin
      run_to(checkpoints[index]);
    end

    // Held through the layer's end
    layer_done = 1'b1;
    repeat (8) @(negedge clk);
    expect_count(FULL, "after layer_done");
    layer_done = 1'b0;
    layer_running = 1'b0;
    act_tready = 1'b0;
    repeat (8) @(negedge clk);
    expect_count(FULL, "between layers");

    // The next layer counts from zero
    start_layer();
    layer_running = 1'b1;
    act_tready = 1'b1;
    run_to(300);

    if (errors == 0) begin
      $display("cycle counter: %0d checks, 0 errors", checks);
      $display("COUNTER PASS");
    end else begin
      $display("cycle counter: %0d checks, %0d errors", checks, errors);
      $display("COUNTER FAIL");
    end
    $finish;
  end

endmodule
