// ============================================================================
// tce_weight_loader.sv : weight SRAMs and weight bus
// ============================================================================
module tce_weight_loader
  import tce_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         layer_start,
  input  logic         layer_running,
  input  logic [6:0]   layer_channels,
  input  logic         group_start,
  output logic [1:0]   set_loaded,
  input  logic [127:0] wgt_tdata,
  input  logic         wgt_tvalid,
  input  logic         wgt_tlast,
  output logic         wgt_tready,
  output logic [15:0]  wbus_we,
  output logic         wbus_set,
  output logic [3:0]   wbus_slot,
  output logic [127:0] wbus_data [4]
);

  localparam int GROUP = CHANNELS_PER_GROUP;

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic         accept;
  logic         write_valid;
  logic         write_clock;
  logic         write_last;
  logic [127:0] write_data;
  logic [9:0]   write_pointer;

  assign accept = wgt_tvalid & wgt_tready;

  always_ff @(posedge clk) begin
    if (reset) begin
      wgt_tready <= 1'b0;
    end else begin
      wgt_tready <= ~layer_start & ~layer_running;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= accept;
    end
  end

  // Input register
  tce_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data <= wgt_tdata;
    write_last <= wgt_tlast;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 10'd0;
    end else if (write_valid & write_last) begin
      write_pointer <= 10'd0;
    end else if (write_valid) begin
      write_pointer <= write_pointer + 10'd1;
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic       read_active;
  logic [1:0] read_delay;
  logic       read_chain;
  logic [7:0] read_address;
  logic [3:0] read_slot;
  logic       read_set;
  logic [6:0] read_channels;
  logic       read_final_group;
  logic [3:0] read_last_slot;
  logic       read_last;
  logic       load_wanted;

  // Each read cycle takes the same address in all four SRAMs, which hold the
  // words of one input channel for four output channels side by side.
  always_comb begin
    read_final_group = read_channels <= 7'(GROUP);
    read_last_slot   = read_final_group ? read_channels[3:0] - 4'd1 : 4'(GROUP - 1);
    read_last        = (read_address[1:0] == 2'd3) & (read_slot == read_last_slot);
    load_wanted      = group_start & (read_channels != 7'd0);
  end

  // A load after a group start waits two cycles, so that its first strobe
  // comes four cycles after the group start and every token of the group
  // before has passed the tile multipliers.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_delay <= 2'd0;
    end else if (layer_start) begin
      read_delay <= 2'd1;
    end else if (load_wanted) begin
      read_delay <= 2'd2;
    end else if (read_delay != 2'd0) begin
      read_delay <= read_delay - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | layer_start) begin
      read_active <= 1'b0;
    end else if (read_delay == 2'd1) begin
      read_active <= 1'b1;
    end else if (read_active & read_last) begin
      read_active <= read_chain & ~read_final_group;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_chain <= 1'b0;
    end else if (layer_start) begin
      read_chain <= 1'b1;
    end else if (read_active & read_last) begin
      read_chain <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (layer_start) begin
      read_address  <= 8'd0;
      read_slot     <= 4'd0;
      read_set      <= 1'b0;
      read_channels <= layer_channels;
    end else if (read_active & read_last) begin
      read_address  <= read_address + 8'd1;
      read_slot     <= 4'd0;
      read_set      <= ~read_set;
      read_channels <= read_final_group ? 7'd0 : read_channels - 7'(GROUP);
    end else if (read_active) begin
      read_address  <= read_address + 8'd1;
      if (read_address[1:0] == 2'd3) begin
        read_slot   <= read_slot + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Weight SRAMs
  // ==========================================================================

  logic [3:0]   sram_enable;
  logic [7:0]   sram_address;
  logic [127:0] sram_read [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      sram_enable[s] = (write_valid & (write_pointer[1:0] == 2'(s))) | read_active;
    end
    sram_address = write_valid ? write_pointer[9:2] : read_address;
  end

  for (genvar s = 0; s < 4; s++) begin : g_sram
    tce_sram u_sram (
      .clk   (clk),
      .ce    (sram_enable[s]),
      .we    (write_valid),
      .addr  (sram_address),
      .wdata (write_data),
      .rdata (sram_read[s])
    );
  end

  // ==========================================================================
  // Weight bus
  // ==========================================================================

  logic data_pending;
  logic data_last;
  logic data_clock;

  // Strobe stage
  always_ff @(posedge clk) begin
    if (reset) begin
      wbus_we      <= 16'd0;
      data_pending <= 1'b0;
    end else begin
      wbus_we      <= read_active ? 16'hf << {read_address[1:0], 2'b00} : 16'd0;
      data_pending <= read_active;
    end
  end

  always_ff @(posedge clk) begin
    if (read_active) begin
      wbus_set  <= read_set;
      wbus_slot <= read_slot;
      data_last <= read_last;
    end
  end

  // Data stage, one cycle behind the strobe
  tce_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_pending),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    wbus_data <= sram_read;
  end

  // Set flags: a set reads loaded from the cycle its last word is on the bus
  always_ff @(posedge clk) begin
    if (reset | layer_start) begin
      set_loaded <= 2'b00;
    end else if (data_pending & data_last) begin
      set_loaded[wbus_set] <= 1'b1;
    end else if (group_start) begin
      set_loaded[read_set] <= 1'b0;
    end
  end

endmodule
