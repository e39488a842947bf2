// ============================================================================
// tce_feeder.sv : activation stream to token bus, zero skipping
// ============================================================================
module tce_feeder
  import tce_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        layer_start,
  input  logic [3:0]  layer_rows,
  input  logic [3:0]  layer_columns,
  input  logic [6:0]  layer_channels,
  input  logic [63:0] act_tdata,
  input  logic        act_tvalid,
  output logic        act_tready,
  input  logic [1:0]  set_loaded,
  output logic        group_start,
  input  logic        credit_return,
  output logic        tok_valid,
  output logic [7:0]  tok_act,
  output logic [3:0]  tok_slot,
  output logic        tok_set,
  output logic        tok_start,
  output logic        tok_row,
  output logic        tok_pixel,
  output logic        tok_zero
);

  // A pixel starts within the head beat, so it ends at most REACH positions
  // past the head beat's first activation.
  localparam int GROUP = CHANNELS_PER_GROUP;
  localparam int REACH = GROUP + 7;

  // ==========================================================================
  // State
  // ==========================================================================

  // Layer setup
  logic               prime;
  logic [13:0]        count_addend;
  logic [6:0]         count_bits;
  logic signed [15:0] unreceived;

  // Beat queue: three beat slots in a ring, and the unsent nonzero masks of
  // the head, second and third beat. Head and second form the window.
  logic [63:0]        beat_data [3];
  logic [2:0]         head_slot;
  logic [2:0]         tail_slot;
  logic [2:0]         queue_valid;
  logic [7:0]         head_mask;
  logic [7:0]         second_mask;
  logic [7:0]         third_mask;

  // Current pixel
  logic               active;
  logic               started;
  logic [REACH-1:0]   pixel_mask;
  logic [3:0]         slot_offset;
  logic               current_start;
  logic               current_row;
  logic               current_group_first;
  logic               current_set;
  logic               current_flush;

  // Next pixel
  logic [4:0]         next_end;
  logic [3:0]         next_size;
  logic [3:0]         next_column;
  logic [3:0]         next_row;
  logic [6:0]         next_channels;
  logic               next_start;
  logic               next_row_first;
  logic               next_group_first;
  logic               next_set;
  logic               next_last_column;
  logic               next_last_row;
  logic               next_last_group;
  logic               next_flush;

  // Export credits
  logic [1:0]         credits;

  // ==========================================================================
  // Pixel after next
  // ==========================================================================

  logic       group_end;
  logic       next_last;
  logic [6:0] new_group_channels;
  logic [3:0] new_group_size;
  logic [3:0] following_column;
  logic [3:0] following_row;
  logic [6:0] following_channels;
  logic       following_flush;
  logic       following_row_first;
  logic       following_group_first;
  logic       following_set;
  logic [3:0] following_size;
  logic       following_last_column;
  logic       following_last_row;
  logic       following_last_group;

  always_comb begin
    group_end             = next_last_column & next_last_row;
    next_last             = group_end & next_last_group;
    new_group_channels    = next_channels - 7'(GROUP);
    new_group_size        = (new_group_channels > 7'(GROUP)) ? 4'(GROUP) : new_group_channels[3:0];
    following_column      = next_last_column ? 4'd0 : next_column + 4'd1;
    following_row         = next_row;
    if (group_end) begin
      following_row       = 4'd0;
    end else if (next_last_column) begin
      following_row       = next_row + 4'd1;
    end
    following_channels    = group_end ? new_group_channels : next_channels;
    following_flush       = next_last | next_flush;
    following_row_first   = next_last_column | following_flush;
    following_group_first = group_end & ~following_flush;
    following_set         = next_set ^ group_end;
    following_size        = group_end ? new_group_size : next_size;
    if (following_flush) begin
      following_size      = 4'd0;
    end
    following_last_column = following_column == layer_columns - 4'd1;
    following_last_row    = following_row == layer_rows - 4'd1;
    following_last_group  = group_end ? (new_group_channels <= 7'(GROUP)) : next_last_group;
  end

  // First pixel of a layer
  logic [3:0] first_size;

  always_comb begin
    first_size = (layer_channels > 7'(GROUP)) ? 4'(GROUP) : layer_channels[3:0];
  end

  // ==========================================================================
  // Search
  // ==========================================================================

  logic [23:0] reach;
  logic [15:0] window_mask;
  logic [15:0] candidates;
  logic [15:0] grant;
  logic [3:0]  row_grant;
  logic [3:0]  column_grant;
  logic [3:0]  index;
  logic        has_candidate;
  logic        candidate_plural;

  always_comb begin
    reach       = 24'(pixel_mask);
    window_mask = {second_mask, head_mask};
    candidates  = window_mask & reach[15:0];
  end

  tce_priority_encoder u_encoder (
    .request      (candidates),
    .grant        (grant),
    .row_grant    (row_grant),
    .column_grant (column_grant),
    .index        (index),
    .any          (has_candidate),
    .plural       (candidate_plural)
  );

  // Whether the rest of the pixel is in view
  logic tail_clear;
  logic tail_known;

  always_comb begin
    tail_clear = ~|(third_mask & reach[23:16]);
    tail_known = ~reach[0]
               | (queue_valid[0] & ~reach[8])
               | (queue_valid[1] & ~reach[16])
               | (queue_valid[2] & tail_clear);
  end

  // Unsent nonzero activations per beat
  logic head_any;
  logic head_plural;
  logic window_any;
  logic window_plural;

  always_comb begin
    head_any      = 1'b0;
    head_plural   = 1'b0;
    window_any    = 1'b0;
    window_plural = 1'b0;
    for (int p = 0; p < 8; p++) begin
      head_plural = head_plural | (head_any & head_mask[p]);
      head_any    = head_any | head_mask[p];
    end
    for (int p = 0; p < 16; p++) begin
      window_plural = window_plural | (window_any & window_mask[p]);
      window_any    = window_any | window_mask[p];
    end
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic credit_ok;
  logic set_ok;
  logic allowed;
  logic first;
  logic take;
  logic zero_take;
  logic issue;
  logic finish;
  logic advance;

  // The loader clears the other set's flag a cycle after group_start, so the
  // flag is stale in the cycle group_start is high. No group can start then:
  // the group start before it was a row token that spent both credits, and
  // at most one has come back since.
  always_comb begin
    first     = ~started;
    credit_ok = current_start | (current_row ? credits[1] : |credits);
    set_ok    = ~current_group_first | set_loaded[current_set];
    allowed   = active & (started | (credit_ok & set_ok));
    take      = allowed & has_candidate;
    zero_take = allowed & first & ~has_candidate & tail_known;
    issue     = take | zero_take;
    finish    = active
              & tail_known
              & ((take & ~candidate_plural) | zero_take | (started & ~has_candidate));
    advance   = finish | prime;
  end

  // Beat retirement: the head beat leaves once it holds no unsent nonzero of
  // the current pixel and no activation of a later one. Head and second beat
  // leave together when a wide pixel starts past both.
  logic after_reach8;
  logic after_reach16;
  logic reach8;
  logic reach16;
  logic head_clear;
  logic window_clear;
  logic shift_one;
  logic shift_two;

  always_comb begin
    after_reach8  = next_end >= 5'd8;
    after_reach16 = next_end >= 5'd16;
    reach8        = advance ? after_reach8 : reach[7];
    reach16       = advance ? after_reach16 : reach[15];
    head_clear    = ~head_any | (~head_plural & take & |candidates[7:0]);
    window_clear  = ~window_any | (~window_plural & take);
    shift_two     = queue_valid[1] & window_clear & reach16;
    shift_one     = queue_valid[0] & head_clear & reach8 & ~shift_two;
  end

  // ==========================================================================
  // Beat queue
  // ==========================================================================

  logic        accept;
  logic [7:0]  act_nonzero;
  logic [15:0] masks_after;
  logic [2:0]  valid_shifted;
  logic [2:0]  valid_next;
  logic [7:0]  head_shifted;
  logic [7:0]  second_shifted;
  logic [7:0]  third_shifted;

  always_comb begin
    accept = act_tvalid & act_tready;
    for (int n = 0; n < 8; n++) begin
      act_nonzero[n] = |act_tdata[8*n +: 8];
    end
    masks_after = window_mask & ~(grant & {16{take}});
    if (shift_two) begin
      valid_shifted  = {2'b00, queue_valid[2]};
      head_shifted   = third_mask;
      second_shifted = 8'd0;
      third_shifted  = 8'd0;
    end else if (shift_one) begin
      valid_shifted  = {1'b0, queue_valid[2:1]};
      head_shifted   = masks_after[15:8];
      second_shifted = third_mask;
      third_shifted  = 8'd0;
    end else begin
      valid_shifted  = queue_valid;
      head_shifted   = masks_after[7:0];
      second_shifted = masks_after[15:8];
      third_shifted  = third_mask;
    end
    valid_next = accept ? {valid_shifted[1:0], 1'b1} : valid_shifted;
  end

  // Masks by queue position, zero where no beat is queued. A new beat lands
  // on the first free position.
  always_ff @(posedge clk) begin
    if (reset | layer_start) begin
      head_mask <= 8'd0;
    end else if (accept & ~valid_shifted[0]) begin
      head_mask <= act_nonzero;
    end else begin
      head_mask <= head_shifted;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | layer_start) begin
      second_mask <= 8'd0;
    end else if (accept & valid_shifted[0] & ~valid_shifted[1]) begin
      second_mask <= act_nonzero;
    end else begin
      second_mask <= second_shifted;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | layer_start) begin
      third_mask <= 8'd0;
    end else if (accept & valid_shifted[1]) begin
      third_mask <= act_nonzero;
    end else begin
      third_mask <= third_shifted;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | layer_start) begin
      queue_valid <= 3'b000;
    end else begin
      queue_valid <= valid_next;
    end
  end

  // Ring pointers
  always_ff @(posedge clk) begin
    if (reset | layer_start) begin
      head_slot <= 3'b001;
    end else if (shift_two) begin
      head_slot <= {head_slot[0], head_slot[2:1]};
    end else if (shift_one) begin
      head_slot <= {head_slot[1:0], head_slot[2]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset | layer_start) begin
      tail_slot <= 3'b001;
    end else if (accept) begin
      tail_slot <= {tail_slot[1:0], tail_slot[2]};
    end
  end

  // Beat slots at the west edge. Loading on ready alone keeps act_tvalid off
  // the enables: while ready is high the tail slot holds no queued beat.
  for (genvar i = 0; i < 3; i++) begin : g_beat
    always_ff @(posedge clk) begin
      if (act_tready & tail_slot[i]) begin
        beat_data[i] <= act_tdata;
      end
    end
  end

  // Window data
  logic [63:0] head_data;
  logic [63:0] second_data;

  always_comb begin
    head_data   = 64'd0;
    second_data = 64'd0;
    for (int i = 0; i < 3; i++) begin
      head_data   = head_data | ({64{head_slot[i]}} & beat_data[i]);
      second_data = second_data | ({64{head_slot[i]}} & beat_data[(i + 1) % 3]);
    end
  end

  // ==========================================================================
  // Stream intake
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      prime <= 1'b0;
    end else begin
      prime <= layer_start;
    end
  end

  // Activations still to arrive. H*W*C is summed one bit of C per cycle,
  // which ends long before the first weight set is loaded. The last beat
  // may take the count below zero.
  logic               counting;
  logic signed [15:0] count_step;

  always_comb begin
    counting   = count_bits != 7'd0;
    count_step = -16'sd8;
    if (counting) begin
      count_step = count_bits[0] ? signed'(16'(count_addend)) : 16'sd0;
    end
  end

  always_ff @(posedge clk) begin
    if (layer_start) begin
      count_addend <= 14'(layer_rows) * 14'(layer_columns);
    end else begin
      count_addend <= count_addend << 1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count_bits <= 7'd0;
    end else if (layer_start) begin
      count_bits <= layer_channels;
    end else begin
      count_bits <= count_bits >> 1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | layer_start) begin
      unreceived <= 16'sd0;
    end else if (counting | accept) begin
      unreceived <= unreceived + count_step;
    end
  end

  // Ready for the next cycle: a free queue position whatever happens then
  logic more_now;
  logic more_after_beat;
  logic ready_next;

  always_comb begin
    more_now        = unreceived > 16'sd0;
    more_after_beat = unreceived > 16'sd8;
    ready_next      = (accept ? more_after_beat : more_now)
                    & ~valid_next[2]
                    & ~counting;
  end

  always_ff @(posedge clk) begin
    if (reset | layer_start) begin
      act_tready <= 1'b0;
    end else begin
      act_tready <= ready_next;
    end
  end

  // ==========================================================================
  // Pixel sequence
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset | layer_start) begin
      active <= 1'b0;
    end else if (prime) begin
      active <= 1'b1;
    end else if (finish & current_flush) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | advance) begin
      started <= 1'b0;
    end else if (issue) begin
      started <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      current_start       <= next_start;
      current_row         <= next_row_first;
      current_group_first <= next_group_first;
      current_set         <= next_set;
      current_flush       <= next_flush;
    end
  end

  always_ff @(posedge clk) begin
    if (layer_start) begin
      next_size        <= first_size;
      next_column      <= 4'd0;
      next_row         <= 4'd0;
      next_channels    <= layer_channels;
      next_start       <= 1'b1;
      next_row_first   <= 1'b0;
      next_group_first <= 1'b1;
      next_set         <= 1'b0;
      next_last_column <= layer_columns == 4'd1;
      next_last_row    <= layer_rows == 4'd1;
      next_last_group  <= layer_channels <= 7'(GROUP);
      next_flush       <= 1'b0;
    end else if (advance) begin
      next_size        <= following_size;
      next_column      <= following_column;
      next_row         <= following_row;
      next_channels    <= following_channels;
      next_start       <= 1'b0;
      next_row_first   <= following_row_first;
      next_group_first <= following_group_first;
      next_set         <= following_set;
      next_last_column <= following_last_column;
      next_last_row    <= following_last_row;
      next_last_group  <= following_last_group;
      next_flush       <= following_flush;
    end
  end

  // Pixel ends, counted from the head beat
  logic [REACH-1:0] after_mask0;
  logic [REACH-1:0] after_mask8;
  logic [REACH-1:0] after_mask16;
  logic [4:0]       following_end;
  logic [4:0]       end_base;
  logic [3:0]       offset_base;

  always_comb begin
    for (int p = 0; p < REACH; p++) begin
      after_mask0[p]  = 6'(p) < 6'(next_end);
      after_mask8[p]  = 6'(p + 8) < 6'(next_end);
      after_mask16[p] = 6'(p + 16) < 6'(next_end);
    end
    following_end = next_end + 5'(following_size);
    end_base      = advance ? following_end : next_end;
    offset_base   = advance ? next_size - next_end[3:0] : slot_offset;
  end

  always_ff @(posedge clk) begin
    if (layer_start) begin
      next_end <= 5'(first_size);
    end else if (shift_two) begin
      next_end <= end_base - 5'd16;
    end else if (shift_one) begin
      next_end <= end_base - 5'd8;
    end else begin
      next_end <= end_base;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & shift_two) begin
      pixel_mask <= after_mask16;
    end else if (advance & shift_one) begin
      pixel_mask <= after_mask8;
    end else if (advance) begin
      pixel_mask <= after_mask0;
    end else if (shift_two) begin
      pixel_mask <= REACH'(pixel_mask >> 16);
    end else if (shift_one) begin
      pixel_mask <= REACH'(pixel_mask >> 8);
    end
  end

  // Slot is the window position less the pixel start, modulo 16
  always_ff @(posedge clk) begin
    slot_offset <= offset_base ^ {shift_one, 3'b000};
  end

  // ==========================================================================
  // Export credits
  // ==========================================================================

  logic [1:0] spend;

  always_comb begin
    spend = 2'd0;
    if (issue & first & current_row) begin
      spend = 2'd2;
    end else if (issue & first & ~current_start) begin
      spend = 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | layer_start) begin
      credits <= 2'd2;
    end else begin
      credits <= credits - spend + {1'b0, credit_return};
    end
  end

  // ==========================================================================
  // Token bus
  // ==========================================================================

  logic [31:0] row_bytes;
  logic [7:0]  chosen_byte;

  always_comb begin
    row_bytes   = 32'd0;
    chosen_byte = 8'd0;
    for (int r = 0; r < 2; r++) begin
      row_bytes = row_bytes | ({32{row_grant[r]}} & head_data[32*r +: 32]);
    end
    for (int r = 2; r < 4; r++) begin
      row_bytes = row_bytes | ({32{row_grant[r]}} & second_data[32*(r-2) +: 32]);
    end
    for (int c = 0; c < 4; c++) begin
      chosen_byte = chosen_byte | ({8{column_grant[c]}} & row_bytes[8*c +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tok_valid   <= 1'b0;
      group_start <= 1'b0;
    end else begin
      tok_valid   <= issue;
      group_start <= issue & first & current_group_first & ~current_start;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      tok_slot  <= index + slot_offset;
      tok_set   <= current_set;
      tok_start <= first & current_start;
      tok_row   <= first & current_row;
      tok_pixel <= first & ~current_start & ~current_row;
      tok_zero  <= zero_take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      tok_act <= chosen_byte;
    end
  end

endmodule
