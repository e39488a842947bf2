--- a/tb/tce_tb.sv
+++ b/tb/tce_tb.sv
@@ -13,6 +13,8 @@
   localparam logic [11:0] STATUS         = 12'h004;
   localparam logic [11:0] SHAPE          = 12'h008;
   localparam logic [11:0] INFO           = 12'h00C;
+  localparam logic [11:0] NONZERO        = 12'h010;
+  localparam logic [11:0] CYCLES         = 12'h014;
   localparam logic [2:0]  WORD           = 3'b010;
   localparam logic [1:0]  IDLE           = 2'b00;
   localparam logic [1:0]  NONSEQ         = 2'b10;
@@ -28,6 +30,12 @@
   localparam int          CORE_RESET     = 8;
   localparam int          FABRIC_RESET   = 3;
 
+  // res_tready hold of the pressure run, long enough to carry CYCLES past 2^14
+  localparam int          LONG_HOLD      = 20000;
+
+  // Reads after each START of the change edge check, past the end of a 2x2x8 layer
+  localparam int          EDGE_READS     = 96;
+
   // Throughput bounds of the specification
   localparam real         MIN_MACS_PER_CYCLE    = 250.0;
   localparam real         MIN_SPARSE_EFFICIENCY = 95.0;
@@ -231,6 +239,122 @@
     return ((2 * by + lane / 2) << 6) | (2 * bx + lane % 2);
   endfunction
 
+  // Nonzero activations of the loaded case, from its act_ beats
+  function automatic int nonzero_in_case();
+    int count;
+    count = 0;
+    for (int n = 0; n < case_rows * case_columns * case_channels; n++)
+      if (case_act[n / 8][8 * (n % 8) +: 8] != 8'd0) count++;
+    return count;
+  endfunction
+
+  // ===========================================================================
+  // Layer counts: what NONZERO and CYCLES must read
+  // ===========================================================================
+  // A pair holds NONZERO in bits 45:32 and CYCLES in bits 31:0. A read with
+  // BUSY at 1 returns an entry of counts_shown. Once a layer has ended at the
+  // ports, counts_next holds its pair, and it becomes counts_shown when a
+  // STATUS read finds BUSY at 0. Two entries stand where a reset leaves
+  // either pair legal, and reads narrow them down.
+  typedef logic [45:0] counts_t;
+
+  counts_t counts_shown [$];
+  counts_t counts_next [$];
+  int      layer_nonzero [0:255];
+  int      layer_planned_nonzero [0:255];
+  int      fabric_resets = 0;
+  int      start_fabric_resets = 0;
+  longint  layers_counted = 0;
+  longint  counts_reads = 0;
+  counts_t counts_latest = '0;
+  int      uncertain_reported = 0;
+  int      uncertain_kept = 0;
+
+  function automatic counts_t counts_pair(longint nonzero, longint cycles);
+    return {14'(nonzero), 32'(cycles)};
+  endfunction
+
+  function automatic string counter_name(logic [11:0] address);
+    if (address == NONZERO) return "NONZERO";
+    return "CYCLES";
+  endfunction
+
+  function automatic string counts_text(counts_t counts);
+    return $sformatf("NONZERO %0d CYCLES %0d", counts[45:32], counts[31:0]);
+  endfunction
+
+  function automatic void counts_add(ref counts_t list [$], input counts_t counts);
+    foreach (list[i]) if (list[i] == counts) return;
+    list.push_back(counts);
+  endfunction
+
+  // res_tlast beat of a layer taken. A layer whose START came before the last
+  // hresetn is not reported, nor is one cut by rst_n.
+  function automatic void counts_layer_done(int layer, longint cycles, bit aborted, bit uncertain);
+    counts_t counts;
+    layers_counted++;
+    if (layer_nonzero[layer % 256] != layer_planned_nonzero[layer % 256])
+      fail($sformatf("bench: layer %0d sent %0d nonzero activations, its case file says %0d", layer,
+                     layer_nonzero[layer % 256], layer_planned_nonzero[layer % 256]));
+    if (start_fabric_resets != fabric_resets || aborted) return;
+    if (counts_next.size() != 0) fail("bench: a layer ended before BUSY was seen to fall after the last one");
+    counts = counts_pair(layer_nonzero[layer % 256], cycles);
+    counts_latest = counts;
+    counts_next.delete();
+    if (uncertain) foreach (counts_shown[i]) counts_add(counts_next, counts_shown[i]);
+    counts_add(counts_next, counts);
+  endfunction
+
+  // rst_n fell before BUSY fell: the last layer's pair may or may not be taken
+  function automatic void counts_core_reset();
+    if (counts_next.size() != 0) foreach (counts_shown[i]) counts_add(counts_next, counts_shown[i]);
+  endfunction
+
+  function automatic void counts_fabric_reset();
+    fabric_resets++;
+    counts_shown.delete();
+    counts_shown.push_back(counts_pair(0, 0));
+    counts_next.delete();
+  endfunction
+
+  function automatic void counts_busy_fell();
+    if (counts_next.size() == 0) return;
+    counts_shown = counts_next;
+    counts_next.delete();
+  endfunction
+
+  // One read of NONZERO or CYCLES. busy is the BUSY bit in its data phase, or
+  // -1 where it lies between a STATUS read of 1 and one of 0. A read with a
+  // known BUSY narrows counts_shown to the pairs that it matches.
+  function automatic void counts_check(logic [11:0] address, logic [31:0] data, int busy, string what);
+    counts_t     candidates [$];
+    counts_t     kept [$];
+    string       allowed;
+    string       state;
+    logic [31:0] value;
+    counts_reads++;
+    candidates = counts_shown;
+    if (busy < 0) foreach (counts_next[i]) counts_add(candidates, counts_next[i]);
+    allowed = "";
+    foreach (candidates[i]) begin
+      value = address == NONZERO ? 32'(candidates[i][45:32]) : candidates[i][31:0];
+      if (data === value) kept.push_back(candidates[i]);
+      allowed = {allowed, i == 0 ? "" : " or ", $sformatf("%0d", value)};
+    end
+    if (kept.size() == 0) begin
+      if (busy < 0) state = "falling";
+      else state = $sformatf("%0d", busy);
+      fail($sformatf("%s: %s reads %0d (0x%08x) with BUSY %s, expected %s", what, counter_name(address), data,
+                     data, state, allowed));
+    end else if (busy >= 0) begin
+      if (counts_shown.size() > 1 && kept.size() == 1) begin
+        if (kept[0] == counts_latest) uncertain_reported++;
+        else uncertain_kept++;
+      end
+      counts_shown = kept;
+    end
+  endfunction
+
   // ===========================================================================
   // Core-side agents (clk): act_ and wgt_ masters, res_ slave, rst_n
   // ===========================================================================
@@ -269,6 +393,12 @@
   bit           layer_running = 1'b0;
   longint       progress_cycle = 0;
   bit           hold_in_reset = 1'b0;
+  bit           long_hold = 1'b0;
+
+  // Layer window at the ports, from the first edge with act_tready high to the
+  // edge that takes the res_tlast beat, both counted
+  bit           window_running = 1'b0;
+  longint       window_cycles = 0;
 
   // Reset state
   int           core_reset_request = 0;
@@ -297,6 +427,7 @@
   function automatic void flush_results();
     expected_queue.delete();
     expected_tag.delete();
+    window_running = 1'b0;
     layer_running = 1'b0;
     layer_beat = 0;
     ready_low = 0;
@@ -314,6 +445,7 @@
     end
     aborted_results = 0;
     aborting = 1'b0;
+    window_running = 1'b0;
     layer_running = 1'b0;
     layer_beat = 0;
     ready_low = 0;
@@ -336,6 +468,7 @@
     logic         held;
     logic [512:0] held_beat;
     logic [512:0] expected;
+    logic         ready_seen;
     bit           next_low;
     bit           ready_defined;
     bit           valid_defined;
@@ -360,6 +493,7 @@
     res_fire   = 1'b0;
     seen_data  = '0;
     seen_last  = 1'b0;
+    ready_seen = 1'b0;
     for (int i = 0; i <= MAX_RESULTS; i++) stall_at[i] = 0;
 
     // The design's own assertions hold only once the power-up reset has
@@ -377,6 +511,14 @@
         power_up = 1'b0;
       end
 
+      // layer window
+      if (window_running) begin
+        window_cycles++;
+      end else if (ready_seen && core_ready) begin
+        window_running = 1'b1;
+        window_cycles = 1;
+      end
+
       // act_ handshake
       if (act_fire) begin
         void'(act_queue.pop_front());
@@ -409,10 +551,13 @@
         if (expected_queue.size() == 0) begin
           fail("res_ beat with no result expected");
         end else if (aborted_results > 0) begin
-          void'(expected_queue.pop_front());
-          void'(expected_tag.pop_front());
+          expected = expected_queue.pop_front();
+          tag = expected_tag.pop_front();
           aborted_results--;
           results_discarded++;
+          // a res_tlast beat at the first edge after rst_n falls may be reported, a later one is not
+          if (expected[512] && window_running) counts_layer_done(tag >> 16, window_cycles, since_core_reset >= 2, 1'b1);
+          if (expected[512]) window_running = 1'b0;
         end else begin
           expected = expected_queue.pop_front();
           tag = expected_tag.pop_front();
@@ -434,8 +579,12 @@
             done_time = $realtime;
             layer_running = 1'b0;
             layer_beat = 0;
+            if (!window_running) fail($sformatf("layer %0d: res_tlast beat with act_tready never high", tag >> 16));
+            counts_layer_done(tag >> 16, window_cycles, 1'b0, 1'b0);
+            window_running = 1'b0;
           end else if (stall_at[layer_beat] > 0) begin
             ready_low = stall_at[layer_beat];
+            long_hold = ready_low > STALL_LIMIT;
           end
         end
       end
@@ -444,7 +593,7 @@
       if (aborting && since_core_reset >= RESULT_RESET_EDGE) drop_aborted_results();
 
       // no progress while work is pending
-      if (!stream_work_pending() || !core_ready) progress_cycle = cycle;
+      if (!stream_work_pending() || !core_ready || (long_hold && ready_low > 0)) progress_cycle = cycle;
       if (cycle - progress_cycle > STALL_LIMIT) begin
         fail($sformatf("no stream progress for %0d cycles: %0d act beats, %0d weight words, %0d results pending",
                        STALL_LIMIT, act_queue.size(), wgt_queue.size(), expected_queue.size()));
@@ -505,6 +654,7 @@
         if (core_reset_flush) flush_inputs();
         aborted_results = expected_queue.size();
         aborting = 1'b1;
+        counts_core_reset();
       end
 
       // sample what the design sees at the next edge; at power-up a port counts
@@ -516,6 +666,7 @@
       res_fire  = valid_defined && res_tvalid === 1'b1 && res_tready === 1'b1;
       seen_data = res_tdata;
       seen_last = res_tlast;
+      ready_seen = act_tready === 1'b1;
 
       // ready and valid are low while the internal reset is asserted
       if (since_core_reset >= READY_RESET_EDGE && since_core_reset <= core_reset_length + CORE_RESET_END
@@ -564,6 +715,8 @@
   bit          ahb_error [0:255];
   bit          ahb_dropped [0:255];
   longint      ahb_done_cycle [0:255];
+  longint      ahb_done_hcycle [0:255];
+  longint      hcycle = 0;
   bit          ahb_done_in_core_reset [0:255];
   int          fabric_reset_request = 0;
   int          fabric_reset_length = 4;
@@ -575,6 +728,7 @@
     ahb_error[number % 256]      = error;
     ahb_dropped[number % 256]    = dropped;
     ahb_done_cycle[number % 256] = cycle;
+    ahb_done_hcycle[number % 256] = hcycle;
     ahb_done_in_core_reset[number % 256] = !rst_n;
     ahb_completed = number + 1;
   endfunction
@@ -648,6 +802,8 @@
         if (bus_ready === 1'b1 || data_cycles > 4) begin
           ahb_complete(data_number, bus_read_data, bus_response === 1'b1, 1'b0);
           data_valid = 1'b0;
+          if (data_phase.write && data_phase.size == WORD && data_phase.address == CTRL && data_phase.data[0])
+            start_fabric_resets = fabric_resets;
         end
       end else if (bus_ready !== 1'b1 && core_ready) begin
         fail("ahb_hreadyout low with no transfer in its data phase");
@@ -694,6 +850,7 @@
 
     forever begin
       @(posedge hclk);
+      hcycle++;
       #(HCLK_PERIOD * DRIVE_DELAY);
       drive_bus();
 
@@ -703,6 +860,7 @@
         fabric_reset_length = fabric_reset_request;
         fabric_reset_request = 0;
         fabric_reset_edges = 0;
+        counts_fabric_reset();
       end
       bus_ready     = ahb_hreadyout;
       bus_response  = ahb_hresp;
@@ -758,6 +916,90 @@
     if (data !== expected) fail($sformatf("%s: 0x%03x reads 0x%08x, expected 0x%08x", what, address, data, expected));
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Watched reads of STATUS, NONZERO and CYCLES
+  // ---------------------------------------------------------------------------
+  // Reads are checked in bus order by one process. BUSY only falls while a
+  // watch runs, so a counter read before a STATUS read of 1 had BUSY at 1, one
+  // after a STATUS read of 0 had BUSY at 0, and one between the two may
+  // return either pair.
+  int          watch_number [$];
+  logic [11:0] watch_address [$];
+  int          watch_unchecked = 0;
+  int          unsure_number [$];
+  logic [11:0] unsure_address [$];
+  bit          watch_low = 1'b0;
+  string       watch_what = "";
+
+  task automatic watch_begin(string what);
+    unsure_number.delete();
+    unsure_address.delete();
+    watch_low = 1'b0;
+    watch_what = what;
+  endtask
+
+  function automatic int watch_submit(logic [11:0] address);
+    int number;
+    number = ahb_submit(1'b0, address, '0);
+    watch_number.push_back(number);
+    watch_address.push_back(address);
+    watch_unchecked++;
+    return number;
+  endfunction
+
+  task automatic watch_end();
+    wait (watch_unchecked == 0);
+    if (unsure_number.size() != 0) fail("bench: watch ended with counter reads not placed against BUSY");
+  endtask
+
+  initial begin : counts_watch
+    int          number;
+    logic [11:0] address;
+    logic [31:0] data;
+    int          busy;
+    forever begin
+      @(posedge hclk);
+      #(HCLK_PERIOD / 2.0);
+      while (watch_number.size() != 0 && ahb_completed > watch_number[0]) begin
+        number = watch_number.pop_front();
+        address = watch_address.pop_front();
+        data = ahb_read_data[number % 256];
+        if (ahb_dropped[number % 256] || ahb_error[number % 256]) begin
+          watch_unchecked--;
+          continue;
+        end
+        if (address != STATUS && !watch_low) begin
+          unsure_number.push_back(number);
+          unsure_address.push_back(address);
+        end else if (address != STATUS) begin
+          counts_check(address, data, 0, watch_what);
+        end else begin
+          // place the counter reads that wait for this STATUS read
+          busy = data[0] === 1'b1 ? 1 : -1;
+          if (busy == 1 && watch_low) fail($sformatf("%s: BUSY reads 1 again with no START", watch_what));
+          while (unsure_number.size() != 0) begin
+            counts_check(unsure_address[0], ahb_read_data[unsure_number[0] % 256], busy, watch_what);
+            void'(unsure_number.pop_front());
+            void'(unsure_address.pop_front());
+          end
+          if (busy < 0 && !watch_low) counts_busy_fell();
+          if (busy < 0) watch_low = 1'b1;
+        end
+        watch_unchecked--;
+      end
+    end
+  end
+
+  // STATUS, NONZERO, CYCLES and STATUS back to back
+  task automatic check_counts(string what);
+    watch_begin(what);
+    void'(watch_submit(STATUS));
+    void'(watch_submit(NONZERO));
+    void'(watch_submit(CYCLES));
+    void'(watch_submit(STATUS));
+    watch_end();
+  endtask
+
   // ===========================================================================
   // Resets and waiting
   // ===========================================================================
@@ -815,6 +1057,8 @@
     layer_rows = case_rows;
     layer_columns = case_columns;
     layer_beat = 0;
+    layer_nonzero[layer_number % 256] = nonzero_in_case();
+    layer_planned_nonzero[layer_number % 256] = case_nonzero;
     for (int i = 0; i < case_results; i++) begin
       expected_queue.push_back({i == case_results - 1, case_res[i]});
       expected_tag.push_back(((layer_number % 256) << 16) | i);
@@ -843,19 +1087,40 @@
                      ahb_read_data[first % 256], ahb_read_data[second % 256]));
   endtask
 
+  // STATUS, NONZERO, STATUS and CYCLES, at times behind a transfer to another slave
+  task automatic poll_group(output int first, output int second);
+    if ($urandom_range(3) == 0) void'(foreign_transfer());
+    for (int i = 0; i < 4; i++) begin
+      int number;
+      number = watch_submit(i == 1 ? NONZERO : i == 3 ? CYCLES : STATUS);
+      if (i == 0) first = number;
+      if (i == 2) second = number;
+    end
+  endtask
+
+  longint idle_cycle = 0;
+
   // Polls STATUS back to back until BUSY reads 0. BUSY must fall within 10 hclk
-  // cycles (25 clk cycles, 3 more for the read) of the res_tlast beat.
-  task automatic wait_idle(bit results_first = 1'b1, int limit = 200000);
+  // cycles (25 clk cycles, 3 more for the read) of the res_tlast beat. The
+  // counters are read between the polls, and twice more once BUSY is 0.
+  task automatic poll_until_idle(bit results_first, int limit);
     int     first;
     int     second;
+    int     next_first;
+    int     next_second;
     longint deadline;
     bit     idle;
     deadline = cycle + limit;
     idle = 1'b0;
-    while (!idle) begin
-      if ($urandom_range(3) == 0) void'(foreign_transfer());
-      first  = ahb_submit(1'b0, STATUS, '0);
-      second = ahb_submit(1'b0, STATUS, '0);
+    watch_begin(results_first ? $sformatf("layer %0d", layer_number) : "after a start cut by a reset");
+    for (int round = 0; !idle; round++) begin
+      // the next group is queued before the last one ends, so that a read comes in every hclk cycle
+      poll_group(next_first, next_second);
+      if (round == 0) begin
+        first = next_first;
+        second = next_second;
+        continue;
+      end
       ahb_wait(second);
       for (int i = 0; i < 2; i++) begin
         logic [31:0] status;
@@ -863,6 +1128,7 @@
         number = i == 0 ? first : second;
         status = ahb_read_data[number % 256];
         if (status[0] === 1'b0) begin
+          if (!idle) idle_cycle = ahb_done_cycle[number % 256];
           idle = 1'b1;
           if (results_first && expected_queue.size() != 0)
             fail($sformatf("STATUS reads idle with %0d results of the layer still to come", expected_queue.size()));
@@ -877,9 +1143,34 @@
         fail("STATUS BUSY did not fall");
         finish_run();
       end
+      first = next_first;
+      second = next_second;
     end
+    for (int i = 0; i < 5; i++) void'(watch_submit(i == 4 ? STATUS : i % 2 == 0 ? NONZERO : CYCLES));
+    watch_end();
+  endtask
+
+  // The polling runs in a process of its own, so that its code is built once
+  // rather than at each of the many calls.
+  bit idle_request = 1'b0;
+  bit idle_results_first = 1'b1;
+  int idle_limit = 0;
+
+  task automatic wait_idle(bit results_first = 1'b1, int limit = 200000);
+    idle_results_first = results_first;
+    idle_limit = limit;
+    idle_request = 1'b1;
+    wait (!idle_request);
   endtask
 
+  initial begin : idle_poll
+    forever begin
+      wait (idle_request);
+      poll_until_idle(idle_results_first, idle_limit);
+      idle_request = 1'b0;
+    end
+  end
+
   task automatic check_layer_complete();
     if (expected_queue.size() != 0) fail($sformatf("%0d results of layer %s missing", expected_queue.size(), case_name));
     if (act_queue.size() != 0) fail($sformatf("%0d act_ beats of layer %s not taken", act_queue.size(), case_name));
@@ -1150,6 +1441,7 @@
     if (act_accepted != activations || wgt_accepted != words || results_received != received)
       fail("stream traffic while idle");
     expect_register(STATUS, 32'h0, "STATUS after idle");
+    check_counts("after idle");
     $display("FIGURE idle_token_duty_pct %0.3f", 100.0 * (act_accepted - activations) * 8 / length);
     $display("FIGURE idle_start_ns %0.3f", start_time);
     $display("FIGURE idle_end_ns %0.3f", start_time + length * clk_period);
@@ -1178,6 +1470,14 @@
     pressure_case("shape_15x1x13", 50, 40);
     clear_stalls();
     ready_mode = OFFER_FULL;
+
+    // res_tready held low for LONG_HOLD cycles in the middle of a layer
+    stall_at[8] = LONG_HOLD;
+    run_case("shape_2x2x20");
+    clear_stalls();
+    if (counts_shown.size() != 1 || counts_shown[0][31:0] < 32'd16384)
+      fail("bench: the layer held by res_tready did not reach 2^14 cycles");
+    else $display("layer held by res_tready: %s", counts_text(counts_shown[0]));
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1304,6 +1604,7 @@
 
     // reset values and read-only fields
     expect_register(STATUS, 32'h0, "STATUS after reset");
+    check_counts("after reset");
     expect_register(CTRL, 32'h0, "CTRL");
     read_register(INFO, data);
     if (data !== 32'(group) || group < 6 || group > 12) fail($sformatf("INFO reads 0x%08x", data));
@@ -1325,7 +1626,7 @@
     // other offsets
     for (int i = 0; i < 6; i++) begin
       logic [11:0] address;
-      address = i == 0 ? 12'h010 : i == 1 ? 12'h014 : i == 2 ? 12'h100 : i == 3 ? 12'h7FC : i == 4 ? 12'h808 : 12'hFFC;
+      address = i == 0 ? 12'h018 : i == 1 ? 12'h01C : i == 2 ? 12'h100 : i == 3 ? 12'h7FC : i == 4 ? 12'h808 : 12'hFFC;
       write_register(address, 32'hFFFF_FFFF);
       expect_register(address, 32'h0, "unmapped offset");
     end
@@ -1351,6 +1652,7 @@
       expect_error(1'b0, SHAPE, 32'h0, 3'(size));
       expect_error(1'b1, CTRL, 32'h1, 3'(size));
       expect_error(1'b0, INFO, 32'h0, 3'(size));
+      expect_error(1'b0, size % 2 == 0 ? NONZERO : CYCLES, 32'h0, 3'(size));
     end
     expect_register(SHAPE, shape_word(2, 2, 8), "SHAPE after non-word writes");
     clocks(40);
@@ -1367,6 +1669,9 @@
     queue_activations();
     start_layer();
     wait (layer_running);
+    write_register(NONZERO, 32'hFFFF_FFFF);
+    write_register(CYCLES, 32'hFFFF_FFFF);
+    expect_register(STATUS, 32'h1, "STATUS after writes to NONZERO and CYCLES while busy");
     write_register(CTRL, 32'h1);
     expect_register(STATUS, 32'h3, "STATUS after a START while busy");
     write_register(STATUS, 32'h2);
@@ -1380,6 +1685,25 @@
     expect_register(STATUS, 32'h2, "STATUS after the layer");
     write_register(STATUS, 32'h2);
 
+    // NONZERO and CYCLES ignore writes, and the offsets beside them and their aliases read 0
+    for (int i = 0; i < 4; i++) write_register(i % 2 == 0 ? NONZERO : CYCLES, i < 2 ? 32'hFFFF_FFFF : 32'h0);
+    expect_register(STATUS, 32'h0, "STATUS after writes to NONZERO and CYCLES");
+    check_counts("after writes to NONZERO and CYCLES");
+    for (int i = 0; i < 8; i++) begin
+      logic [11:0] address;
+      address = i == 0 ? 12'h018 : i == 1 ? 12'h01C : i == 2 ? 12'h030 : i == 3 ? 12'h034 :
+                i == 4 ? 12'h090 : i == 5 ? 12'h114 : i == 6 ? 12'h410 : 12'h814;
+      write_register(address, 32'hFFFF_FFFF);
+      expect_register(address, 32'h0, "offset beside or aliasing NONZERO and CYCLES");
+    end
+    expect_register(STATUS, 32'h0, "STATUS after writes beside NONZERO and CYCLES");
+    check_counts("after writes beside NONZERO and CYCLES");
+
+    // a refused START changes neither
+    expect_refused(shape_word(0, 4, 8), "HEIGHT 0");
+    check_counts("after a refused START");
+    write_register(STATUS, 32'h2);
+
     // a write of CTRL with START clear starts nothing
     write_register(CTRL, 32'hFFFF_FFFE);
     clocks(40);
@@ -1397,17 +1721,49 @@
     logic [31:0] status;
     longint      after;
     int          number;
+    watch_begin("after rst_n");
     do begin
-      number = ahb_submit(1'b0, STATUS, '0);
+      number = watch_submit(STATUS);
+      void'(watch_submit(NONZERO));
+      void'(watch_submit(CYCLES));
       ahb_wait(number);
       status = ahb_read_data[number % 256];
       after = ahb_done_cycle[number % 256] - core_release_cycle;
       if (status[1] !== 1'b0 || (status[0] !== 1'b0 && after >= busy_reset_cycles()))
         fail($sformatf("STATUS reads 0x%08x %0d clk cycles after rst_n rose", status, after));
     end while (status[0] === 1'b1 && after < 1000);
+    watch_end();
     busy_clear_after = after;
   endtask
 
+  // NONZERO and CYCLES read back to back from the fall of rst_n until BUSY has
+  // fallen. A core reset alone keeps them, the first hclk cycle after it included.
+  task automatic read_counts_across_core_reset();
+    int numbers [$];
+    bit before_rise;
+    bit after_rise;
+    if (counts_shown.size() != 1 || counts_next.size() != 0) fail("bench: counts not settled before rst_n");
+    core_reset_flush = 1'b1;
+    core_reset_request = CORE_RESET;
+    wait (core_reset_request == 0);
+    for (int i = 0; i < 40; i++) numbers.push_back(ahb_submit(1'b0, i % 2 == 0 ? NONZERO : CYCLES, '0));
+    ahb_wait(numbers[$]);
+    before_rise = 1'b0;
+    after_rise = 1'b0;
+    foreach (numbers[i]) begin
+      int number;
+      number = numbers[i] % 256;
+      counts_check(i % 2 == 0 ? NONZERO : CYCLES, ahb_read_data[number], 1, "across rst_n");
+      if (i > 0 && ahb_done_hcycle[number] != ahb_done_hcycle[numbers[i - 1] % 256] + 1)
+        fail("bench: reads across rst_n not back to back");
+      if (ahb_done_in_core_reset[number]) before_rise = 1'b1;
+      else if (before_rise) after_rise = 1'b1;
+    end
+    if (!before_rise || !after_rise) fail("bench: reads across rst_n missed the reset or its end");
+    wait (core_ready);
+    wait_busy_after_core_reset();
+  endtask
+
   // ---------------------------------------------------------------------------
   // rst_n alone
   // ---------------------------------------------------------------------------
@@ -1415,6 +1771,10 @@
     longint accepted;
     longint received;
 
+    // a completed layer, whose counts each core reset below must keep
+    run_case("shape_3x6x64");
+    read_counts_across_core_reset();
+
     // mid-traffic: results streaming under back-pressure
     load_case("shape_3x6x64");
     ensure_weights();
@@ -1488,6 +1848,7 @@
     clocks(300);
     if (act_accepted != accepted || results_received != received) fail("a START refused in rst_n ran a layer");
     expect_register(STATUS, 32'h2, "STATUS after a START refused in rst_n");
+    check_counts("after a START refused in rst_n");
     flush_inputs();
     write_register(STATUS, 32'h2);
     run_case("shape_2x2x8");
@@ -1552,9 +1913,12 @@
     longint received;
     int     first;
     int     second;
+    int     counts;
     logic [31:0] shape;
 
-    // mid-layer: the layer completes and BUSY stays high until it does
+    // mid-layer: the layer completes and BUSY stays high until it does. It is
+    // not reported, and the counts of the layer before read 0 from the reset on.
+    run_case("shape_3x6x64");
     load_case("shape_3x6x64");
     ensure_weights();
     expect_refused(shape_word(0, 0, 0), "an empty shape");
@@ -1567,8 +1931,14 @@
     // the first read is in flight or waits, the second follows hresetn at once
     first  = ahb_submit(1'b0, STATUS, '0);
     second = ahb_submit(1'b0, SHAPE, '0);
+    counts = ahb_submit(1'b0, NONZERO, '0);
+    void'(ahb_submit(1'b0, CYCLES, '0));
     fabric_reset();
-    ahb_wait(second);
+    ahb_wait(counts + 1);
+    for (int i = 0; i < 2; i++)
+      if (ahb_dropped[(counts + i) % 256] || ahb_read_data[(counts + i) % 256] !== 32'h0)
+        fail($sformatf("%s right after hresetn in a layer reads 0x%08x", counter_name(i == 0 ? NONZERO : CYCLES),
+                       ahb_read_data[(counts + i) % 256]));
     if (!ahb_dropped[first % 256] && (ahb_error[first % 256] || ahb_read_data[first % 256] !== 32'h1))
       fail($sformatf("STATUS in the first cycle after hresetn reads 0x%08x", ahb_read_data[first % 256]));
     if (ahb_dropped[second % 256] || ahb_error[second % 256])
@@ -1610,6 +1980,21 @@
     wait_idle();
     check_layer_complete();
 
+    // that layer is reported, and hresetn clears its counts before the first read after it
+    if (counts_shown.size() != 1 || counts_shown[0] == counts_pair(0, 0))
+      fail("bench: the layer started after hresetn left no counts to clear");
+    fabric_reset_request = FABRIC_RESET;
+    wait (fabric_reset_request == 0);
+    first  = ahb_submit(1'b0, NONZERO, '0);
+    second = ahb_submit(1'b0, CYCLES, '0);
+    wait (hresetn === 1'b1);
+    ahb_wait(second);
+    for (int i = 0; i < 2; i++)
+      if (ahb_dropped[(first + i) % 256] || ahb_read_data[(first + i) % 256] !== 32'h0)
+        fail($sformatf("%s in the first cycle after hresetn reads 0x%08x", counter_name(i == 0 ? NONZERO : CYCLES),
+                       ahb_read_data[(first + i) % 256]));
+    check_counts("after hresetn");
+
     // both resets together in a layer, at their minimum lengths
     load_case("before_6x6x16");
     write_register(SHAPE, shape_word(case_rows, case_columns, case_channels));
@@ -1671,6 +2056,85 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // hclk edge at which NONZERO and CYCLES change
+  // ---------------------------------------------------------------------------
+  // A layer runs twice from hresetn, with its START on the same hclk phase,
+  // followed by reads that alternate STATUS with a counter, in the opposite
+  // order in the second run. Both runs take the same cycles, so together they
+  // give BUSY and a counter in every hclk cycle. The counters must read 0 up
+  // to the cycle before BUSY first reads 0 and the layer's pair from that
+  // cycle on.
+  task automatic check_change_edge(string name);
+    int          start [2];
+    int          numbers [2][EDGE_READS];
+    longint      tlast_after [2];
+    int          busy_at [EDGE_READS];
+    logic [31:0] value_at [EDGE_READS];
+    counts_t     layer_counts [2];
+    int          fall;
+    logic [11:0] address;
+    logic [31:0] expected;
+
+    load_case(name);
+    ensure_weights();
+    for (int pass = 0; pass < 2; pass++) begin
+      fabric_reset();
+      write_register(SHAPE, shape_word(case_rows, case_columns, case_channels));
+      queue_activations();
+      queue_results();
+      hclocks(4);
+
+      // submitted after an even hclk edge, before the bus master acts on it
+      do begin
+        @(posedge hclk);
+        #(0.1);
+      end while (hcycle % 2 != 0);
+      start[pass] = ahb_submit(1'b1, CTRL, 32'h1);
+      for (int k = 0; k < EDGE_READS; k++) begin
+        address = (k + pass) % 2 == 0 ? STATUS : (k / 2) % 2 == 0 ? NONZERO : CYCLES;
+        numbers[pass][k] = ahb_submit(1'b0, address, '0);
+      end
+      ahb_wait(start[pass]);
+      act_allowed += case_beats;
+      ahb_wait(numbers[pass][EDGE_READS - 1]);
+
+      for (int k = 0; k < EDGE_READS; k++) begin
+        int number;
+        number = numbers[pass][k] % 256;
+        if (ahb_done_hcycle[number] != ahb_done_hcycle[start[pass] % 256] + k + 1)
+          fail("bench: reads of the change edge check not back to back");
+        if ((k + pass) % 2 == 0) busy_at[k] = int'(ahb_read_data[number][0]);
+        else value_at[k] = ahb_read_data[number];
+      end
+      tlast_after[pass] = done_cycle - ahb_done_cycle[start[pass] % 256];
+      if (counts_next.size() != 1) fail("bench: no counts of the change edge layer");
+      else layer_counts[pass] = counts_next[0];
+      wait_idle();
+      check_layer_complete();
+    end
+    if (tlast_after[0] != tlast_after[1] || layer_counts[0] != layer_counts[1])
+      fail($sformatf("bench: the two runs of the change edge check differ, res_tlast %0d and %0d cycles after START",
+                     tlast_after[0], tlast_after[1]));
+
+    fall = -1;
+    for (int k = 0; k < EDGE_READS; k++) begin
+      if (busy_at[k] == 0 && fall < 0) fall = k;
+      if (fall >= 0 && busy_at[k] != 0)
+        fail($sformatf("change edge: BUSY reads 1 again %0d hclk cycles after START", k + 1));
+    end
+    if (fall <= 0) fail("bench: BUSY did not fall within the reads of the change edge check");
+    for (int k = 0; k < EDGE_READS; k++) begin
+      address = (k / 2) % 2 == 0 ? NONZERO : CYCLES;
+      expected = k < fall ? 32'h0 : address == NONZERO ? 32'(layer_counts[0][45:32]) : layer_counts[0][31:0];
+      if (value_at[k] !== expected)
+        fail($sformatf("change edge of %s: %s reads %0d %0d hclk cycles after START, expected %0d, BUSY 0 from %0d",
+                       name, counter_name(address), value_at[k], k + 1, expected, fall + 1));
+    end
+    $display("change edge of %s: BUSY falls and the counters change %0d hclk cycles after START, %s", name,
+             fall + 1, counts_text(layer_counts[0]));
+  endtask
+
+  // ---------------------------------------------------------------------------
   // rst_n in each clk cycle of a start handshake
   // ---------------------------------------------------------------------------
   task automatic test_handshake();
@@ -1680,6 +2144,7 @@
     int     midway;
     int     late;
     int     length;
+    int     refused;
     logic [31:0] status;
 
     // handshake length: START to BUSY falling
@@ -1691,14 +2156,54 @@
     start_layer();
     wait_idle();
     check_layer_complete();
-    length = int'(cycle - start) + 4;
+    length = int'(idle_cycle - start) + 4;
     $display("handshake of a 1x1x1 layer: %0d clk cycles", length);
+
+    // the change of the counters against BUSY, on two layers of different length
+    check_change_edge("shape_1x1x1");
+    check_change_edge("shape_2x2x8");
+
+    // rst_n falling in each clk cycle before a START completes. A START that
+    // completes before BUSY shows the reset is discarded, one after it is
+    // refused, and the counters read 0 from the hresetn before it either way.
+    load_case("shape_1x1x1");
+    ensure_weights();
+    starts_run = 0;
+    starts_discarded = 0;
+    refused = 0;
+    for (int delay = 0; delay < 8; delay++) begin
+      longint accepted;
+      int     write;
+      run_case("shape_1x1x1");
+      fabric_reset();
+      accepted = act_accepted;
+      received = results_received;
+      queue_activations();
+      queue_results();
+      act_allowed += case_beats;
+      write = ahb_submit(1'b1, CTRL, 32'h1);
+      clocks(delay);
+      core_reset();
+      ahb_wait(write);
+      settle_start(accepted, received, 20);
+      read_register(STATUS, status);
+      if (status[1] === 1'b1) begin
+        refused++;
+        write_register(STATUS, 32'h2);
+      end
+    end
+    $display("rst_n before a START completes: %0d layers ran, %0d starts refused, %0d discarded", starts_run,
+             refused, starts_discarded - refused);
+    if (starts_discarded - refused == 0) fail("bench: no START completed in the first cycles of rst_n");
+
     early = 0;
     midway = 0;
     late = 0;
 
+    // each START follows hresetn, so that counts taken by a discarded start would show
     for (int delay = 0; delay < length; delay++) begin
       received = results_received;
+      fabric_reset();
       queue_activations();
       void'(ahb_submit(1'b1, CTRL, 32'h1));
       ahb_wait(ahb_submitted - 1);
@@ -1730,6 +2235,7 @@
   initial begin : main_sequence
     logic [31:0] info;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    counts_shown.push_back(counts_pair(0, 0));
 
     // both resets from time zero; INFO is read in the first cycle after hresetn
     fabric_reset_length = 4;
@@ -1755,6 +2261,13 @@
       default:        fail({"unknown test ", test_name});
     endcase
 
+    $display("NONZERO and CYCLES: %0d reads checked, %0d layers ended", counts_reads, layers_counted);
+    if (uncertain_reported + uncertain_kept != 0)
+      $display("NONZERO and CYCLES after rst_n between res_tlast and BUSY falling: %0d layers reported, %0d not",
+               uncertain_reported, uncertain_kept);
+    if (counts_reads == 0 || layers_counted == 0) fail("bench: no layer's NONZERO and CYCLES checked");
+    if (counts_next.size() != 0) fail("bench: the counts of the last layer were never read");
+
     // nothing more comes out
     clocks(100);
     if (expected_queue.size() != 0 || act_queue.size() != 0 || wgt_queue.size() != 0)
