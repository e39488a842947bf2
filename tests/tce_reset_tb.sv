// ============================================================================
// tce_reset_tb.sv : control outputs known after both resets
// ============================================================================
`timescale 1ns/1ps

module tce_reset_tb;
  import tce_pkg::*;

  localparam real CLK_PERIOD   = 1.0;
  localparam real HCLK_PERIOD  = 2.5;
  localparam real HCLK_PHASE   = 0.3;
  localparam int  CORE_RESET   = 8;
  localparam int  FABRIC_RESET = 3;
  localparam int  CLK_CYCLES   = 400;
  localparam int  HCLK_CYCLES  = 160;
  localparam int  REPORTED     = 10;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic                      clk = 1'b0;
  logic                      hclk = 1'b0;
  logic                      rst_n;
  logic                      hresetn;
  logic [63:0]               act_tdata;
  logic                      act_tvalid;
  logic                      act_tlast;
  logic                      act_tready;
  logic [WORD_BITS-1:0]      wgt_tdata;
  logic                      wgt_tvalid;
  logic                      wgt_tlast;
  logic                      wgt_tready;
  logic                      ahb_hsel;
  logic [11:0]               ahb_haddr;
  logic [1:0]                ahb_htrans;
  logic                      ahb_hwrite;
  logic [2:0]                ahb_hsize;
  logic [31:0]               ahb_hwdata;
  logic                      ahb_hready;
  logic [31:0]               ahb_hrdata;
  logic                      ahb_hreadyout;
  logic                      ahb_hresp;
  logic [TILES*SUM_BITS-1:0] res_tdata;
  logic                      res_tvalid;
  logic                      res_tlast;
  logic                      res_tready;
  logic                      scan_en;
  logic [SCAN_PORTS-1:0]     scan_in;
  logic [SCAN_PORTS-1:0]     scan_out;

  tce dut (.*);

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // --------------------------------------------------------------------------
  // Inputs
  // --------------------------------------------------------------------------
  // Every input starts unknown, as the state does. Both resets are then
  // asserted together with the idle inputs.
  initial begin
    {rst_n, hresetn, act_tdata, act_tvalid, act_tlast, wgt_tdata, wgt_tvalid, wgt_tlast,
     ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready,
     res_tready, scan_en, scan_in} = 'x;
    repeat (3) @(posedge clk);
    #(0.3 * CLK_PERIOD);
    rst_n      = 1'b0;
    hresetn    = 1'b0;
    act_tdata  = '0;
    act_tvalid = 1'b0;
    act_tlast  = 1'b0;
    wgt_tdata  = '0;
    wgt_tvalid = 1'b0;
    wgt_tlast  = 1'b0;
    ahb_hsel   = 1'b0;
    ahb_haddr  = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'b010;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    res_tready = 1'b1;
    scan_en    = 1'b0;
    scan_in    = '0;
  end

  // rst_n is asynchronous and rises between clk edges
  logic core_released = 1'b0;

  initial begin
    wait (rst_n === 1'b0);
    repeat (CORE_RESET) @(posedge clk);
    #(0.3 * CLK_PERIOD);
    rst_n = 1'b1;
    core_released = 1'b1;
  end

  // hresetn is released just after an hclk edge
  logic fabric_released = 1'b0;

  initial begin
    wait (hresetn === 1'b0);
    repeat (FABRIC_RESET) @(posedge hclk);
    #(0.1);
    hresetn = 1'b1;
    fabric_released = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Each output is sampled at the falling edge of its own clock in every
  // cycle after its reset rises.
  int samples = 0;
  int unknown = 0;

  task automatic sample(string name, logic value);
    samples++;
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown++;
      if (unknown <= REPORTED) $display("%0.3f ns: %s is %b", $realtime, name, value);
    end
  endtask

  int clk_cycles = 0;
  int hclk_cycles = 0;

  always @(negedge clk) begin
    if (core_released && clk_cycles < CLK_CYCLES) begin
      clk_cycles++;
      sample("act_tready", act_tready);
      sample("wgt_tready", wgt_tready);
      sample("res_tvalid", res_tvalid);
      sample("res_tlast", res_tlast);
    end
  end

  always @(negedge hclk) begin
    if (fabric_released && hclk_cycles < HCLK_CYCLES) begin
      hclk_cycles++;
      sample("ahb_hreadyout", ahb_hreadyout);
      sample("ahb_hresp", ahb_hresp);
    end
  end

  // --------------------------------------------------------------------------
  // End
  // --------------------------------------------------------------------------
  string key = "reset_outputs_known";

  initial begin
    void'($value$plusargs("key=%s", key));
    wait (clk_cycles == CLK_CYCLES && hclk_cycles == HCLK_CYCLES);
    $display("%-26s %0d of %0d samples unknown in %0d clk and %0d hclk cycles after the resets%s",
             key, unknown, samples, CLK_CYCLES, HCLK_CYCLES, unknown ? ", missed" : "");
    if (unknown) $error("control outputs unknown after reset");
    $finish;
  end

endmodule
