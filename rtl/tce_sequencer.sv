// ============================================================================
// tce_sequencer.sv : bank read-modify-write, hold and credit control
// ============================================================================
module tce_sequencer
  import tce_pkg::*;
(
  input  logic       clk,
  input  logic       reset,

  // Layer
  input  logic       layer_start,
  input  logic [3:0] layer_rows,
  input  logic [3:0] layer_columns,
  input  logic [6:0] layer_channels,

  // Tiles
  input  logic       exp_valid,
  output logic       exp_advance,

  // Feeder
  output logic       credit_return,

  // Banks
  output logic       sram_ce,
  output logic       sram_we,
  output logic [7:0] sram_addr,
  output logic       first_touch,
  output logic       hold_load,
  output logic       lane_send,
  output logic       lane_last,

  // Result stream
  input  logic       result_credit
);

  localparam int SKID_ENTRIES = 4;
  localparam int LANES        = 4;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_U,
    READ_U,
    WRITE_U,
    WAIT_L,
    READ_L,
    WRITE_L
  } state_t;

  state_t state;
  state_t state_next;

  // --------------------------------------------------------------------------
  // Export counter
  // --------------------------------------------------------------------------
  // Exports come in the order group, row, block column (0 to W), and the
  // counter moves to the next export as phase L enters its write cycle.
  logic [3:0] row;
  logic [3:0] column;
  logic [6:0] channels_left;
  logic       group_first;
  logic       finished;

  logic row_last;
  logic column_last;
  logic column_pair;
  logic group_last;
  logic first_u;
  logic first_l;
  logic last_u;
  logic last_l;
  logic final_export;

  assign row_last     = (row + 4'd1 == layer_rows);
  assign column_last  = (column == layer_columns);
  assign column_pair  = (column + 4'd1 == layer_columns);
  assign group_last   = (channels_left <= 7'(CHANNELS_PER_GROUP));
  assign first_u      = group_first & (row == 4'd0);
  assign first_l      = group_first;
  assign last_u       = group_last;
  assign last_l       = group_last & row_last;
  assign final_export = last_l & column_last;

  always_ff @(posedge clk) begin
    if (layer_start) begin
      row           <= 4'd0;
      column        <= 4'd0;
      channels_left <= layer_channels;
    end else if (state == READ_L) begin
      if (!column_last) begin
        column <= column + 4'd1;
      end else begin
        column <= 4'd0;
        if (!row_last) begin
          row <= row + 4'd1;
        end else begin
          row           <= 4'd0;
          channels_left <= channels_left - 7'(CHANNELS_PER_GROUP);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      group_first <= 1'b0;
    end else if (layer_start) begin
      group_first <= 1'b1;
    end else if ((state == READ_L) & column_last & row_last) begin
      group_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      finished <= 1'b0;
    end else if (layer_start) begin
      finished <= 1'b0;
    end else if (state == READ_L) begin
      finished <= final_export;
    end
  end

  // --------------------------------------------------------------------------
  // Hold register and skid credits
  // --------------------------------------------------------------------------
  // lanes_left counts the lanes of the hold registers still unsent at the end
  // of this cycle, and skid_credits the free skid entries not yet claimed. A
  // phase that ends in the hold registers may start its read when every lane
  // left can go in the next two cycles, into entries already credited, so
  // the hold registers are empty by its write cycle.
  logic [2:0] lanes_left;
  logic [2:0] skid_credits;
  logic       credit_one;
  logic       credit_two;
  logic       lane_next;
  logic       hold_ready;
  logic       hold_load_next;

  assign credit_one = (skid_credits != 3'd0) | result_credit;
  assign credit_two = (skid_credits >= 3'd2) | ((skid_credits == 3'd1) & result_credit);
  assign lane_next  = (lanes_left != 3'd0) & credit_one;
  assign hold_ready = (lanes_left == 3'd0)
                    | ((lanes_left == 3'd1) & credit_one)
                    | ((lanes_left == 3'd2) & credit_two);

  always_ff @(posedge clk) begin
    if (reset) begin
      lanes_left   <= 3'd0;
      skid_credits <= 3'(SKID_ENTRIES);
    end else begin
      lanes_left   <= hold_load_next ? 3'(LANES) : lanes_left - 3'(lane_next);
      skid_credits <= skid_credits + 3'(result_credit) - 3'(lane_next);
    end
  end

  // --------------------------------------------------------------------------
  // Phases
  // --------------------------------------------------------------------------
  // Phase U reads ahead of its export, because the tile shows only whether
  // its head entry is full and the head is the export being finished. The
  // read is repeated while the export is missing only where that costs no
  // SRAM access (a first touch) or where a row change is due; elsewhere the
  // sequencer waits with the SRAM idle and reads again once the export is in.
  logic ready_u;
  logic ready_l;
  logic eager_u;

  assign ready_u = ~last_u | hold_ready;
  assign ready_l = ~last_l | hold_ready;
  assign eager_u = first_u | column_pair;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (layer_start) begin
          state_next = WAIT_U;
        end
      end
      WAIT_U: begin
        if (ready_u & (exp_valid | eager_u)) begin
          state_next = READ_U;
        end
      end
      READ_U: begin
        if (exp_valid) begin
          state_next = WRITE_U;
        end else if (!eager_u) begin
          state_next = WAIT_U;
        end
      end
      WRITE_U: begin
        state_next = ready_l ? READ_L : WAIT_L;
      end
      WAIT_L: begin
        if (ready_l) begin
          state_next = READ_L;
        end
      end
      READ_L: begin
        state_next = WRITE_L;
      end
      WRITE_L: begin
        if (finished) begin
          state_next = IDLE;
        end else begin
          state_next = ready_u ? READ_U : WAIT_U;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Registered controls
  // --------------------------------------------------------------------------
  logic next_read_u;
  logic next_write_u;
  logic next_read_l;
  logic next_write_l;
  logic lower_next;

  assign next_read_u    = (state_next == READ_U);
  assign next_write_u   = (state_next == WRITE_U);
  assign next_read_l    = (state_next == READ_L);
  assign next_write_l   = (state_next == WRITE_L);
  assign hold_load_next = (next_write_u & last_u) | (next_write_l & last_l);

  always_ff @(posedge clk) begin
    if (reset) begin
      state         <= IDLE;
      sram_ce       <= 1'b0;
      sram_we       <= 1'b0;
      hold_load     <= 1'b0;
      exp_advance   <= 1'b0;
      credit_return <= 1'b0;
      lane_send     <= 1'b0;
      lane_last     <= 1'b0;
    end else begin
      state         <= state_next;
      sram_ce       <= (next_read_u & ~first_u) | (next_write_u & ~last_u)
                     | (next_read_l & ~first_l) | (next_write_l & ~last_l);
      sram_we       <= (next_write_u & ~last_u) | (next_write_l & ~last_l);
      hold_load     <= hold_load_next;
      exp_advance   <= next_write_u | next_write_l;
      credit_return <= (next_write_u & ~last_l) | (next_write_l & last_l);
      lane_send     <= lane_next;
      lane_last     <= lane_next & finished & (lanes_left == 3'd1);
    end
  end

  // Address and first-touch select follow the phase that can come next, so
  // they are set before each read, stay through its write and need no
  // decision of this cycle. Outside read and write cycles they are unused.
  assign lower_next = (state == WRITE_U) | (state == WAIT_L) | (state == READ_L);

  always_ff @(posedge clk) begin
    sram_addr   <= lower_next ? {row + 4'd1, column} : {row, column};
    first_touch <= lower_next ? first_l : first_u;
  end

  // --------------------------------------------------------------------------
  // Design checks
  // --------------------------------------------------------------------------
  hold_overwrite : assert property (
    @(posedge clk) disable iff (reset !== 1'b0) !hold_load_next || (lanes_left == 3'(lane_next))
  ) else $error("hold register loaded while it still holds lanes");

  credit_overflow : assert property (
    @(posedge clk) disable iff (reset !== 1'b0) skid_credits + 3'(result_credit) <= 3'(SKID_ENTRIES)
  ) else $error("more skid credits than skid entries");

endmodule
