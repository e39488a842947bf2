--- a/tb/tce_tb.sv
+++ b/tb/tce_tb.sv
@@ -52,12 +52,31 @@
   // instead of four.
   localparam int          ROW_CHANGE_CYCLES     = 2;
 
-  // Core reset latencies in clk edges, and BUSY's tail in hclk cycles
-  localparam int          READY_RESET_EDGE  = 4;
+  // Core reset latencies in clk edges, and BUSY's tail in hclk cycles. From
+  // release 1.5 the last act_ and wgt_ beats are taken at the 3rd edge.
+  localparam int          READY_RESET_EDGE  = 3;
   localparam int          RESULT_RESET_EDGE = 5;
   localparam int          CORE_RESET_END    = 3;
   localparam int          BUSY_RESET_HCLK   = 3;
 
+  // Clock phases of the power-up case of both resets: first edges, the hclk
+  // period, and rst_n from its fall to its rise
+  localparam real         POWER_UP_CLK_FIRST   = 2.885;
+  localparam real         POWER_UP_HCLK_FIRST  = 2.734;
+  localparam real         POWER_UP_HCLK_PERIOD = 2.493;
+  localparam real         POWER_UP_CORE_FALL   = 3.028;
+  localparam real         POWER_UP_CORE_RISE   = 11.028;
+  localparam int          POWER_UP_READS       = 40;
+
+  // Reset cases. With both resets FRAMING is known when the 3rd edge of
+  // rst_n comes CROSSING_NS or more before the last hclk edge of hresetn.
+  localparam real         CROSSING_NS    = 1.0;
+  localparam int          CUT_WORDS      = 16;
+  localparam int          BOTH_READS     = 24;
+  localparam real         ALONE_SWEEP_NS = 7.5;
+  localparam real         BOTH_LEAD_NS   = 150.0;
+  localparam int          BOUNDARY_EDGE  = 907;
+
   // Offer modes of the input streams and res_tready
   localparam int OFFER_FULL   = 0;
   localparam int OFFER_HALF   = 1;
@@ -138,20 +157,69 @@
   // Clocks
   // ===========================================================================
   real clk_period = 1.0;
+  real hclk_period = HCLK_PERIOD;
+  real hclk_first = HCLK_PHASE + HCLK_PERIOD / 2.0;
+  real clk_first = 0.5;
+
+  // +test names one test or several, separated by commas, run in turn
+  function automatic void test_list(output string names [$]);
+    string list;
+    int    first;
+    names.delete();
+    if (!$value$plusargs("test=%s", list)) list = "workload";
+    first = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list[i] == ",") begin
+        names.push_back(list.substr(first, i - 1));
+        first = i + 1;
+      end
+    end
+  endfunction
+
+  function automatic bit test_listed(string name);
+    string names [$];
+    test_list(names);
+    foreach (names[i]) if (names[i] == name) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // The FRAMING tests of both resets take the phases of the power-up case, on
+  // an hclk period that drifts 7 ps against clk in every second cycle, so
+  // that their sweeps meet every phase of the two clocks.
+  bit  power_up_phases = test_listed("reset_power_up") || test_listed("reset_framing");
 
   initial begin
     clk = 1'b0;
     void'($value$plusargs("period_ns=%f", clk_period));
+    clk_first = power_up_phases ? POWER_UP_CLK_FIRST : clk_period / 2.0;
+    #(clk_first - clk_period / 2.0);
     forever #(clk_period / 2.0) clk = ~clk;
   end
 
-  // hclk is offset so that its edges never meet those of clk
+  // hclk is offset so that its edges never meet those of clk, except in the
+  // runs above. Its half periods are whole picoseconds.
   initial begin
+    real high;
     hclk = 1'b0;
-    #(HCLK_PHASE);
-    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
+    if (power_up_phases) begin
+      hclk_period = POWER_UP_HCLK_PERIOD;
+      hclk_first = POWER_UP_HCLK_FIRST;
+    end
+    high = $floor(hclk_period * 500.0) / 1000.0;
+    #(hclk_first);
+    forever begin
+      hclk = 1'b1;
+      #(high);
+      hclk = 1'b0;
+      #(hclk_period - high);
+    end
   end
 
+  // Time of the hclk edge with index k, counted from 0
+  function automatic realtime hclk_edge(longint k);
+    return hclk_first + k * hclk_period;
+  endfunction
+
   // ===========================================================================
   // Errors
   // ===========================================================================
@@ -416,6 +484,21 @@
   longint       since_core_reset = 0;
   longint       core_release_cycle = 0;
   bit           core_ready = 1'b0;
+  realtime      clk_edge_time = 0.0;
+  realtime      core_fall_time = 0.0;
+  realtime      core_rise_time = -1.0;
+  realtime      core_ready_low_time = -1.0;
+
+  // Kernel words as the port rules place them: each taken wgt_ beat at the
+  // pointer, which returns to word 0 after a wgt_tlast beat and when the
+  // internal reset takes the loader
+  logic [127:0] kernel_image [0:MAX_WORDS-1];
+  int           kernel_pointer = 0;
+  longint       act_at_ready_edge = 0;
+  longint       wgt_at_ready_edge = 0;
+
+  // The power-up case of both resets starts with rst_n high
+  bit           power_up_late = test_listed("reset_power_up");
 
   // The power-up reset runs from time zero, and the handshake outputs hold
   // whatever the flops started with until it reaches them.
@@ -482,6 +565,11 @@
   bit      framing_shown [$];
   bit      framing_next [$];
   bit      framing_started = 1'b0;
+  bit      framing_loose = 1'b0;
+  bit      framing_both_clear = 1'b0;
+  realtime fabric_fall_time = 0.0;
+  int      both_resets = 0;
+  int      both_resets_loose = 0;
   realtime framing_start_time = 0.0;
   bit      framing_live = 1'b0;
   realtime framing_error_time = 0.0;
@@ -570,6 +658,7 @@
 
   // A START completed with OKAY
   function automatic void framing_start();
+    framing_both_clear = 1'b0;
     if (!framing_started) begin
       framing_start_time = $realtime;
       framing_live = 1'b0;
@@ -577,36 +666,39 @@
     framing_started = 1'b1;
   endfunction
 
-  // res_tlast beat of a layer taken; cut when rst_n fell before it
+  // res_tlast beat of a layer taken; cut when rst_n fell before it. A cut
+  // layer may show its flag or 0, and once both resets have cleared FRAMING
+  // it adds nothing.
   function automatic void framing_layer_done(int layer, bit cut);
     framing_layers++;
     if (layer_framing[layer % 256]) framing_errors++;
+    if (cut && framing_both_clear) return;
     if (!cut) framing_next.delete();
     framing_add(framing_next, layer_framing[layer % 256]);
     if (cut) framing_add(framing_next, 1'b0);
   endfunction
 
-  // rst_n falls. A layer that runs reads its flag as last shown, or 0, and
-  // within the first hclk cycles after its START the flag of the layer before
-  // may still be the one shown. Together with hresetn it reads 0.
+  // rst_n falls. A layer that it aborts reads 0 once BUSY has fallen, but
+  // within the first hclk cycles after its START the core may not yet have
+  // taken it, and the flag of the layer before stays. A layer that has ended
+  // at the ports reads its flag or 0. With hresetn, framing_fabric_release
+  // decides.
   function automatic void framing_core_reset();
-    if (!hresetn) begin
-      if (framing_next.size() != 0) begin
-        framing_next.delete();
-        framing_next.push_back(1'b0);
-      end
+    if (!framing_started) return;
+    if (framing_next.size() != 0) begin
+      framing_add(framing_next, 1'b0);
       return;
     end
-    if (!framing_started) return;
-    framing_add(framing_next, 1'b0);
-    framing_add(framing_next, framing_live);
-    if ($realtime - framing_start_time < (FRAMING_CLEAR_HCLK + 1) * HCLK_PERIOD)
+    framing_next.push_back(1'b0);
+    if ($realtime - framing_start_time < (FRAMING_CLEAR_HCLK + 1) * hclk_period)
       foreach (framing_shown[i]) framing_add(framing_next, framing_shown[i]);
   endfunction
 
   // hresetn falls. A layer running across it is reported; one that ended
   // at the ports before it may be reported or not.
   function automatic void framing_fabric_reset();
+    fabric_fall_time = $realtime;
+    framing_loose = 1'b0;
     framing_shown.delete();
     framing_shown.push_back(1'b0);
     if (framing_next.size() == 0) return;
@@ -614,16 +706,40 @@
     framing_add(framing_next, 1'b0);
   endfunction
 
+  // hresetn ends after its last low edge. Where rst_n was low during it, and
+  // its 3rd edge came CROSSING_NS or more before that edge, FRAMING reads 0
+  // until a layer started after both ends or is aborted. With a later rst_n
+  // it may read a value from before the resets until then.
+  function automatic void framing_fabric_release(realtime last_low);
+    if (core_fall_time < 0.0 || (core_rise_time >= 0.0 && core_rise_time < fabric_fall_time)) return;
+    both_resets++;
+    if (core_ready_low_time >= 0.0 && core_ready_low_time <= last_low - CROSSING_NS + 0.0005) begin
+      framing_shown.delete();
+      framing_shown.push_back(1'b0);
+      framing_next.delete();
+      framing_started = 1'b0;
+      framing_both_clear = 1'b1;
+      framing_loose = 1'b0;
+    end else begin
+      framing_loose = 1'b1;
+      both_resets_loose++;
+    end
+  endfunction
+
   // Every STATUS read, in bus order
   function automatic void framing_read(logic [31:0] data);
     bit allowed [$];
     bit found;
     framing_reads++;
     if (data[0] === 1'b0) begin
-      if (framing_next.size() != 0) framing_shown = framing_next;
+      if (framing_next.size() != 0) begin
+        framing_shown = framing_next;
+        framing_loose = 1'b0;
+      end
       framing_next.delete();
       framing_started = 1'b0;
     end
+    if (framing_loose) return;
     allowed = framing_shown;
     if (data[0] !== 1'b0) begin
       foreach (framing_next[i]) framing_add(allowed, framing_next[i]);
@@ -644,6 +760,38 @@
     end
   endfunction
 
+  // rst_n falls now. Edges are counted from the next one, and the agent has
+  // not yet counted the edge before when rst_n falls within its drive delay.
+  function automatic void assert_core_reset(int length, bit flush);
+    rst_n = 1'b0;
+    core_reset_length = length;
+    since_core_reset = $realtime < clk_edge_time + clk_period * DRIVE_DELAY ? -1 : 0;
+    core_ready = 1'b0;
+    core_fall_time = $realtime;
+    core_rise_time = -1.0;
+    core_ready_low_time = -1.0;
+    framing_core_reset();
+    if (flush) flush_inputs();
+    aborted_results = expected_queue.size();
+    aborting = 1'b1;
+    counts_core_reset();
+  endfunction
+
+  // rst_n falls at a given time. A time within 2 ps of a clk edge or of the
+  // agent's drive or sample point moves 5 ps later, because it would race
+  // them.
+  task automatic core_reset_at(realtime when, int length = CORE_RESET, bit flush = 1'b0);
+    real phase;
+    phase = when - clk_first - clk_period * $floor((when - clk_first) / clk_period);
+    if (phase < 0.002 || phase > clk_period - 0.002
+        || (phase > clk_period * DRIVE_DELAY - 0.002 && phase < clk_period * DRIVE_DELAY + 0.002)
+        || (phase > clk_period / 2.0 - 0.002 && phase < clk_period / 2.0 + 0.002))
+      when += 0.005;
+    if (when < $realtime) fail($sformatf("bench: rst_n planned at %0.3f ns, in the past", when));
+    #(when - $realtime);
+    assert_core_reset(length, flush);
+  endtask
+
   initial begin : core_side
     logic         act_fire;
     logic         act_last;
@@ -662,7 +810,7 @@
     int           channel;
     int           position;
 
-    rst_n      = 1'b0;
+    rst_n      = power_up_late;
     act_tvalid = 1'b0;
     act_tdata  = '0;
     act_tlast  = 1'b0;
@@ -689,9 +837,11 @@
 
     forever begin
       @(posedge clk);
+      clk_edge_time = $realtime;
       #(clk_period * DRIVE_DELAY);
       cycle++;
       if (since_core_reset < 1000000) since_core_reset++;
+      if (since_core_reset == READY_RESET_EDGE) core_ready_low_time = clk_edge_time;
       if (!core_ready && rst_n && since_core_reset > core_reset_length + CORE_RESET_END) begin
         core_ready = 1'b1;
         if (power_up) $asserton;
@@ -726,12 +876,23 @@
 
       // wgt_ handshake
       if (wgt_fire) begin
+        kernel_image[kernel_pointer] = wgt_queue[0][127:0];
+        kernel_pointer = wgt_queue[0][128] ? 0 : (kernel_pointer + 1) % MAX_WORDS;
         void'(wgt_queue.pop_front());
         wgt_accepted++;
         progress_cycle = cycle;
         if (layer_running) fail("wgt_ beat accepted while a layer runs");
       end
 
+      // no beat at the 4th edge of rst_n or later, until the ports rise again
+      if (since_core_reset > READY_RESET_EDGE && since_core_reset <= core_reset_length + CORE_RESET_END) begin
+        if (act_fire) fail($sformatf("act_ beat taken at edge %0d after rst_n fell", since_core_reset));
+        if (wgt_fire) fail($sformatf("wgt_ beat taken at edge %0d after rst_n fell", since_core_reset));
+      end
+      if (since_core_reset == READY_RESET_EDGE && act_fire) act_at_ready_edge++;
+      if (since_core_reset == READY_RESET_EDGE && wgt_fire) wgt_at_ready_edge++;
+      if (since_core_reset == READY_RESET_EDGE) kernel_pointer = 0;
+
       // res_ handshake and comparison with the model
       if (res_fire) begin
         progress_cycle = cycle;
@@ -795,6 +956,7 @@
       if (!rst_n && since_core_reset == core_reset_length) begin
         rst_n <= 1'b1;
         core_release_cycle = cycle;
+        core_rise_time = $realtime;
       end
 
       // next act_ beat; a beat once offered stays until taken
@@ -837,16 +999,8 @@
 
       // asynchronous assertion of rst_n, away from the clock edge
       if (core_reset_request != 0) begin
-        rst_n = 1'b0;
-        core_reset_length = core_reset_request;
+        assert_core_reset(core_reset_request, core_reset_flush);
         core_reset_request = 0;
-        since_core_reset = 0;
-        core_ready = 1'b0;
-        framing_core_reset();
-        if (core_reset_flush) flush_inputs();
-        aborted_results = expected_queue.size();
-        aborting = 1'b1;
-        counts_core_reset();
       end
 
       // sample what the design sees at the next edge; at power-up a port counts
@@ -960,6 +1114,7 @@
       end
       hresetn <= 1'b1;
       first_after_reset = 1'b1;
+      framing_fabric_release($realtime - hclk_period * DRIVE_DELAY);
     end else begin
       if (first_after_reset && bus_ready !== 1'b1)
         fail("ahb_hreadyout low in the first cycle after hresetn");
@@ -1052,7 +1207,7 @@
     forever begin
       @(posedge hclk);
       hcycle++;
-      #(HCLK_PERIOD * DRIVE_DELAY);
+      #(hclk_period * DRIVE_DELAY);
       drive_bus();
 
       @(negedge hclk);
@@ -1172,7 +1327,7 @@
     int          busy;
     forever begin
       @(posedge hclk);
-      #(HCLK_PERIOD / 2.0);
+      #(hclk_period / 2.0);
       while (watch_number.size() != 0 && ahb_completed > watch_number[0]) begin
         number = watch_number.pop_front();
         address = watch_address.pop_front();
@@ -1290,11 +1445,11 @@
   endtask
 
   // START, with two STATUS reads in the cycles right after it
-  task automatic start_layer();
+  task automatic start_layer(bit results = 1'b1);
     int write;
     int first;
     int second;
-    queue_results();
+    if (results) queue_results();
     write  = ahb_submit(1'b1, CTRL, 32'h1);
     first  = ahb_submit(1'b0, STATUS, '0);
     second = ahb_submit(1'b0, STATUS, '0);
@@ -1430,7 +1585,7 @@
 
   // clk cycles from the rise of rst_n after which BUSY no longer shows the core reset
   function automatic longint busy_reset_cycles();
-    return CORE_RESET_END + longint'($ceil(BUSY_RESET_HCLK * HCLK_PERIOD / clk_period));
+    return CORE_RESET_END + longint'($ceil(BUSY_RESET_HCLK * hclk_period / clk_period));
   endfunction
 
   // STATUS, START and STATUS back to back near the end of rst_n. A START that
@@ -2401,7 +2556,9 @@
     run_case("shape_1x1x1");
     expect_framing(1'b0, "FRAMING after hresetn and a layer framed correctly");
 
-    // hresetn in a layer: its flag is reported, errors before the reset included
+    // hresetn in a layer: its flag is reported, errors before the reset
+    // included. From release 1.5 busy_seen is cleared by hresetn, so the flag
+    // shows again from the second transfer after it.
     for (int error = 0; error < 3; error++) begin
       load_case("before_6x6x16");
       write_register(SHAPE, shape_word(case_rows, case_columns, case_channels));
@@ -2414,12 +2571,17 @@
       fabric_reset_request = FABRIC_RESET;
       wait (fabric_reset_request == 0);
       first = ahb_submit(1'b0, STATUS, '0);
+      second = ahb_submit(1'b0, STATUS, '0);
       wait (hresetn === 1'b1);
-      ahb_wait(first);
+      ahb_wait(second);
       if (ahb_dropped[first % 256] || ahb_read_data[first % 256][1:0] !== 2'b01
-          || ahb_read_data[first % 256][2] !== (error == 1))
-        fail($sformatf("STATUS in the first cycle after hresetn in a layer reads 0x%08x, FRAMING %0d expected",
+          || (ahb_read_data[first % 256][2] !== (error == 1) && ahb_read_data[first % 256][2] !== 1'b0))
+        fail($sformatf("STATUS in the first cycle after hresetn in a layer reads 0x%08x, FRAMING %0d or 0 expected",
                        ahb_read_data[first % 256], error == 1));
+      if (ahb_dropped[second % 256] || ahb_read_data[second % 256][1:0] !== 2'b01
+          || ahb_read_data[second % 256][2] !== (error == 1))
+        fail($sformatf("STATUS in the second cycle after hresetn in a layer reads 0x%08x, FRAMING %0d expected",
+                       ahb_read_data[second % 256], error == 1));
       wait_idle();
       check_layer_complete();
       expect_framing(error != 0, "FRAMING of a layer run across hresetn");
@@ -2603,7 +2765,7 @@
       data = ahb_read_data[number];
       if (ahb_done_hcycle[number] != ahb_done_hcycle[start % 256] + k + 1)
         fail("bench: STATUS reads of the FRAMING edge check not back to back");
-      loaded = ahb_done_time[number] - HCLK_PERIOD;
+      loaded = ahb_done_time[number] - hclk_period;
       known = flag && loaded >= framing_error_time + FRAMING_SHOW_NS;
       possible = flag && loaded >= framing_error_time;
       if (data[0] === 1'b0 && fall < 0) fall = k;
@@ -2741,28 +2903,321 @@
     $display("result beats of aborted layers discarded: %0d", results_discarded);
   endtask
 
+
+  // ---------------------------------------------------------------------------
+  // Stream ports at the core reset
+  // ---------------------------------------------------------------------------
+  // Results of a one-channel layer on the kernel image. Output channel co is
+  // the model's channel j wherever word co holds word j of the case's set.
+  task automatic queue_results_from_image();
+    int           source [16];
+    int           first;
+    logic [512:0] beat;
+    if (case_channels != 1) fail("bench: results from the kernel image need a one-channel layer");
+    for (int co = 0; co < 16; co++) begin
+      source[co] = 0;
+      while (source[co] < 16 && kernel_image[co] !== case_wgt[source[co]]) source[co]++;
+      if (source[co] == 16) begin
+        fail($sformatf("bench: word %0d holds no word of weight set %0d", co, case_set));
+        source[co] = co;
+      end
+    end
+    first = expected_queue.size();
+    queue_results();
+    for (int i = 0; i < case_results; i++) begin
+      beat = expected_queue[first + i];
+      for (int co = 0; co < 16; co++) beat[32*co +: 32] = case_res[i][32*source[co] +: 32];
+      expected_queue[first + i] = beat;
+    end
+  endtask
+
+  // Sixteen words of set 1, rotated, at full rate from a source that rst_n
+  // does not reset. rst_n falls offset ns after the edge that takes beat cut.
+  // A 2x2x1 layer then checks every word as the port rules place it.
+  int cuts_waiting = 0;
+
+  task automatic weight_cut(int cut, real offset, int rotation);
+    longint base;
+    longint taken;
+    load_case("shape_2x2x1");
+    base = wgt_accepted;
+    for (int j = 0; j < CUT_WORDS; j++)
+      wgt_queue.push_back({j == CUT_WORDS - 1, case_wgt[(j + rotation) % 16]});
+    wait (wgt_accepted == base + cut - 1);
+    core_reset_at(clk_edge_time + clk_period + offset);
+    taken = wgt_accepted - base + (offset < clk_period * DRIVE_DELAY ? 1 : 0);
+    if (taken != cut) fail($sformatf("bench: rst_n fell after %0d words, planned after %0d", taken, cut));
+    wait (core_ready);
+    if (wgt_queue.size() != 0) cuts_waiting++;
+    wait_busy_after_core_reset();
+    wait (wgt_queue.size() == 0);
+
+    write_register(SHAPE, shape_word(case_rows, case_columns, case_channels));
+    queue_activations();
+    queue_results_from_image();
+    start_layer(1'b0);
+    wait_idle();
+    check_layer_complete();
+  endtask
+
+  task automatic test_reset_streams();
+    real offsets [4] = '{0.1, 0.3, 0.6, 0.9};
+    int  trials;
+
+    // act_ beats offered in every cycle while rst_n falls in a layer, at 40
+    // points of it. No beat may be taken from the 4th edge on.
+    load_case("shape_3x6x64");
+    ensure_weights();
+    act_at_ready_edge = 0;
+    for (int delay = 0; delay < 40; delay++) begin
+      write_register(SHAPE, shape_word(case_rows, case_columns, case_channels));
+      queue_activations();
+      start_layer();
+      wait (act_accepted >= act_allowed - case_beats + 8);
+      clocks(delay);
+      core_reset_at($realtime + 0.3 * clk_period);
+      wait (core_ready);
+      flush_inputs();
+      wait_idle(1'b0, 5000);
+      flush_results();
+    end
+    $display("act_ beat taken at the 3rd edge of rst_n in %0d of 40 cuts", act_at_ready_edge);
+    if (act_at_ready_edge == 0) fail("bench: no act_ beat offered at the 3rd edge of rst_n");
+    run_case("shape_3x6x64");
+
+    // all 1,024 words loaded and the stream idle, then 16 new words cut
+    // 300 ps after the edge that takes the 12th
+    load_case("dense");
+    load_weights();
+    clocks(20);
+    wgt_at_ready_edge = 0;
+    cuts_waiting = 0;
+    weight_cut(12, 0.3, 5);
+
+    // every cut from the 2nd to the 16th word, at four offsets
+    trials = 1;
+    for (int cut = 2; cut <= CUT_WORDS; cut++) begin
+      foreach (offsets[i]) begin
+        weight_cut(cut, offsets[i], trials % 15 + 1);
+        trials++;
+      end
+    end
+    $display("wgt_ cuts: %0d, a word taken at the 3rd edge in %0d, words waiting over the reset in %0d", trials,
+             wgt_at_ready_edge, cuts_waiting);
+    if (cuts_waiting == 0 || wgt_at_ready_edge == 0) fail("bench: no word at the 3rd edge or waiting over rst_n");
+
+    // set 1 in words 0 to 15 again, and a layer on it
+    load_case("shape_2x2x1");
+    push_weights(0, 16);
+    wait (wgt_queue.size() == 0);
+    run_case("shape_2x2x8");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // FRAMING after a core reset alone and after both resets
+  // ---------------------------------------------------------------------------
+  // A 2x2x8 layer whose first beat carries act_tlast, held after two of its
+  // four beats, so that it runs with FRAMING at 1
+  task automatic start_stalled_layer();
+    logic [31:0] status;
+    int          polls;
+    load_case("shape_2x2x8");
+    ensure_weights();
+    write_register(SHAPE, shape_word(case_rows, case_columns, case_channels));
+    act_queue.push_back({1'b1, case_act[0]});
+    act_queue.push_back({1'b0, case_act[1]});
+    start_layer();
+    polls = 0;
+    do begin
+      read_register(STATUS, status);
+      polls++;
+    end while (status[2] !== 1'b1 && polls < 40);
+    if (status !== 32'h5) fail($sformatf("bench: STATUS reads 0x%08x in a layer held with a framing error", status));
+  endtask
+
+  // The first STATUS read with BUSY at 0 after rst_n, and the reads after it
+  task automatic expect_framing_after_reset(string what);
+    logic [31:0] status;
+    do read_register(STATUS, status); while (status[0] === 1'b1);
+    if (status[2] !== 1'b0)
+      fail($sformatf("%s: first STATUS read with BUSY at 0 reads 0x%08x, FRAMING 0 expected", what, status));
+    wait_busy_after_core_reset();
+    expect_framing(1'b0, what);
+  endtask
+
+  // hresetn low at the hclk edges last - 2 to last, rst_n falling at fall,
+  // both for their minimum lengths, a layer held with FRAMING at 1 before.
+  // STATUS is read back to back from the first cycle after hresetn.
+  int both_trials = 0;
+
+  task automatic both_resets_trial(longint last, realtime fall);
+    realtime last_low;
+    realtime margin;
+    int      numbers [BOTH_READS];
+    last_low = hclk_edge(last);
+    if (last_low - BOTH_LEAD_NS < $realtime) begin
+      fail($sformatf("bench: both resets planned for hclk edge %0d, already at %0.3f ns", last, $realtime));
+      return;
+    end
+    #(last_low - BOTH_LEAD_NS - $realtime);
+    start_stalled_layer();
+    if ($realtime > fall - 1.0 || $realtime > last_low - 3 * hclk_period) begin
+      fail("bench: the held layer was not ready before both resets");
+      return;
+    end
+    fork
+      core_reset_at(fall, CORE_RESET, 1'b1);
+      begin
+        #(last_low - 3 * hclk_period + 0.1 - $realtime);
+        fabric_reset_request = FABRIC_RESET;
+        wait (fabric_reset_request == 0);
+        for (int i = 0; i < BOTH_READS; i++) numbers[i] = ahb_submit(1'b0, STATUS, '0);
+      end
+    join
+    ahb_wait(numbers[BOTH_READS - 1]);
+    margin = last_low - core_ready_low_time;
+    foreach (numbers[i]) begin
+      logic [31:0] data;
+      data = ahb_read_data[numbers[i] % 256];
+      if (ahb_dropped[numbers[i] % 256] || data[2] !== 1'b0)
+        fail($sformatf("both resets, rst_n %0.3f ns before the last hclk edge of hresetn and its 3rd edge %0.3f ns: STATUS read %0d after hresetn reads 0x%08x",
+                       last_low - core_fall_time, margin, i + 1, data));
+    end
+    wait (core_ready);
+    expect_framing_after_reset($sformatf("both resets, 3rd edge of rst_n %0.3f ns before the last of hresetn", margin));
+    both_trials++;
+    $display("both resets: hresetn low at %0.3f to %0.3f ns, rst_n falls at %0.3f ns, its 3rd edge %0.3f ns before the last hclk edge",
+             last_low - 2 * hclk_period, last_low, core_fall_time, margin);
+  endtask
+
+  // Both resets with the 3rd edge of rst_n skip + 1 or more ns before the
+  // last hclk edge of hresetn, less than skip + 2, rst_n falling offset ns
+  // after a clk edge
+  task automatic both_resets_sweep(longint last, int skip, real offset);
+    longint edge_number;
+    edge_number = longint'($floor((hclk_edge(last) - CROSSING_NS - clk_first) / clk_period + 0.0001)) - skip;
+    both_resets_trial(last, clk_first + (edge_number - 3) * clk_period + offset);
+  endtask
+
+  // First hclk edge from index first whose phase against clk is that of edge phase
+  function automatic longint next_of_phase(longint first, longint phase);
+    return first + (phase - first % 1000 + 1000) % 1000;
+  endfunction
+
+  task automatic test_reset_framing();
+    real    offsets [5] = '{0.143, 0.35, 0.65, 0.9, 0.05};
+    int     steps;
+    int     trial;
+    longint next;
+    longint boundary;
+    longint repeated;
+
+    if (hclk_period != POWER_UP_HCLK_PERIOD) fail("bench: reset_framing runs on the clocks of the power-up case");
+    load_case("shape_2x2x8");
+    ensure_weights();
+
+    // both resets, the 3rd edge of rst_n 1 to 8 ns before the last hclk edge
+    // of hresetn, on hclk edges whose phases against clk differ. Among them
+    // the boundary, on an hclk edge that meets a clk edge, so that the 3rd
+    // edge comes exactly 1,000 ps before it, and the timing of the power-up
+    // case. The phases repeat every 1,000 hclk cycles.
+    next = longint'($ceil(($realtime - hclk_first) / hclk_period)) + 80;
+    boundary = next_of_phase(next, BOUNDARY_EDGE);
+    repeated = next_of_phase(boundary + 200, 2);
+    trial = 0;
+    while (trial < 24 || boundary >= 0 || repeated >= 0) begin
+      if (boundary >= 0 && boundary < next + 120) begin
+        both_resets_sweep(boundary, 0, 0.35);
+        next = boundary + 120;
+        boundary = -1;
+      end else if (repeated >= 0 && repeated < next + 120) begin
+        both_resets_trial(repeated, hclk_edge(repeated - 2) + POWER_UP_CORE_FALL - POWER_UP_HCLK_FIRST);
+        next = repeated + 120;
+        repeated = -1;
+      end else begin
+        both_resets_sweep(next, trial % 7, offsets[trial % 5]);
+        next += 120;
+        trial++;
+      end
+    end
+    $display("both resets: %0d trials, %0d of them with rst_n too late for FRAMING to be known", both_trials,
+             both_resets_loose);
+    run_case("shape_2x2x8");
+
+    // rst_n alone aborts the held layer, at 30 phases over three hclk cycles
+    steps = int'(ALONE_SWEEP_NS / 0.25);
+    for (int step = 0; step < steps; step++) begin
+      start_stalled_layer();
+      @(posedge hclk);
+      core_reset_at($realtime + 0.1 + 0.25 * step, CORE_RESET, 1'b1);
+      wait (core_ready);
+      expect_framing_after_reset($sformatf("rst_n %0.2f ns after an hclk edge in a layer with a framing error",
+                                           0.1 + 0.25 * step));
+    end
+    run_case("shape_2x2x8");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Both resets at power-up, from the start state the simulator gives
+  // ---------------------------------------------------------------------------
+  // hresetn is low from time zero to its 3rd hclk edge, and rst_n falls
+  // after the first clk edge, with no START and no act_ beat. STATUS is read
+  // back to back from the first cycle after hresetn.
+  task automatic test_reset_power_up();
+    int          numbers [POWER_UP_READS];
+    int          info;
+    logic [31:0] data;
+    if (hclk_period != POWER_UP_HCLK_PERIOD || clk_first != POWER_UP_CLK_FIRST)
+      fail("bench: reset_power_up runs on its own clocks");
+    fabric_reset_length = FABRIC_RESET;
+    core_fall_time = -1.0;
+    for (int i = 0; i < POWER_UP_READS; i++) numbers[i] = ahb_submit(1'b0, STATUS, '0);
+    info = ahb_submit(1'b0, INFO, '0);
+    core_reset_at(POWER_UP_CORE_FALL, CORE_RESET, 1'b0);
+    #(POWER_UP_CORE_RISE - $realtime);
+    rst_n = 1'b1;
+    core_release_cycle = cycle;
+    core_rise_time = $realtime;
+
+    ahb_wait(info);
+    group = int'(ahb_read_data[info % 256][3:0]);
+    $display("power-up: first STATUS read after hresetn 0x%08x", ahb_read_data[numbers[0] % 256]);
+    foreach (numbers[i]) begin
+      data = ahb_read_data[numbers[i] % 256];
+      if (ahb_dropped[numbers[i] % 256] || data[2] !== 1'b0)
+        fail($sformatf("power-up: STATUS read %0d after hresetn reads 0x%08x, FRAMING 0 expected", i + 1, data));
+    end
+    wait (core_ready);
+    wait_busy_after_core_reset();
+    run_case("shape_1x1x1");
+  endtask
+
   // ===========================================================================
   // Sequence
   // ===========================================================================
-  string   test_name;
+  string   test_names [$];
   realtime watchdog_ns = 200000.0;
 
   initial begin : main_sequence
     logic [31:0] info;
-    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    test_list(test_names);
     counts_shown.push_back(counts_pair(0, 0));
     framing_shown.push_back(1'b0);
     framing_trace = $test$plusargs("framing_trace");
 
     // both resets from time zero; INFO is read in the first cycle after hresetn
-    fabric_reset_length = 4;
-    core_reset_length = 10;
-    read_register(INFO, info);
-    group = int'(info[3:0]);
-    wait (core_ready);
-    wait_busy_after_core_reset();
+    if (power_up_late) begin
+      test_reset_power_up();
+    end else begin
+      fabric_reset_length = 4;
+      core_reset_length = 10;
+      read_register(INFO, info);
+      group = int'(info[3:0]);
+      wait (core_ready);
+      wait_busy_after_core_reset();
+    end
 
-    case (test_name)
+    foreach (test_names[i]) case (test_names[i])
       "workload":     test_workload();
       "sparse":       test_sparse();
       "partial":      test_partial();
@@ -2775,7 +3230,10 @@
       "core_reset":   test_core_reset();
       "fabric_reset": test_fabric_reset();
       "handshake":    test_handshake();
-      default:        fail({"unknown test ", test_name});
+      "reset_streams":  test_reset_streams();
+      "reset_framing":  test_reset_framing();
+      "reset_power_up": ;
+      default:        fail({"unknown test ", test_names[i]});
     endcase
 
     $display("NONZERO and CYCLES: %0d reads checked, %0d layers ended", counts_reads, layers_counted);
