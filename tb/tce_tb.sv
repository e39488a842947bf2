// =============================================================================
// tce_tb.sv : self-checking top-level testbench of the engine
// =============================================================================
`timescale 1ns/1ps

module tce_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================
  localparam int          SCAN_WIDTH     = tce_pkg::SCAN_PORTS;
  localparam logic [11:0] CTRL           = 12'h000;
  localparam logic [11:0] STATUS         = 12'h004;
  localparam logic [11:0] SHAPE          = 12'h008;
  localparam logic [11:0] INFO           = 12'h00C;
  localparam logic [2:0]  WORD           = 3'b010;
  localparam logic [1:0]  IDLE           = 2'b00;
  localparam logic [1:0]  NONSEQ         = 2'b10;
  localparam int          MAX_BEATS      = 2048;
  localparam int          MAX_WORDS      = 1024;
  localparam int          MAX_RESULTS    = 1024;
  localparam real         HCLK_PERIOD    = 2.5;
  localparam real         HCLK_PHASE     = 0.3;
  localparam int          MAX_ERRORS     = 20;
  localparam int          RANDOM_CASES   = 12;
  localparam real         DRIVE_DELAY    = 0.2;      // of a period; inputs change this late so that no simulator races them with the flops
  localparam int          STALL_LIMIT    = 2000;
  localparam int          CORE_RESET     = 8;
  localparam int          FABRIC_RESET   = 3;

  // Throughput bounds of the specification
  localparam real         MIN_MACS_PER_CYCLE    = 250.0;
  localparam real         MIN_SPARSE_EFFICIENCY = 95.0;

  // A row token needs both credits, so it waits for the phase U write of block
  // column W-2. Its first export then shows in exp_valid five cycles later, and
  // the phase U write of block column W-1 comes six cycles after that of W-2
  // instead of four.
  localparam int          ROW_CHANGE_CYCLES     = 2;

  // Core reset latencies in clk edges, and BUSY's tail in hclk cycles
  localparam int          READY_RESET_EDGE  = 4;
  localparam int          RESULT_RESET_EDGE = 5;
  localparam int          CORE_RESET_END    = 3;
  localparam int          BUSY_RESET_HCLK   = 3;

  // Offer modes of the input streams and res_tready
  localparam int OFFER_FULL   = 0;
  localparam int OFFER_HALF   = 1;
  localparam int OFFER_RANDOM = 2;

  // ===========================================================================
  // Design under test
  // ===========================================================================
  logic                  clk;
  logic                  rst_n;
  logic                  hclk;
  logic                  hresetn;
  logic [63:0]           act_tdata;
  logic                  act_tvalid;
  logic                  act_tlast;
  logic                  act_tready;
  logic [127:0]          wgt_tdata;
  logic                  wgt_tvalid;
  logic                  wgt_tlast;
  logic                  wgt_tready;
  logic                  ahb_hsel;
  logic [11:0]           ahb_haddr;
  logic [1:0]            ahb_htrans;
  logic                  ahb_hwrite;
  logic [2:0]            ahb_hsize;
  logic [31:0]           ahb_hwdata;
  logic                  ahb_hready;
  logic [31:0]           ahb_hrdata;
  logic                  ahb_hreadyout;
  logic                  ahb_hresp;
  logic [511:0]          res_tdata;
  logic                  res_tvalid;
  logic                  res_tlast;
  logic                  res_tready;
  logic                  scan_en;
  logic [SCAN_WIDTH-1:0] scan_in;
  logic [SCAN_WIDTH-1:0] scan_out;

  // HREADY of the bus: another slave answers its own transfers with wait states
  logic foreign_phase = 1'b0;
  logic foreign_ready = 1'b1;

  assign ahb_hready = foreign_phase ? foreign_ready : ahb_hreadyout;

  tce dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .act_tdata     (act_tdata),
    .act_tvalid    (act_tvalid),
    .act_tlast     (act_tlast),
    .act_tready    (act_tready),
    .wgt_tdata     (wgt_tdata),
    .wgt_tvalid    (wgt_tvalid),
    .wgt_tlast     (wgt_tlast),
    .wgt_tready    (wgt_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .res_tdata     (res_tdata),
    .res_tvalid    (res_tvalid),
    .res_tlast     (res_tlast),
    .res_tready    (res_tready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================
  real clk_period = 1.0;

  initial begin
    clk = 1'b0;
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // hclk is offset so that its edges never meet those of clk
  initial begin
    hclk = 1'b0;
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // ===========================================================================
  // Errors
  // ===========================================================================
  int     errors = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("BENCH FAIL %s (%0.3f ns, clk cycle %0d)", message, $realtime, cycle);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // ===========================================================================
  // Case files
  // ===========================================================================
  logic [31:0]  case_shape [0:15];
  logic [63:0]  case_act   [0:MAX_BEATS-1];
  logic [127:0] case_wgt   [0:MAX_WORDS-1];
  logic [511:0] case_res   [0:MAX_RESULTS-1];
  string        case_name;
  int           case_rows;
  int           case_columns;
  int           case_channels;
  int           case_group;
  int           case_beats;
  int           case_words;
  int           case_results;
  int           case_nonzero;
  int           case_planned;
  int           case_set;

  int           group = 0;
  int           layer_number = 0;
  int           loaded_set = 0;
  int           loaded_channels = 0;

  task automatic load_case(string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "shape.hex"}, case_shape);
    $readmemh({folder, "act.hex"}, case_act);
    $readmemh({folder, "wgt.hex"}, case_wgt);
    $readmemh({folder, "res.hex"}, case_res);
    case_name     = name;
    case_rows     = int'(case_shape[0]);
    case_columns  = int'(case_shape[1]);
    case_channels = int'(case_shape[2]);
    case_group    = int'(case_shape[3]);
    case_beats    = int'(case_shape[4]);
    case_words    = int'(case_shape[5]);
    case_results  = int'(case_shape[6]);
    case_nonzero  = int'(case_shape[7]);
    case_planned  = int'(case_shape[8]);
    case_set      = int'(case_shape[10]);
    if (case_channels < 1 || case_channels > 64 || case_results != (2 * case_rows + 2) * (2 * case_columns + 2))
      fail($sformatf("case %s: shape file unreadable", name));
    if (case_group != group)
      fail($sformatf("case %s was generated for G = %0d, INFO reads %0d", name, case_group, group));
  endtask

  function automatic logic [31:0] shape_word(int rows, int columns, int channels);
    return (32'(channels) << 16) | (32'(columns) << 8) | 32'(rows);
  endfunction

  // Frame position of result beat index, for messages
  function automatic int position_of(int index, int rows, int columns);
    int block;
    int lane;
    int by;
    int bx;
    int rest;
    block = index / 4;
    lane = index % 4;
    if (block < (rows - 1) * (columns + 1)) begin
      by = block / (columns + 1);
      bx = block % (columns + 1);
    end else begin
      rest = block - (rows - 1) * (columns + 1);
      bx = rest / 2;
      by = rows - 1 + rest % 2;
    end
    return ((2 * by + lane / 2) << 6) | (2 * bx + lane % 2);
  endfunction

  // ===========================================================================
  // Core-side agents (clk): act_ and wgt_ masters, res_ slave, rst_n
  // ===========================================================================
  // Stream state
  logic [64:0]  act_queue [$];
  int           act_mode = OFFER_FULL;
  int           act_percent = 100;
  int           act_interval = 16;      // half of the dense rate of one beat in 8 cycles
  int           act_timer = 0;
  bit           act_allowance = 1'b0;
  longint       act_accepted = 0;
  longint       act_allowed = 0;
  longint       act_first_cycle = -1;
  longint       act_last_cycle = -1;
  realtime      act_first_time = 0.0;
  realtime      act_last_time = 0.0;

  logic [128:0] wgt_queue [$];
  int           wgt_mode = OFFER_FULL;
  int           wgt_percent = 100;
  longint       wgt_accepted = 0;

  logic [512:0] expected_queue [$];
  int           expected_tag [$];
  int           ready_mode = OFFER_FULL;
  int           ready_percent = 100;
  int           ready_low = 0;
  int           stall_at [0:MAX_RESULTS];
  int           layer_beat = 0;
  int           layer_rows = 1;
  int           layer_columns = 1;
  longint       results_received = 0;
  longint       beat_cycle [0:MAX_RESULTS-1];
  longint       done_cycle = -1;
  realtime      done_time = 0.0;
  bit           layer_running = 1'b0;
  longint       progress_cycle = 0;
  bit           hold_in_reset = 1'b0;

  // Reset state
  int           core_reset_request = 0;
  bit           core_reset_flush = 1'b0;
  int           core_reset_length = 10;
  longint       since_core_reset = 0;
  longint       core_release_cycle = 0;
  bit           core_ready = 1'b0;

  // The power-up reset runs from time zero, and the handshake outputs hold
  // whatever the flops started with until it reaches them.
  bit           power_up = 1'b1;

  function automatic bit stream_work_pending();
    return act_queue.size() != 0 || wgt_queue.size() != 0 || expected_queue.size() != 0;
  endfunction

  function automatic void flush_inputs();
    act_queue.delete();
    wgt_queue.delete();
    act_tvalid = 1'b0;
    wgt_tvalid = 1'b0;
    act_allowed = act_accepted;
  endfunction

  function automatic void flush_results();
    expected_queue.delete();
    expected_tag.delete();
    layer_running = 1'b0;
    layer_beat = 0;
    ready_low = 0;
  endfunction

  // Results queued before rst_n fell belong to the aborted layer
  bit     aborting = 1'b0;
  int     aborted_results = 0;
  longint results_discarded = 0;

  function automatic void drop_aborted_results();
    repeat (aborted_results) begin
      void'(expected_queue.pop_front());
      void'(expected_tag.pop_front());
    end
    aborted_results = 0;
    aborting = 1'b0;
    layer_running = 1'b0;
    layer_beat = 0;
    ready_low = 0;
  endfunction

  function automatic bit offer(int mode, int percent, bit allowance);
    case (mode)
      OFFER_HALF:   return allowance;
      OFFER_RANDOM: return $urandom_range(99) < percent;
      default:      return 1'b1;
    endcase
  endfunction

  initial begin : core_side
    logic         act_fire;
    logic         wgt_fire;
    logic         res_fire;
    logic [511:0] seen_data;
    logic         seen_last;
    logic         held;
    logic [512:0] held_beat;
    logic [512:0] expected;
    bit           next_low;
    bit           ready_defined;
    bit           valid_defined;
    int           tag;
    int           channel;
    int           position;

    rst_n      = 1'b0;
    act_tvalid = 1'b0;
    act_tdata  = '0;
    act_tlast  = 1'b0;
    wgt_tvalid = 1'b0;
    wgt_tdata  = '0;
    wgt_tlast  = 1'b0;
    res_tready = 1'b1;
    scan_en    = 1'b0;
    scan_in    = '0;
    held       = 1'b0;
    held_beat  = '0;
    act_fire   = 1'b0;
    wgt_fire   = 1'b0;
    res_fire   = 1'b0;
    seen_data  = '0;
    seen_last  = 1'b0;
    for (int i = 0; i <= MAX_RESULTS; i++) stall_at[i] = 0;

    // The design's own assertions hold only once the power-up reset has
    // reached every register, so they are off until then.
    $assertoff;

    forever begin
      @(posedge clk);
      #(clk_period * DRIVE_DELAY);
      cycle++;
      if (since_core_reset < 1000000) since_core_reset++;
      if (!core_ready && rst_n && since_core_reset > core_reset_length + CORE_RESET_END) begin
        core_ready = 1'b1;
        if (power_up) $asserton;
        power_up = 1'b0;
      end

      // act_ handshake
      if (act_fire) begin
        void'(act_queue.pop_front());
        act_accepted++;
        act_allowance = 1'b0;
        progress_cycle = cycle;
        if (act_accepted > act_allowed)
          fail("act_ beat accepted beyond the started layers' beat count");
        if (act_first_cycle < 0) begin
          act_first_cycle = cycle;
          act_first_time = $realtime;
        end
        act_last_cycle = cycle;
        act_last_time = $realtime;
        if (expected_queue.size() != 0) layer_running = 1'b1;
      end

      // wgt_ handshake
      if (wgt_fire) begin
        void'(wgt_queue.pop_front());
        wgt_accepted++;
        progress_cycle = cycle;
        if (layer_running) fail("wgt_ beat accepted while a layer runs");
      end

      // res_ handshake and comparison with the model
      if (res_fire) begin
        progress_cycle = cycle;
        results_received++;
        if (expected_queue.size() == 0) begin
          fail("res_ beat with no result expected");
        end else if (aborted_results > 0) begin
          void'(expected_queue.pop_front());
          void'(expected_tag.pop_front());
          aborted_results--;
          results_discarded++;
        end else begin
          expected = expected_queue.pop_front();
          tag = expected_tag.pop_front();
          position = position_of(tag & 12'hFFF, layer_rows, layer_columns);
          if (seen_data !== expected[511:0]) begin
            channel = 0;
            while (channel < 15 && seen_data[32*channel +: 32] === expected[32*channel +: 32]) channel++;
            fail($sformatf("layer %0d beat %0d (row %0d, column %0d) channel %0d: expected %0d, seen %0d",
                           tag >> 16, tag & 12'hFFF, position >> 6, position & 63, channel,
                           $signed(expected[32*channel +: 32]), $signed(seen_data[32*channel +: 32])));
          end
          if (seen_last !== expected[512])
            fail($sformatf("layer %0d beat %0d: res_tlast %b, expected %b", tag >> 16, tag & 12'hFFF,
                           seen_last, expected[512]));
          beat_cycle[layer_beat % MAX_RESULTS] = cycle;
          layer_beat++;
          if (expected[512]) begin
            done_cycle = cycle;
            done_time = $realtime;
            layer_running = 1'b0;
            layer_beat = 0;
          end else if (stall_at[layer_beat] > 0) begin
            ready_low = stall_at[layer_beat];
          end
        end
      end

      // beats up to the result stream's reset belong to the aborted layer
      if (aborting && since_core_reset >= RESULT_RESET_EDGE) drop_aborted_results();

      // no progress while work is pending
      if (!stream_work_pending() || !core_ready) progress_cycle = cycle;
      if (cycle - progress_cycle > STALL_LIMIT) begin
        fail($sformatf("no stream progress for %0d cycles: %0d act beats, %0d weight words, %0d results pending",
                       STALL_LIMIT, act_queue.size(), wgt_queue.size(), expected_queue.size()));
        finish_run();
      end

      // rst_n rises on a clock edge after its length
      next_low = !rst_n && since_core_reset < core_reset_length;
      if (!rst_n && since_core_reset == core_reset_length) begin
        rst_n <= 1'b1;
        core_release_cycle = cycle;
      end

      // next act_ beat; a beat once offered stays until taken
      act_timer++;
      if (act_timer >= act_interval) begin
        act_timer = 0;
        act_allowance = 1'b1;
      end
      if (!(act_tvalid && !act_fire)) begin
        if (act_queue.size() != 0 && !(hold_in_reset && next_low) && offer(act_mode, act_percent, act_allowance)) begin
          act_tvalid <= 1'b1;
          act_tdata  <= act_queue[0][63:0];
          act_tlast  <= act_queue[0][64];
        end else begin
          act_tvalid <= 1'b0;
        end
      end

      // next wgt_ beat
      if (!(wgt_tvalid && !wgt_fire)) begin
        if (wgt_queue.size() != 0 && !(hold_in_reset && next_low) && offer(wgt_mode, wgt_percent, 1'b1)) begin
          wgt_tvalid <= 1'b1;
          wgt_tdata  <= wgt_queue[0][127:0];
          wgt_tlast  <= wgt_queue[0][128];
        end else begin
          wgt_tvalid <= 1'b0;
        end
      end

      // next res_tready
      if (ready_low > 0) begin
        ready_low--;
        res_tready <= 1'b0;
      end else begin
        res_tready <= offer(ready_mode, ready_percent, 1'b1);
      end

      @(negedge clk);

      // asynchronous assertion of rst_n, away from the clock edge
      if (core_reset_request != 0) begin
        rst_n = 1'b0;
        core_reset_length = core_reset_request;
        core_reset_request = 0;
        since_core_reset = 0;
        core_ready = 1'b0;
        if (core_reset_flush) flush_inputs();
        aborted_results = expected_queue.size();
        aborting = 1'b1;
      end

      // sample what the design sees at the next edge; at power-up a port counts
      // only from the edge at which the reset defines it
      ready_defined = !power_up || since_core_reset >= READY_RESET_EDGE;
      valid_defined = !power_up || since_core_reset >= RESULT_RESET_EDGE;
      act_fire  = ready_defined && act_tvalid === 1'b1 && act_tready === 1'b1;
      wgt_fire  = ready_defined && wgt_tvalid === 1'b1 && wgt_tready === 1'b1;
      res_fire  = valid_defined && res_tvalid === 1'b1 && res_tready === 1'b1;
      seen_data = res_tdata;
      seen_last = res_tlast;

      // ready and valid are low while the internal reset is asserted
      if (since_core_reset >= READY_RESET_EDGE && since_core_reset <= core_reset_length + CORE_RESET_END
          && (act_tready !== 1'b0 || wgt_tready !== 1'b0))
        fail($sformatf("act_tready %b wgt_tready %b in core reset (edge %0d of the reset)",
                       act_tready, wgt_tready, since_core_reset));
      if (since_core_reset >= RESULT_RESET_EDGE && since_core_reset <= core_reset_length + CORE_RESET_END) begin
        if (res_tvalid !== 1'b0)
          fail($sformatf("res_tvalid %b in core reset (edge %0d of the reset)", res_tvalid, since_core_reset));
        held = 1'b0;
      end

      if (core_ready) begin
        if ($isunknown({act_tready, wgt_tready, res_tvalid}))
          fail($sformatf("unknown handshake output: act_tready %b wgt_tready %b res_tvalid %b",
                         act_tready, wgt_tready, res_tvalid));
        if (act_tready === 1'b1 && act_accepted >= act_allowed)
          fail("act_tready high with no beat of a started layer remaining");
        if (wgt_tready === 1'b1 && layer_running)
          fail("wgt_tready high while a layer runs");
        if (held && (res_tvalid !== 1'b1 || {res_tlast, res_tdata} !== held_beat))
          fail("res_ beat changed or withdrawn before it was accepted");
        if (res_tvalid === 1'b1 && $isunknown({res_tlast, res_tdata}))
          fail("res_ beat with unknown bits");
      end
      held = res_tvalid === 1'b1 && res_tready !== 1'b1 && core_ready;
      held_beat = {res_tlast, res_tdata};
    end
  end

  // ===========================================================================
  // Fabric-side agent (hclk): AHB-Lite master and hresetn
  // ===========================================================================
  typedef struct packed {
    logic        foreign;
    logic        write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
  } transfer_t;

  transfer_t   ahb_waiting [$];
  int          ahb_submitted = 0;
  int          ahb_completed = 0;
  logic [31:0] ahb_read_data [0:255];
  bit          ahb_error [0:255];
  bit          ahb_dropped [0:255];
  longint      ahb_done_cycle [0:255];
  bit          ahb_done_in_core_reset [0:255];
  int          fabric_reset_request = 0;
  int          fabric_reset_length = 4;
  int          fabric_reset_edges = 0;

  function automatic void ahb_complete(int number, logic [31:0] data, bit error, bit dropped);
    if (number != ahb_completed) fail($sformatf("bench: AHB transfer %0d completed out of order", number));
    ahb_read_data[number % 256]  = data;
    ahb_error[number % 256]      = error;
    ahb_dropped[number % 256]    = dropped;
    ahb_done_cycle[number % 256] = cycle;
    ahb_done_in_core_reset[number % 256] = !rst_n;
    ahb_completed = number + 1;
  endfunction

  transfer_t   address_phase;
  transfer_t   data_phase;
  bit          address_valid = 1'b0;
  bit          data_valid = 1'b0;
  int          address_number = 0;
  int          data_number = 0;
  int          data_cycles = 0;
  bit          first_after_reset = 1'b0;
  logic        bus_ready = 1'b1;
  logic        bus_response = 1'b0;
  logic [31:0] bus_read_data = '0;

  // One hclk edge of the master, from what was sampled before it
  task automatic drive_bus();

    // hresetn: transfers in flight are lost, hreadyout stays high
    if (!hresetn) begin
      fabric_reset_edges++;
      if (fabric_reset_edges >= 2 && bus_ready !== 1'b1 && core_ready)
        fail("ahb_hreadyout low during hresetn");
      if (data_valid) ahb_complete(data_number, '0, 1'b0, 1'b1);
      if (address_valid) ahb_complete(address_number, '0, 1'b0, 1'b1);
      data_valid    = 1'b0;
      address_valid = 1'b0;
      foreign_phase = 1'b0;
      if (fabric_reset_edges < fabric_reset_length) begin
        ahb_hsel   <= 1'b0;
        ahb_htrans <= IDLE;
        return;
      end
      hresetn <= 1'b1;
      first_after_reset = 1'b1;
    end else begin
      if (first_after_reset && bus_ready !== 1'b1)
        fail("ahb_hreadyout low in the first cycle after hresetn");
      first_after_reset = 1'b0;

      // data phase
      if (data_valid && data_phase.foreign) begin
        data_cycles++;
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail("engine drives hreadyout low or hresp high in another slave's data phase");
        if (foreign_ready) begin
          ahb_complete(data_number, '0, 1'b0, 1'b0);
          data_valid = 1'b0;
          foreign_phase = 1'b0;
        end else begin
          foreign_ready = data_cycles >= int'(data_phase.data[1:0]);
          return;
        end
      end else if (data_valid) begin
        data_cycles++;
        if (data_phase.size == WORD) begin
          if (bus_ready !== 1'b1 || bus_response !== 1'b0)
            fail($sformatf("word access to 0x%03x: hreadyout %b hresp %b, expected an OKAY with no wait state",
                           data_phase.address, bus_ready, bus_response));
        end else if (data_cycles == 1) begin
          if (bus_ready !== 1'b0 || bus_response !== 1'b1)
            fail($sformatf("size %0d access to 0x%03x: first response cycle hreadyout %b hresp %b, expected ERROR",
                           data_phase.size, data_phase.address, bus_ready, bus_response));
        end else if (bus_ready !== 1'b1 || bus_response !== 1'b1) begin
          fail($sformatf("size %0d access to 0x%03x: second response cycle hreadyout %b hresp %b, expected ERROR",
                         data_phase.size, data_phase.address, bus_ready, bus_response));
        end
        if (data_phase.write == 1'b0 && data_phase.size == WORD && $isunknown(bus_read_data))
          fail($sformatf("read of 0x%03x returned unknown bits", data_phase.address));
        if (bus_ready === 1'b1 || data_cycles > 4) begin
          ahb_complete(data_number, bus_read_data, bus_response === 1'b1, 1'b0);
          data_valid = 1'b0;
        end
      end else if (bus_ready !== 1'b1 && core_ready) begin
        fail("ahb_hreadyout low with no transfer in its data phase");
      end
      if (bus_ready !== 1'b1) return;
    end

    // address phase moves on
    if (address_valid) begin
      data_phase  = address_phase;
      data_number = address_number;
      data_valid  = 1'b1;
      data_cycles = 0;
      ahb_hwdata <= address_phase.write ? address_phase.data : $urandom;
      foreign_phase = address_phase.foreign;
      foreign_ready = address_phase.foreign && address_phase.data[1:0] == 2'd0;
    end
    address_valid = 1'b0;
    if (ahb_waiting.size() != 0) begin
      address_phase  = ahb_waiting.pop_front();
      address_number = ahb_submitted - ahb_waiting.size() - 1;
      address_valid  = 1'b1;
      ahb_hsel   <= !address_phase.foreign;
      ahb_htrans <= NONSEQ;
      ahb_haddr  <= address_phase.address;
      ahb_hwrite <= address_phase.write;
      ahb_hsize  <= address_phase.size;
    end else begin
      // an IDLE transfer keeps the slave selected and the last address and direction
      ahb_htrans <= IDLE;
    end
  endtask

  initial begin : fabric_side
    hresetn       = 1'b0;
    ahb_hsel      = 1'b0;
    ahb_haddr     = '0;
    ahb_htrans    = IDLE;
    ahb_hwrite    = 1'b0;
    ahb_hsize     = WORD;
    ahb_hwdata    = '0;
    address_phase = '0;
    data_phase    = '0;

    forever begin
      @(posedge hclk);
      #(HCLK_PERIOD * DRIVE_DELAY);
      drive_bus();

      @(negedge hclk);
      if (fabric_reset_request != 0 && hresetn) begin
        hresetn = 1'b0;
        fabric_reset_length = fabric_reset_request;
        fabric_reset_request = 0;
        fabric_reset_edges = 0;
      end
      bus_ready     = ahb_hreadyout;
      bus_response  = ahb_hresp;
      bus_read_data = ahb_hrdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Bus tasks
  // ---------------------------------------------------------------------------
  function automatic int ahb_submit(bit write, logic [11:0] address, logic [31:0] data, logic [2:0] size = WORD,
                                    bit foreign = 1'b0);
    transfer_t transfer;
    transfer.foreign = foreign;
    transfer.write   = write;
    transfer.address = address;
    transfer.size    = size;
    transfer.data    = data;
    ahb_waiting.push_back(transfer);
    ahb_submitted++;
    return ahb_submitted - 1;
  endfunction

  task automatic ahb_wait(int number);
    wait (ahb_completed > number);
  endtask

  // A transfer to another slave of the bus with up to three wait states
  function automatic int foreign_transfer();
    return ahb_submit($urandom_range(1), 12'($urandom), 32'($urandom_range(3)), WORD, 1'b1);
  endfunction

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    int number;
    number = ahb_submit(1'b1, address, data);
    ahb_wait(number);
    if (ahb_error[number % 256] || ahb_dropped[number % 256])
      fail($sformatf("write of 0x%08x to 0x%03x did not complete with OKAY", data, address));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    int number;
    number = ahb_submit(1'b0, address, '0);
    ahb_wait(number);
    data = ahb_read_data[number % 256];
    if (ahb_error[number % 256] || ahb_dropped[number % 256])
      fail($sformatf("read of 0x%03x did not complete with OKAY", address));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) fail($sformatf("%s: 0x%03x reads 0x%08x, expected 0x%08x", what, address, data, expected));
  endtask

  // ===========================================================================
  // Resets and waiting
  // ===========================================================================
  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic hclocks(int count);
    repeat (count) @(posedge hclk);
  endtask

  // rst_n low for length clk edges; returns when the internal reset has ended
  task automatic core_reset(int length = CORE_RESET, bit flush = 1'b1);
    core_reset_flush = flush;
    core_reset_request = length;
    wait (core_reset_request == 0);
    wait (core_ready);
  endtask

  // hresetn low for length hclk edges, released on an edge
  task automatic fabric_reset(int length = FABRIC_RESET);
    fabric_reset_request = length;
    wait (fabric_reset_request == 0);
    wait (hresetn === 1'b1);
  endtask

  // ===========================================================================
  // Layers
  // ===========================================================================
  task automatic push_weights(int first, int count);
    for (int i = first; i < first + count; i++)
      wgt_queue.push_back({i == first + count - 1, case_wgt[i]});
  endtask

  task automatic load_weights();
    longint target;
    target = wgt_accepted + case_words;
    push_weights(0, case_words);
    wait (wgt_accepted >= target);
    loaded_set = case_set;
    loaded_channels = case_channels;
  endtask

  task automatic ensure_weights();
    if (loaded_set != case_set || loaded_channels < case_channels) load_weights();
  endtask

  task automatic queue_activations();
    for (int i = 0; i < case_beats; i++)
      act_queue.push_back({i == case_beats - 1, case_act[i]});
  endtask

  task automatic queue_results();
    layer_number++;
    layer_rows = case_rows;
    layer_columns = case_columns;
    layer_beat = 0;
    for (int i = 0; i < case_results; i++) begin
      expected_queue.push_back({i == case_results - 1, case_res[i]});
      expected_tag.push_back(((layer_number % 256) << 16) | i);
    end
  endtask

  task automatic clear_stalls();
    for (int i = 0; i <= MAX_RESULTS; i++) stall_at[i] = 0;
  endtask

  // START, with two STATUS reads in the cycles right after it
  task automatic start_layer();
    int write;
    int first;
    int second;
    queue_results();
    write  = ahb_submit(1'b1, CTRL, 32'h1);
    first  = ahb_submit(1'b0, STATUS, '0);
    second = ahb_submit(1'b0, STATUS, '0);
    ahb_wait(write);
    act_allowed += case_beats;
    if (ahb_error[write % 256] || ahb_dropped[write % 256]) fail("START write did not complete with OKAY");
    ahb_wait(second);
    if (ahb_read_data[first % 256][0] !== 1'b1 || ahb_read_data[second % 256][0] !== 1'b1)
      fail($sformatf("STATUS right after START reads 0x%08x, 0x%08x: BUSY expected",
                     ahb_read_data[first % 256], ahb_read_data[second % 256]));
  endtask

  // Polls STATUS back to back until BUSY reads 0. BUSY must fall within 10 hclk
  // cycles (25 clk cycles, 3 more for the read) of the res_tlast beat.
  task automatic wait_idle(bit results_first = 1'b1, int limit = 200000);
    int     first;
    int     second;
    longint deadline;
    bit     idle;
    deadline = cycle + limit;
    idle = 1'b0;
    while (!idle) begin
      if ($urandom_range(3) == 0) void'(foreign_transfer());
      first  = ahb_submit(1'b0, STATUS, '0);
      second = ahb_submit(1'b0, STATUS, '0);
      ahb_wait(second);
      for (int i = 0; i < 2; i++) begin
        logic [31:0] status;
        int          number;
        number = i == 0 ? first : second;
        status = ahb_read_data[number % 256];
        if (status[0] === 1'b0) begin
          idle = 1'b1;
          if (results_first && expected_queue.size() != 0)
            fail($sformatf("STATUS reads idle with %0d results of the layer still to come", expected_queue.size()));
        end else if (results_first && expected_queue.size() == 0 && done_cycle >= 0
                     && ahb_done_cycle[number % 256] > done_cycle + 28) begin
          fail($sformatf("BUSY still set %0d clk cycles after the res_tlast beat",
                         ahb_done_cycle[number % 256] - done_cycle));
          idle = 1'b1;
        end
      end
      if (!idle && cycle > deadline) begin
        fail("STATUS BUSY did not fall");
        finish_run();
      end
    end
  endtask

  task automatic check_layer_complete();
    if (expected_queue.size() != 0) fail($sformatf("%0d results of layer %s missing", expected_queue.size(), case_name));
    if (act_queue.size() != 0) fail($sformatf("%0d act_ beats of layer %s not taken", act_queue.size(), case_name));
  endtask

  // One layer from its case files
  task automatic run_case(string name);
    load_case(name);
    ensure_weights();
    write_register(SHAPE, shape_word(case_rows, case_columns, case_channels));
    queue_activations();
    start_layer();
    wait_idle();
    check_layer_complete();
  endtask

  // A start that may be discarded: it either runs completely or takes nothing
  int starts_run = 0;
  int starts_discarded = 0;

  bit last_start_ran = 1'b0;

  task automatic settle_start(longint accepted_before, longint results_before, int wait_cycles);
    clocks(wait_cycles);
    wait_idle(1'b0, 20000);
    last_start_ran = act_accepted != accepted_before;
    if (!last_start_ran) begin
      if (results_received != results_before) fail("results of a start that took no act_ beat");
      flush_inputs();
      flush_results();
      starts_discarded++;
    end else begin
      check_layer_complete();
      starts_run++;
    end
  endtask

  // clk cycles from the rise of rst_n after which BUSY no longer shows the core reset
  function automatic longint busy_reset_cycles();
    return CORE_RESET_END + longint'($ceil(BUSY_RESET_HCLK * HCLK_PERIOD / clk_period));
  endfunction

  // STATUS, START and STATUS back to back near the end of rst_n. A START that
  // completes after the rise is refused while BUSY shows the core reset and
  // run otherwise. Once the internal reset has ended BUSY can only fall, so a
  // read of 0 from then on means the START right behind it must run.
  int     starts_refused = 0;
  int     starts_refused_after_rise = 0;
  longint latest_refused = -1;
  longint earliest_run = 1000;

  task automatic start_near_core_reset();
    longint      accepted;
    longint      received;
    longint      after;
    longint      read_after;
    int          prior;
    int          write;
    int          check;
    bit          in_reset;
    bit          idle_before;
    bit          refused;
    logic [31:0] status;

    accepted = act_accepted;
    received = results_received;
    queue_results();
    prior  = ahb_submit(1'b0, STATUS, '0);
    write  = ahb_submit(1'b1, CTRL, 32'h1);
    check  = ahb_submit(1'b0, STATUS, '0);
    ahb_wait(check);
    act_allowed += case_beats;
    if (ahb_error[write % 256] || ahb_dropped[write % 256]) fail("START write did not complete with OKAY");
    in_reset    = ahb_done_in_core_reset[write % 256];
    after       = ahb_done_cycle[write % 256] - core_release_cycle;
    read_after  = ahb_done_cycle[prior % 256] - core_release_cycle;
    idle_before = !ahb_done_in_core_reset[prior % 256] && read_after > CORE_RESET_END
                  && ahb_read_data[prior % 256][0] === 1'b0;

    wait (core_ready);
    settle_start(accepted, received, 100);
    read_register(STATUS, status);
    refused = status[1] === 1'b1;
    if (status[0] !== 1'b0) fail($sformatf("STATUS reads 0x%08x once BUSY had fallen", status));

    if (in_reset) begin
      if (last_start_ran) fail("a START completed while rst_n was low ran a layer");
    end else begin
      if (refused && last_start_ran)
        fail($sformatf("a START completed %0d clk cycles after rst_n rose set REFUSED and ran a layer", after));
      if (!refused && !last_start_ran)
        fail($sformatf("a START completed %0d clk cycles after rst_n rose was discarded without REFUSED", after));
      if (idle_before && !last_start_ran)
        fail($sformatf("a START completed %0d clk cycles after rst_n rose, right after STATUS read 0x%08x, did not run",
                       after, ahb_read_data[prior % 256]));
      if (after >= busy_reset_cycles() && !last_start_ran)
        fail($sformatf("a START completed %0d clk cycles after rst_n rose did not run", after));
    end
    if (last_start_ran && ahb_read_data[check % 256][0] !== 1'b1)
      fail($sformatf("STATUS right after a START that ran reads 0x%08x", ahb_read_data[check % 256]));

    if (refused) begin
      starts_refused++;
      if (!in_reset) starts_refused_after_rise++;
      if (!in_reset && after > latest_refused) latest_refused = after;
      write_register(STATUS, 32'h2);
    end
    if (last_start_ran && !in_reset && after < earliest_run) earliest_run = after;
  endtask

  // Stalls of res_tready at each row change and through the last row
  task automatic plan_stalls(int rows, int columns, int longest);
    int row_beats;
    int base;
    clear_stalls();
    row_beats = 4 * (columns + 1);
    for (int y = 0; y < rows - 1; y++)
      stall_at[y * row_beats + 4 * (columns - 1)] = $urandom_range(longest, longest / 2);
    base = (rows - 1) * row_beats;
    for (int k = 0; k < 2 * (columns + 1); k++) begin
      if ($urandom_range(1)) stall_at[base + 4 * k] = $urandom_range(longest, 1);
      if ($urandom_range(2) == 0) stall_at[base + 4 * k + 3] = $urandom_range(longest, 1);
    end
    stall_at[base] = longest;
    stall_at[base + 8 * columns + 4] = longest;
  endtask

  task automatic measure_start();
    act_first_cycle = -1;
    act_last_cycle = -1;
    done_cycle = -1;
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================
  // ---------------------------------------------------------------------------
  // Dense workload: throughput and power activity
  // ---------------------------------------------------------------------------
  task automatic test_workload();
    longint cycles;
    real    rate;
    load_case("dense");
    ensure_weights();
    write_register(SHAPE, shape_word(case_rows, case_columns, case_channels));
    measure_start();
    queue_activations();
    start_layer();
    wait_idle();
    check_layer_complete();
    cycles = done_cycle - act_first_cycle + 1;
    rate = 256.0 * case_nonzero / cycles;
    if (rate < MIN_MACS_PER_CYCLE)
      fail($sformatf("dense workload: %0.3f multiply-accumulates per cycle, at least %0.1f required",
                     rate, MIN_MACS_PER_CYCLE));
    $display("FIGURE macs_per_cycle %0.3f", rate);
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE workload_start_ns %0.3f", act_first_time);
    $display("FIGURE workload_end_ns %0.3f", done_time);
  endtask

  // ---------------------------------------------------------------------------
  // Sparse input: planned against measured cycles
  // ---------------------------------------------------------------------------
  // The planned count comes from the model: each pixel of each group at the
  // larger of its nonzero count and 4, plus 4 for each row's second export.
  // The last group's last row has W+1 exports of eight result beats each, so
  // there each pixel counts at least 8 and the flush's second export 8.
  task automatic test_sparse();
    longint cycles;
    real    efficiency;
    load_case("sparse");
    ensure_weights();
    write_register(SHAPE, shape_word(case_rows, case_columns, case_channels));
    measure_start();
    queue_activations();
    start_layer();
    wait_idle();
    check_layer_complete();
    cycles = done_cycle - act_first_cycle + 1;
    efficiency = 100.0 * case_planned / cycles;
    if (efficiency < MIN_SPARSE_EFFICIENCY)
      fail($sformatf("sparse input: %0.3f %% of the planned rate (%0d planned, %0d measured), at least %0.1f %% required",
                     efficiency, case_planned, cycles, MIN_SPARSE_EFFICIENCY));
    $display("FIGURE sparse_efficiency_pct %0.3f", efficiency);
    $display("FIGURE sparse_cycles %0d", cycles);
    $display("FIGURE sparse_planned_cycles %0d", case_planned);

    // bank-rate schedule, row by row
    run_case("shape_15x15x1");
    check_row_schedule();
  endtask

  // A layer of one channel with every activation nonzero runs at the bank
  // rate, so with act_ offered and res_tready high in every cycle each row
  // takes exactly its planned cycles, one per result beat, plus the row change.
  // The last row has two blocks per export.
  task automatic check_row_schedule();
    int     row_beats;
    int     first;
    longint planned;
    longint measured;
    if (case_channels != 1 || case_nonzero != case_rows * case_columns || case_columns < 2
        || act_mode != OFFER_FULL || ready_mode != OFFER_FULL)
      fail($sformatf("bench: layer %s is not run at the bank rate", case_name));
    row_beats = 4 * (case_columns + 1);
    for (int y = 0; y < case_rows; y++) begin
      first = y * row_beats;
      if (y < case_rows - 1) begin
        planned  = row_beats;
        measured = beat_cycle[first + row_beats] - beat_cycle[first];
      end else begin
        planned  = 2 * row_beats;
        measured = beat_cycle[case_results - 1] - beat_cycle[first] + 1;
      end
      if (measured != planned + ROW_CHANGE_CYCLES)
        fail($sformatf("layer %s row %0d: %0d cycles from its first result beat, expected %0d planned + %0d",
                       case_name, y, measured, planned, ROW_CHANGE_CYCLES));
    end
    measured = beat_cycle[case_results - 1] - beat_cycle[0] + 1;
    if (measured != case_planned + case_rows * ROW_CHANGE_CYCLES)
      fail($sformatf("layer %s: result beats span %0d cycles, expected %0d planned + %0d", case_name, measured,
                     case_planned, case_rows * ROW_CHANGE_CYCLES));
    $display("schedule of %s: %0d result beats in %0d cycles, %0d planned", case_name, case_results, measured,
             case_planned);
  endtask

  // ---------------------------------------------------------------------------
  // Partial load: act_ beats at half the dense rate
  // ---------------------------------------------------------------------------
  task automatic test_partial();
    longint cycles;
    real    end_time;
    load_case("partial");
    ensure_weights();
    write_register(SHAPE, shape_word(case_rows, case_columns, case_channels));
    act_mode = OFFER_HALF;
    measure_start();
    queue_activations();
    start_layer();
    wait_idle();
    check_layer_complete();
    act_mode = OFFER_FULL;
    // each beat's activations take its share of the window
    cycles = act_last_cycle - act_first_cycle + act_interval;
    end_time = act_last_time + act_interval * clk_period;
    $display("FIGURE partial_token_duty_pct %0.3f", 100.0 * case_nonzero / cycles);
    $display("FIGURE partial_start_ns %0.3f", act_first_time);
    $display("FIGURE partial_end_ns %0.3f", end_time);
  endtask

  // ---------------------------------------------------------------------------
  // Idle: clocks running, no input
  // ---------------------------------------------------------------------------
  task automatic test_idle();
    longint  activations;
    longint  words;
    longint  received;
    realtime start_time;
    int      length;
    run_case("shape_2x2x8");
    length = 6000;
    activations = act_accepted;
    words = wgt_accepted;
    received = results_received;
    start_time = $realtime;
    clocks(length);
    if (act_accepted != activations || wgt_accepted != words || results_received != received)
      fail("stream traffic while idle");
    expect_register(STATUS, 32'h0, "STATUS after idle");
    $display("FIGURE idle_token_duty_pct %0.3f", 100.0 * (act_accepted - activations) * 8 / length);
    $display("FIGURE idle_start_ns %0.3f", start_time);
    $display("FIGURE idle_end_ns %0.3f", start_time + length * clk_period);
  endtask

  // ---------------------------------------------------------------------------
  // Back-pressure on res_ with long stretches at row changes and in the last row
  // ---------------------------------------------------------------------------
  task automatic pressure_case(string name, int percent, int longest);
    load_case(name);
    plan_stalls(case_rows, case_columns, longest);
    ready_mode = OFFER_RANDOM;
    ready_percent = percent;
    run_case(name);
  endtask

  task automatic test_pressure();
    act_mode = OFFER_RANDOM;
    act_percent = 80;
    pressure_case("pressure_wide", 60, 40);
    pressure_case("pressure_tall", 30, 40);
    pressure_case("shape_2x2x20", 50, 60);
    pressure_case("single_7x7x24", 70, 30);
    pressure_case("shape_1x1x64", 40, 50);
    act_mode = OFFER_FULL;
    pressure_case("shape_15x1x13", 50, 40);
    clear_stalls();
    ready_mode = OFFER_FULL;
  endtask

  // ---------------------------------------------------------------------------
  // Edge shapes
  // ---------------------------------------------------------------------------
  task automatic test_shapes();
    run_case("shape_1x1x1");
    run_case("shape_1x15x3");
    run_case("shape_15x1x13");
    run_case("shape_1x1x64");
    run_case("shape_2x2x8");
    run_case("shape_2x2x20");
    run_case("shape_3x6x64");
    run_case("shape_15x15x1");
    act_mode = OFFER_RANDOM;
    act_percent = 40;
    ready_mode = OFFER_RANDOM;
    ready_percent = 70;
    run_case("shape_2x2x8");
    run_case("shape_1x1x1");

    // random layers under random input gaps and back-pressure
    for (int i = 0; i < RANDOM_CASES; i++) begin
      act_mode = i % 3 == 0 ? OFFER_FULL : OFFER_RANDOM;
      act_percent = $urandom_range(90, 20);
      ready_mode = i % 4 == 1 ? OFFER_FULL : OFFER_RANDOM;
      ready_percent = $urandom_range(100, 25);
      run_case($sformatf("random_%02d", i));
    end
    act_mode = OFFER_FULL;
    ready_mode = OFFER_FULL;
  endtask

  // ---------------------------------------------------------------------------
  // Zero patterns and back-to-back layers
  // ---------------------------------------------------------------------------
  task automatic test_patterns();
    string chain [5];
    run_case("zero_4x5x16");
    run_case("single_7x7x24");
    run_case("alternate_5x6x12");

    // the next layer's beats are offered while the previous one finishes
    chain = '{"shape_2x2x8", "shape_1x1x1", "zero_4x5x16", "shape_1x15x3", "alternate_5x6x12"};
    load_case(chain[0]);
    ensure_weights();
    write_register(SHAPE, shape_word(case_rows, case_columns, case_channels));
    queue_activations();
    start_layer();
    for (int i = 1; i < 5; i++) begin
      wait (act_queue.size() == 0);
      load_case(chain[i]);
      queue_activations();
      wait_idle();
      write_register(SHAPE, shape_word(case_rows, case_columns, case_channels));
      start_layer();
    end
    wait_idle();
    check_layer_complete();
  endtask

  // ---------------------------------------------------------------------------
  // wgt_ beats offered during a layer
  // ---------------------------------------------------------------------------
  task automatic test_weights();
    longint accepted;

    // layer on set 1 while set 2 is offered
    load_case("before_6x6x16");
    load_weights();
    write_register(SHAPE, shape_word(case_rows, case_columns, case_channels));
    queue_activations();
    start_layer();
    wait (layer_running);
    accepted = wgt_accepted;
    load_case("reload_6x6x16");
    push_weights(0, case_words);
    load_case("before_6x6x16");
    wait_idle();
    check_layer_complete();

    // set 2 is taken once the layer has ended
    wait (wgt_queue.size() == 0);
    if (wgt_accepted != accepted + case_words) fail("bench: weight set 2 not taken whole");
    loaded_set = 2;
    loaded_channels = 16;
    run_case("reload_6x6x16");

    // random offers while loading, then a layer with random input gaps
    wgt_mode = OFFER_RANDOM;
    wgt_percent = 30;
    load_case("shape_3x6x64");
    load_weights();
    wgt_mode = OFFER_FULL;
    act_mode = OFFER_RANDOM;
    act_percent = 50;
    run_case("shape_3x6x64");
    act_mode = OFFER_FULL;
  endtask

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------
  task automatic expect_error(bit write, logic [11:0] address, logic [31:0] data, logic [2:0] size);
    int number;
    number = ahb_submit(write, address, data, size);
    ahb_wait(number);
    if (!ahb_error[number % 256])
      fail($sformatf("size %0d %s of 0x%03x did not get ERROR", size, write ? "write" : "read", address));
  endtask

  task automatic expect_refused(logic [31:0] shape, string what);
    write_register(STATUS, 32'h2);
    write_register(SHAPE, shape);
    write_register(CTRL, 32'h1);
    expect_register(STATUS, 32'h2, {"STATUS after a start with ", what});
    clocks(40);
    expect_register(STATUS, 32'h2, {"STATUS after a start with ", what});
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] kept;

    // reset values and read-only fields
    expect_register(STATUS, 32'h0, "STATUS after reset");
    expect_register(CTRL, 32'h0, "CTRL");
    read_register(INFO, data);
    if (data !== 32'(group) || group < 6 || group > 12) fail($sformatf("INFO reads 0x%08x", data));
    if (group != tce_pkg::CHANNELS_PER_GROUP) fail("INFO differs from CHANNELS_PER_GROUP");
    write_register(INFO, 32'hFFFF_FFF0);
    read_register(INFO, kept);
    if (kept !== data) fail("INFO changed by a write");

    // SHAPE fields
    write_register(SHAPE, 32'hFFFF_FFFF);
    expect_register(SHAPE, 32'h007F_0F0F, "SHAPE with every bit written");
    write_register(SHAPE, 32'h0000_0000);
    expect_register(SHAPE, 32'h0000_0000, "SHAPE cleared");
    write_register(SHAPE, 32'hA5C3_96E5);
    expect_register(SHAPE, 32'h0043_0605, "SHAPE pattern");
    write_register(SHAPE, 32'h5A3C_691A);
    expect_register(SHAPE, 32'h003C_090A, "SHAPE pattern");

    // other offsets
    for (int i = 0; i < 6; i++) begin
      logic [11:0] address;
      address = i == 0 ? 12'h010 : i == 1 ? 12'h014 : i == 2 ? 12'h100 : i == 3 ? 12'h7FC : i == 4 ? 12'h808 : 12'hFFC;
      write_register(address, 32'hFFFF_FFFF);
      expect_register(address, 32'h0, "unmapped offset");
    end
    expect_register(SHAPE, 32'h003C_090A, "SHAPE after writes elsewhere");
    expect_register(STATUS, 32'h0, "STATUS after writes elsewhere");

    // refused starts on illegal shapes
    expect_refused(shape_word(0, 4, 8), "HEIGHT 0");
    expect_refused(shape_word(4, 0, 8), "WIDTH 0");
    expect_refused(shape_word(4, 4, 0), "CHANNELS 0");
    expect_refused(shape_word(4, 4, 65), "CHANNELS 65");
    expect_refused(shape_word(15, 15, 127), "CHANNELS 127");
    write_register(STATUS, 32'h1);
    expect_register(STATUS, 32'h2, "STATUS after writing BUSY");
    write_register(STATUS, 32'h2);
    expect_register(STATUS, 32'h0, "STATUS after clearing REFUSED");

    // non-word accesses get ERROR and have no effect
    write_register(SHAPE, shape_word(2, 2, 8));
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      expect_error(1'b1, SHAPE, 32'h0000_0101, 3'(size));
      expect_error(1'b0, SHAPE, 32'h0, 3'(size));
      expect_error(1'b1, CTRL, 32'h1, 3'(size));
      expect_error(1'b0, INFO, 32'h0, 3'(size));
    end
    expect_register(SHAPE, shape_word(2, 2, 8), "SHAPE after non-word writes");
    clocks(40);
    expect_register(STATUS, 32'h0, "STATUS after a non-word START");
    expect_refused(shape_word(0, 1, 1), "HEIGHT 0");
    expect_error(1'b1, STATUS, 32'h2, 3'b000);
    expect_register(STATUS, 32'h2, "REFUSED after a byte write to STATUS");
    write_register(STATUS, 32'h2);

    // busy: START and SHAPE refused, the layer goes on
    load_case("shape_3x6x64");
    ensure_weights();
    write_register(SHAPE, shape_word(case_rows, case_columns, case_channels));
    queue_activations();
    start_layer();
    wait (layer_running);
    write_register(CTRL, 32'h1);
    expect_register(STATUS, 32'h3, "STATUS after a START while busy");
    write_register(STATUS, 32'h2);
    write_register(SHAPE, shape_word(1, 1, 1));
    expect_register(SHAPE, shape_word(case_rows, case_columns, case_channels), "SHAPE after a write while busy");
    expect_register(STATUS, 32'h3, "STATUS after a SHAPE write while busy");
    expect_register(CTRL, 32'h0, "CTRL while busy");
    wait_idle();
    check_layer_complete();
    clocks(200);
    expect_register(STATUS, 32'h2, "STATUS after the layer");
    write_register(STATUS, 32'h2);

    // a write of CTRL with START clear starts nothing
    write_register(CTRL, 32'hFFFF_FFFE);
    clocks(40);
    expect_register(STATUS, 32'h0, "STATUS after CTRL with START clear");

    // a layer after all this
    run_case("shape_2x2x20");
  endtask

  // Polls STATUS after rst_n with no request pending. REFUSED stays clear, and
  // BUSY must read 0 once the core reset can no longer show.
  longint busy_clear_after = 0;

  task automatic wait_busy_after_core_reset();
    logic [31:0] status;
    longint      after;
    int          number;
    do begin
      number = ahb_submit(1'b0, STATUS, '0);
      ahb_wait(number);
      status = ahb_read_data[number % 256];
      after = ahb_done_cycle[number % 256] - core_release_cycle;
      if (status[1] !== 1'b0 || (status[0] !== 1'b0 && after >= busy_reset_cycles()))
        fail($sformatf("STATUS reads 0x%08x %0d clk cycles after rst_n rose", status, after));
    end while (status[0] === 1'b1 && after < 1000);
    busy_clear_after = after;
  endtask

  // ---------------------------------------------------------------------------
  // rst_n alone
  // ---------------------------------------------------------------------------
  task automatic test_core_reset();
    longint accepted;
    longint received;

    // mid-traffic: results streaming under back-pressure
    load_case("shape_3x6x64");
    ensure_weights();
    ready_mode = OFFER_RANDOM;
    ready_percent = 50;
    write_register(SHAPE, shape_word(case_rows, case_columns, case_channels));
    queue_activations();
    start_layer();
    wait (layer_beat >= 20);
    core_reset();
    ready_mode = OFFER_FULL;
    wait_idle(1'b0, 5000);
    expect_register(SHAPE, shape_word(case_rows, case_columns, case_channels), "SHAPE after rst_n");
    // weights are kept
    run_case("shape_3x6x64");

    // mid-traffic: act_ beats streaming
    load_case("before_6x6x16");
    write_register(SHAPE, shape_word(case_rows, case_columns, case_channels));
    queue_activations();
    start_layer();
    wait (act_accepted >= act_allowed - case_beats + 30);
    core_reset();
    wait_idle(1'b0, 5000);
    run_case("shape_3x6x64");

    // mid weight load; the next load starts at word 0, offered in the first cycle after rst_n
    load_case("dense");
    accepted = wgt_accepted;
    push_weights(0, case_words);
    wait (wgt_accepted >= accepted + 300);
    loaded_set = 0;
    load_case("reload_6x6x16");
    hold_in_reset = 1'b1;
    core_reset_flush = 1'b1;
    core_reset_request = CORE_RESET;
    wait (core_reset_request == 0);
    push_weights(0, case_words);
    // taken at the latest in the cycle after the sixth clk edge that follows the rise
    wait (rst_n === 1'b1);
    accepted = wgt_accepted;
    clocks(8);
    if (wgt_accepted == accepted) fail("wgt_ beat offered after rst_n not taken by the seventh edge");
    wait (wgt_queue.size() == 0);
    loaded_set = case_set;
    loaded_channels = case_channels;
    run_case("reload_6x6x16");
    load_case("shape_3x6x64");
    load_weights();

    // STATUS, SHAPE and START while the core is held in reset
    load_case("shape_2x2x8");
    write_register(SHAPE, shape_word(case_rows, case_columns, case_channels));
    hold_in_reset = 1'b0;
    core_reset_flush = 1'b1;
    core_reset_request = 80;
    wait (core_reset_request == 0);
    clocks(16);
    expect_register(STATUS, 32'h1, "STATUS while rst_n is low");
    write_register(SHAPE, shape_word(1, 1, 1));
    expect_register(SHAPE, shape_word(case_rows, case_columns, case_channels), "SHAPE after a write while rst_n is low");
    expect_register(STATUS, 32'h3, "STATUS after a SHAPE write while rst_n is low");
    write_register(STATUS, 32'h2);
    queue_activations();
    accepted = act_accepted;
    received = results_received;
    write_register(CTRL, 32'h1);
    expect_register(STATUS, 32'h3, "STATUS after a START while rst_n is low");
    if (rst_n !== 1'b0) fail("bench: START did not land in rst_n");
    wait (core_ready);
    clocks(300);
    if (act_accepted != accepted || results_received != received) fail("a START refused in rst_n ran a layer");
    expect_register(STATUS, 32'h2, "STATUS after a START refused in rst_n");
    flush_inputs();
    write_register(STATUS, 32'h2);
    run_case("shape_2x2x8");

    // START in the last cycles of rst_n and just after it, act_ beat offered from the first cycle
    starts_run = 0;
    starts_discarded = 0;
    starts_refused = 0;
    starts_refused_after_rise = 0;
    for (int length = CORE_RESET; length <= 2 * CORE_RESET; length += CORE_RESET) begin
      for (int delay = 0; delay < length + 16; delay++) begin
        load_case("shape_1x1x1");
        write_register(SHAPE, shape_word(case_rows, case_columns, case_channels));
        hold_in_reset = 1'b1;
        core_reset_flush = 1'b1;
        core_reset_request = length;
        wait (core_reset_request == 0);
        queue_activations();
        clocks(delay);
        start_near_core_reset();
        run_case("shape_1x1x1");
      end
    end
    hold_in_reset = 1'b0;
    $display("START around the end of rst_n: %0d layers ran, %0d starts refused (%0d after the rise), %0d discarded",
             starts_run, starts_refused, starts_refused_after_rise, starts_discarded - starts_refused);
    $display("START after the rise of rst_n: refused up to %0d clk cycles after it, run from %0d",
             latest_refused, earliest_run);
    if (starts_run == 0 || starts_refused_after_rise == 0 || starts_refused == starts_refused_after_rise)
      fail("bench: the STARTs around the end of rst_n missed the reset, the refusal window or the runs");

    // rst_n at random points of random layers, then the same layer again
    for (int i = 0; i < 6; i++) begin
      load_case($sformatf("random_%02d", 2 * i + 1));
      write_register(SHAPE, shape_word(case_rows, case_columns, case_channels));
      ready_mode = OFFER_RANDOM;
      ready_percent = 60;
      queue_activations();
      start_layer();
      clocks($urandom_range(4 * case_planned, 1));
      core_reset();
      wait_idle(1'b0, 5000);
      flush_inputs();
      flush_results();
      ready_mode = OFFER_FULL;
      run_case(case_name);
    end

    // reads from the end of rst_n until BUSY falls, then a layer
    core_reset();
    wait_busy_after_core_reset();
    $display("STATUS after rst_n: BUSY read 0 at %0d clk cycles after the rise", busy_clear_after);
    $display("result beats of aborted layers discarded: %0d", results_discarded);
    run_case("shape_2x2x20");
  endtask

  // ---------------------------------------------------------------------------
  // hresetn alone, and both resets together
  // ---------------------------------------------------------------------------
  task automatic test_fabric_reset();
    longint accepted;
    longint received;
    int     first;
    int     second;
    logic [31:0] shape;

    // mid-layer: the layer completes and BUSY stays high until it does
    load_case("shape_3x6x64");
    ensure_weights();
    expect_refused(shape_word(0, 0, 0), "an empty shape");
    shape = shape_word(case_rows, case_columns, case_channels);
    write_register(SHAPE, shape);
    queue_activations();
    start_layer();
    wait (layer_running);
    clocks(50);
    // the first read is in flight or waits, the second follows hresetn at once
    first  = ahb_submit(1'b0, STATUS, '0);
    second = ahb_submit(1'b0, SHAPE, '0);
    fabric_reset();
    ahb_wait(second);
    if (!ahb_dropped[first % 256] && (ahb_error[first % 256] || ahb_read_data[first % 256] !== 32'h1))
      fail($sformatf("STATUS in the first cycle after hresetn reads 0x%08x", ahb_read_data[first % 256]));
    if (ahb_dropped[second % 256] || ahb_error[second % 256])
      fail("read after hresetn did not complete with OKAY");
    if (ahb_read_data[second % 256] !== shape) fail("SHAPE not kept through hresetn");
    expect_register(STATUS, 32'h1, "STATUS after hresetn in a layer");
    wait_idle();
    check_layer_complete();
    expect_register(STATUS, 32'h0, "STATUS after the layer");

    // hresetn at random points of random layers
    for (int i = 0; i < 6; i++) begin
      load_case($sformatf("random_%02d", 2 * i));
      write_register(SHAPE, shape_word(case_rows, case_columns, case_channels));
      ready_mode = OFFER_RANDOM;
      ready_percent = 60;
      queue_activations();
      start_layer();
      hclocks($urandom_range(2 * case_planned, 1));
      fabric_reset();
      wait_idle();
      check_layer_complete();
      ready_mode = OFFER_FULL;
    end

    // a write in the first cycle after hresetn
    fabric_reset_request = FABRIC_RESET;
    wait (fabric_reset_request == 0);
    void'(ahb_submit(1'b1, SHAPE, shape_word(1, 15, 3)));
    wait (hresetn === 1'b1);
    expect_register(SHAPE, shape_word(1, 15, 3), "SHAPE written in the first cycle after hresetn");

    // START in the first cycle after hresetn
    load_case("shape_1x15x3");
    fabric_reset_request = FABRIC_RESET;
    wait (fabric_reset_request == 0);
    queue_activations();
    start_layer();
    wait_idle();
    check_layer_complete();

    // both resets together in a layer, at their minimum lengths
    load_case("before_6x6x16");
    write_register(SHAPE, shape_word(case_rows, case_columns, case_channels));
    queue_activations();
    start_layer();
    wait (layer_running);
    clocks(37);
    core_reset_flush = 1'b1;
    core_reset_request = CORE_RESET;
    fabric_reset_request = FABRIC_RESET;
    wait (core_reset_request == 0 && fabric_reset_request == 0);
    wait (core_ready && hresetn === 1'b1);
    wait_idle(1'b0, 5000);
    expect_register(STATUS, 32'h0, "STATUS after both resets");
    run_case("before_6x6x16");

    // both resets in an idle engine, then a start as soon as BUSY reads 0
    core_reset_request = CORE_RESET;
    fabric_reset_request = FABRIC_RESET;
    wait (core_reset_request == 0 && fabric_reset_request == 0);
    wait (core_ready && hresetn === 1'b1);
    wait_busy_after_core_reset();
    run_case("shape_2x2x8");

    // hresetn in each hclk cycle of a start handshake
    starts_run = 0;
    starts_discarded = 0;
    for (int delay = 0; delay < 40; delay++) begin
      load_case("shape_1x1x1");
      write_register(SHAPE, shape_word(case_rows, case_columns, case_channels));
      queue_activations();
      accepted = act_accepted;
      received = results_received;
      first = ahb_submit(1'b1, CTRL, 32'h1);
      act_allowed += case_beats;
      queue_results();
      hclocks(delay);

      // a START completed before hresetn runs, and BUSY reads 1 from the first transfer after it
      fabric_reset_request = FABRIC_RESET;
      wait (fabric_reset_request == 0);
      second = ahb_submit(1'b0, STATUS, '0);
      ahb_wait(second);
      if (ahb_completed > first && !ahb_dropped[first % 256]) begin
        if (expected_queue.size() != 0 && ahb_read_data[second % 256] !== 32'h1)
          fail($sformatf("STATUS in the first cycle after hresetn reads 0x%08x in a layer",
                         ahb_read_data[second % 256]));
        wait_idle();
        check_layer_complete();
        starts_run++;
      end else begin
        settle_start(accepted, received, 150);
        if (last_start_ran) fail("a START cut by hresetn ran a layer");
      end
      expect_register(STATUS, 32'h0, "STATUS after hresetn in a start handshake");
    end
    $display("hresetn in a start handshake: %0d layers ran, %0d starts discarded", starts_run, starts_discarded);
    run_case("shape_2x2x20");
  endtask

  // ---------------------------------------------------------------------------
  // rst_n in each clk cycle of a start handshake
  // ---------------------------------------------------------------------------
  task automatic test_handshake();
    longint start;
    longint received;
    int     early;
    int     midway;
    int     late;
    int     length;
    logic [31:0] status;

    // handshake length: START to BUSY falling
    load_case("shape_1x1x1");
    ensure_weights();
    write_register(SHAPE, shape_word(case_rows, case_columns, case_channels));
    queue_activations();
    start = cycle;
    start_layer();
    wait_idle();
    check_layer_complete();
    length = int'(cycle - start) + 4;
    $display("handshake of a 1x1x1 layer: %0d clk cycles", length);
    early = 0;
    midway = 0;
    late = 0;

    for (int delay = 0; delay < length; delay++) begin
      received = results_received;
      queue_activations();
      void'(ahb_submit(1'b1, CTRL, 32'h1));
      ahb_wait(ahb_submitted - 1);
      act_allowed += case_beats;
      queue_results();
      clocks(delay);
      core_reset();
      wait_idle(1'b0, 5000);
      flush_inputs();
      flush_results();
      if (results_received == received) early++;
      else if (results_received == received + case_results) late++;
      else midway++;
      read_register(STATUS, status);
      if (status !== 32'h0) fail($sformatf("STATUS after rst_n in a start handshake reads 0x%08x", status));
      run_case("shape_1x1x1");
    end
    $display("rst_n in a start handshake: %0d before any result, %0d during the results, %0d after them",
             early, midway, late);
    $display("result beats of aborted layers discarded: %0d", results_discarded);
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================
  string   test_name;
  realtime watchdog_ns = 200000.0;

  initial begin : main_sequence
    logic [31:0] info;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";

    // both resets from time zero; INFO is read in the first cycle after hresetn
    fabric_reset_length = 4;
    core_reset_length = 10;
    read_register(INFO, info);
    group = int'(info[3:0]);
    wait (core_ready);
    wait_busy_after_core_reset();

    case (test_name)
      "workload":     test_workload();
      "sparse":       test_sparse();
      "partial":      test_partial();
      "idle":         test_idle();
      "pressure":     test_pressure();
      "shapes":       test_shapes();
      "patterns":     test_patterns();
      "weights":      test_weights();
      "registers":    test_registers();
      "core_reset":   test_core_reset();
      "fabric_reset": test_fabric_reset();
      "handshake":    test_handshake();
      default:        fail({"unknown test ", test_name});
    endcase

    // nothing more comes out
    clocks(100);
    if (expected_queue.size() != 0 || act_queue.size() != 0 || wgt_queue.size() != 0)
      fail("stream work left at the end of the run");
    finish_run();
  end

  initial begin : watchdog
    #(watchdog_ns);
    fail("watchdog: the run did not end");
    finish_run();
  end

endmodule
