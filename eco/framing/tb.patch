--- a/tb/tce_tb.sv
+++ b/tb/tce_tb.sv
@@ -36,6 +36,12 @@
   // Reads after each START of the change edge check, past the end of a 2x2x8 layer
   localparam int          EDGE_READS     = 96;
 
+  // FRAMING against time: the old value may show for 7 hclk cycles after a
+  // START, and an error shows at most 11 ns after its beat is taken
+  localparam int          FRAMING_CLEAR_HCLK = 7;
+  localparam real         FRAMING_SHOW_NS    = 11.0;
+  localparam int          FRAMING_READS      = 80;
+
   // Throughput bounds of the specification
   localparam real         MIN_MACS_PER_CYCLE    = 250.0;
   localparam real         MIN_SPARSE_EFFICIENCY = 95.0;
@@ -211,6 +217,9 @@
     case_set      = int'(case_shape[10]);
     if (case_channels < 1 || case_channels > 64 || case_results != (2 * case_rows + 2) * (2 * case_columns + 2))
       fail($sformatf("case %s: shape file unreadable", name));
+    if (case_beats != (case_rows * case_columns * case_channels + 7) / 8)
+      fail($sformatf("case %s: %0d act_ beats, the shape takes %0d", name, case_beats,
+                     (case_rows * case_columns * case_channels + 7) / 8));
     if (case_group != group)
       fail($sformatf("case %s was generated for G = %0d, INFO reads %0d", name, case_group, group));
   endtask
@@ -420,8 +429,10 @@
     act_queue.delete();
     wgt_queue.delete();
     act_tvalid = 1'b0;
+    act_tlast = 1'b1;
     wgt_tvalid = 1'b0;
     act_allowed = act_accepted;
+    framing_flush();
   endfunction
 
   function automatic void flush_results();
@@ -459,8 +470,183 @@
     endcase
   endfunction
 
+  // ===========================================================================
+  // Framing: what STATUS bit 2 must read
+  // ===========================================================================
+  // Each taken act_ beat is given to the started layers in order, B beats
+  // each, and judged by the rule of the reference model. framing_shown holds
+  // the values that FRAMING may read while BUSY reads 0, and framing_next
+  // those of the layer that has ended at the ports or been cut by rst_n. The
+  // first STATUS read with BUSY at 0 makes framing_next the shown set, and
+  // that read narrows it to the one value it returned.
+  bit      framing_shown [$];
+  bit      framing_next [$];
+  bit      framing_started = 1'b0;
+  realtime framing_start_time = 0.0;
+  bit      framing_live = 1'b0;
+  realtime framing_error_time = 0.0;
+  bit      layer_framing [0:255];
+  longint  framing_reads = 0;
+  int      framing_layers = 0;
+  int      framing_errors = 0;
+  int      framing_either = 0;
+
+  // Layers that take beats, in START order
+  int      frame_layers [$];
+  int      frame_counts [$];
+  string   frame_shapes [$];
+  int      frame_layer = 0;
+  int      frame_beats = 0;
+  int      frame_taken = 0;
+  string   frame_shape = "";
+  string   frame_marks = "";
+
+  // +framing_trace prints each layer's taken act_tlast for comparison with the model
+  bit      framing_trace = 1'b0;
+
+  function automatic void framing_add(ref bit list [$], input bit value);
+    foreach (list[i]) if (list[i] == value) return;
+    list.push_back(value);
+  endfunction
+
+  function automatic string framing_text(bit list [$]);
+    string text;
+    text = "";
+    foreach (list[i]) text = {text, i == 0 ? "" : " or ", $sformatf("%0d", list[i])};
+    return text;
+  endfunction
+
+  // Framing error of one taken beat, the rule of the reference model
+  function automatic bit framing_rule(int beat, int beats, bit last);
+    return last != (beat == beats - 1);
+  endfunction
+
+  function automatic void framing_queue(int layer, int beats, string shape);
+    frame_layers.push_back(layer);
+    frame_counts.push_back(beats);
+    frame_shapes.push_back(shape);
+    layer_framing[layer % 256] = 1'b0;
+  endfunction
+
+  function automatic void framing_trace_layer();
+    if (framing_trace)
+      $display("framing: layer %0d shape %s beats %0d taken %0d tlast at%s flag %0d", frame_layer, frame_shape,
+               frame_beats, frame_taken, frame_marks == "" ? " none" : frame_marks, layer_framing[frame_layer % 256]);
+  endfunction
+
+  function automatic void framing_beat(bit last);
+    if (frame_taken == 0) begin
+      if (frame_counts.size() == 0) begin
+        fail("bench: act_ beat taken with no started layer to take it");
+        return;
+      end
+      frame_layer = frame_layers.pop_front();
+      frame_beats = frame_counts.pop_front();
+      frame_shape = frame_shapes.pop_front();
+      frame_marks = "";
+      framing_live = 1'b0;
+    end
+    if (last) frame_marks = {frame_marks, $sformatf(" %0d", frame_taken)};
+    if (framing_rule(frame_taken, frame_beats, last)) begin
+      if (!framing_live) framing_error_time = $realtime - clk_period * DRIVE_DELAY;
+      framing_live = 1'b1;
+      layer_framing[frame_layer % 256] = 1'b1;
+    end
+    frame_taken++;
+    if (frame_taken == frame_beats) begin
+      framing_trace_layer();
+      frame_taken = 0;
+    end
+  endfunction
+
+  // Beats not yet taken are withdrawn, and a layer cut short takes no more
+  function automatic void framing_flush();
+    if (frame_taken != 0) framing_trace_layer();
+    frame_layers.delete();
+    frame_counts.delete();
+    frame_shapes.delete();
+    frame_taken = 0;
+  endfunction
+
+  // A START completed with OKAY
+  function automatic void framing_start();
+    if (!framing_started) begin
+      framing_start_time = $realtime;
+      framing_live = 1'b0;
+    end
+    framing_started = 1'b1;
+  endfunction
+
+  // res_tlast beat of a layer taken; cut when rst_n fell before it
+  function automatic void framing_layer_done(int layer, bit cut);
+    framing_layers++;
+    if (layer_framing[layer % 256]) framing_errors++;
+    if (!cut) framing_next.delete();
+    framing_add(framing_next, layer_framing[layer % 256]);
+    if (cut) framing_add(framing_next, 1'b0);
+  endfunction
+
+  // rst_n falls. A layer that runs reads its flag as last shown, or 0, and
+  // within the first hclk cycles after its START the flag of the layer before
+  // may still be the one shown. Together with hresetn it reads 0.
+  function automatic void framing_core_reset();
+    if (!hresetn) begin
+      if (framing_next.size() != 0) begin
+        framing_next.delete();
+        framing_next.push_back(1'b0);
+      end
+      return;
+    end
+    if (!framing_started) return;
+    framing_add(framing_next, 1'b0);
+    framing_add(framing_next, framing_live);
+    if ($realtime - framing_start_time < (FRAMING_CLEAR_HCLK + 1) * HCLK_PERIOD)
+      foreach (framing_shown[i]) framing_add(framing_next, framing_shown[i]);
+  endfunction
+
+  // hresetn falls. A layer running across it is reported; one that ended
+  // at the ports before it may be reported or not.
+  function automatic void framing_fabric_reset();
+    framing_shown.delete();
+    framing_shown.push_back(1'b0);
+    if (framing_next.size() == 0) return;
+    if (!rst_n || !core_ready) framing_next.delete();
+    framing_add(framing_next, 1'b0);
+  endfunction
+
+  // Every STATUS read, in bus order
+  function automatic void framing_read(logic [31:0] data);
+    bit allowed [$];
+    bit found;
+    framing_reads++;
+    if (data[0] === 1'b0) begin
+      if (framing_next.size() != 0) framing_shown = framing_next;
+      framing_next.delete();
+      framing_started = 1'b0;
+    end
+    allowed = framing_shown;
+    if (data[0] !== 1'b0) begin
+      foreach (framing_next[i]) framing_add(allowed, framing_next[i]);
+      if (framing_started) begin
+        framing_add(allowed, 1'b0);
+        framing_add(allowed, framing_live);
+      end
+    end
+    found = 1'b0;
+    foreach (allowed[i]) if (data[2] === allowed[i]) found = 1'b1;
+    if (!found) begin
+      fail($sformatf("FRAMING reads %b with BUSY %b (STATUS 0x%08x), expected %s", data[2], data[0], data,
+                     framing_text(allowed)));
+    end else if (data[0] === 1'b0) begin
+      if (framing_shown.size() > 1) framing_either++;
+      framing_shown.delete();
+      framing_shown.push_back(data[2]);
+    end
+  endfunction
+
   initial begin : core_side
     logic         act_fire;
+    logic         act_last;
     logic         wgt_fire;
     logic         res_fire;
     logic [511:0] seen_data;
@@ -489,6 +675,7 @@
     held       = 1'b0;
     held_beat  = '0;
     act_fire   = 1'b0;
+    act_last   = 1'b0;
     wgt_fire   = 1'b0;
     res_fire   = 1'b0;
     seen_data  = '0;
@@ -522,6 +709,7 @@
       // act_ handshake
       if (act_fire) begin
         void'(act_queue.pop_front());
+        framing_beat(act_last);
         act_accepted++;
         act_allowance = 1'b0;
         progress_cycle = cycle;
@@ -557,6 +745,7 @@
           results_discarded++;
           // a res_tlast beat at the first edge after rst_n falls may be reported, a later one is not
           if (expected[512] && window_running) counts_layer_done(tag >> 16, window_cycles, since_core_reset >= 2, 1'b1);
+          if (expected[512]) framing_layer_done(tag >> 16, 1'b1);
           if (expected[512]) window_running = 1'b0;
         end else begin
           expected = expected_queue.pop_front();
@@ -581,6 +770,7 @@
             layer_beat = 0;
             if (!window_running) fail($sformatf("layer %0d: res_tlast beat with act_tready never high", tag >> 16));
             counts_layer_done(tag >> 16, window_cycles, 1'b0, 1'b0);
+            framing_layer_done(tag >> 16, 1'b0);
             window_running = 1'b0;
           end else if (stall_at[layer_beat] > 0) begin
             ready_low = stall_at[layer_beat];
@@ -620,6 +810,7 @@
           act_tlast  <= act_queue[0][64];
         end else begin
           act_tvalid <= 1'b0;
+          act_tlast  <= 1'b1;
         end
       end
 
@@ -651,6 +842,7 @@
         core_reset_request = 0;
         since_core_reset = 0;
         core_ready = 1'b0;
+        framing_core_reset();
         if (core_reset_flush) flush_inputs();
         aborted_results = expected_queue.size();
         aborting = 1'b1;
@@ -662,6 +854,7 @@
       ready_defined = !power_up || since_core_reset >= READY_RESET_EDGE;
       valid_defined = !power_up || since_core_reset >= RESULT_RESET_EDGE;
       act_fire  = ready_defined && act_tvalid === 1'b1 && act_tready === 1'b1;
+      act_last  = act_tlast;
       wgt_fire  = ready_defined && wgt_tvalid === 1'b1 && wgt_tready === 1'b1;
       res_fire  = valid_defined && res_tvalid === 1'b1 && res_tready === 1'b1;
       seen_data = res_tdata;
@@ -716,6 +909,7 @@
   bit          ahb_dropped [0:255];
   longint      ahb_done_cycle [0:255];
   longint      ahb_done_hcycle [0:255];
+  realtime     ahb_done_time [0:255];
   longint      hcycle = 0;
   bit          ahb_done_in_core_reset [0:255];
   int          fabric_reset_request = 0;
@@ -729,6 +923,7 @@
     ahb_dropped[number % 256]    = dropped;
     ahb_done_cycle[number % 256] = cycle;
     ahb_done_hcycle[number % 256] = hcycle;
+    ahb_done_time[number % 256] = $realtime;
     ahb_done_in_core_reset[number % 256] = !rst_n;
     ahb_completed = number + 1;
   endfunction
@@ -804,6 +999,12 @@
           data_valid = 1'b0;
           if (data_phase.write && data_phase.size == WORD && data_phase.address == CTRL && data_phase.data[0])
             start_fabric_resets = fabric_resets;
+          if (data_phase.write && data_phase.size == WORD && data_phase.address == CTRL && data_phase.data[0]
+              && bus_response === 1'b0)
+            framing_start();
+          if (!data_phase.write && data_phase.size == WORD && data_phase.address[11:2] == STATUS[11:2]
+              && bus_response === 1'b0)
+            framing_read(bus_read_data);
         end
       end else if (bus_ready !== 1'b1 && core_ready) begin
         fail("ahb_hreadyout low with no transfer in its data phase");
@@ -861,6 +1062,7 @@
         fabric_reset_request = 0;
         fabric_reset_edges = 0;
         counts_fabric_reset();
+        framing_fabric_reset();
       end
       bus_ready     = ahb_hreadyout;
       bus_response  = ahb_hresp;
@@ -910,10 +1112,21 @@
       fail($sformatf("read of 0x%03x did not complete with OKAY", address));
   endtask
 
+  // FRAMING is judged on every STATUS read by framing_read, so it is left out here
   task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
     logic [31:0] data;
+    logic [31:0] mask;
+    mask = address == STATUS ? 32'hFFFF_FFFB : 32'hFFFF_FFFF;
     read_register(address, data);
-    if (data !== expected) fail($sformatf("%s: 0x%03x reads 0x%08x, expected 0x%08x", what, address, data, expected));
+    if ((data & mask) !== (expected & mask))
+      fail($sformatf("%s: 0x%03x reads 0x%08x, expected 0x%08x", what, address, data, expected));
+  endtask
+
+  task automatic expect_framing(bit value, string what);
+    logic [31:0] data;
+    read_register(STATUS, data);
+    if (data[2] !== value)
+      fail($sformatf("%s: FRAMING reads %b, expected %b (STATUS 0x%08x)", what, data[2], value, data));
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1047,9 +1260,15 @@
     if (loaded_set != case_set || loaded_channels < case_channels) load_weights();
   endtask
 
+  // act_tlast on the last beat, unless planned otherwise for the next layer
+  int tlast_early = -1;
+  bit tlast_drop  = 1'b0;
+
   task automatic queue_activations();
     for (int i = 0; i < case_beats; i++)
-      act_queue.push_back({i == case_beats - 1, case_act[i]});
+      act_queue.push_back({(i == case_beats - 1 && !tlast_drop) || i == tlast_early, case_act[i]});
+    tlast_early = -1;
+    tlast_drop = 1'b0;
   endtask
 
   task automatic queue_results();
@@ -1059,6 +1278,7 @@
     layer_beat = 0;
     layer_nonzero[layer_number % 256] = nonzero_in_case();
     layer_planned_nonzero[layer_number % 256] = case_nonzero;
+    framing_queue(layer_number, case_beats, $sformatf("%0dx%0dx%0d", case_rows, case_columns, case_channels));
     for (int i = 0; i < case_results; i++) begin
       expected_queue.push_back({i == case_results - 1, case_res[i]});
       expected_tag.push_back(((layer_number % 256) << 16) | i);
@@ -1471,6 +1691,21 @@
     clear_stalls();
     ready_mode = OFFER_FULL;
 
+    // act_ gaps and res_tready stalls in layers with a framing error and without
+    act_mode = OFFER_RANDOM;
+    act_percent = 50;
+    tlast_early = 6;
+    pressure_case("shape_2x2x20", 40, 50);
+    expect_framing(1'b1, "FRAMING after act_tlast on beat 6 of 10 under stalls");
+    pressure_case("shape_2x2x20", 40, 50);
+    expect_framing(1'b0, "FRAMING after a layer framed correctly under stalls");
+    tlast_drop = 1'b1;
+    pressure_case("pressure_tall", 30, 40);
+    expect_framing(1'b1, "FRAMING after a layer without act_tlast under stalls");
+    act_mode = OFFER_FULL;
+    clear_stalls();
+    ready_mode = OFFER_FULL;
+
     // res_tready held low for LONG_HOLD cycles in the middle of a layer
     stall_at[8] = LONG_HOLD;
     run_case("shape_2x2x20");
@@ -1537,6 +1772,35 @@
     end
     wait_idle();
     check_layer_complete();
+
+    // act_tlast late: missing on the last beat and set on the next beat
+    // offered, which is the first of the next layer
+    framing_late("shape_2x2x8", "shape_1x1x1");
+    framing_late("shape_2x2x20", "shape_2x2x8");
+    run_case("shape_1x15x3");
+    expect_framing(1'b0, "FRAMING after a layer framed correctly");
+  endtask
+
+  // A layer without act_tlast, then one whose first beat carries it, offered
+  // before the first has ended
+  task automatic framing_late(string name, string next);
+    load_case(name);
+    ensure_weights();
+    write_register(SHAPE, shape_word(case_rows, case_columns, case_channels));
+    tlast_drop = 1'b1;
+    queue_activations();
+    start_layer();
+    wait (act_queue.size() == 0);
+    load_case(next);
+    tlast_early = 0;
+    queue_activations();
+    wait_idle();
+    expect_framing(1'b1, {"FRAMING after ", name, " with act_tlast one beat late"});
+    write_register(SHAPE, shape_word(case_rows, case_columns, case_channels));
+    start_layer();
+    wait_idle();
+    check_layer_complete();
+    expect_framing(case_beats > 1, {"FRAMING after ", next, " whose first beat carries act_tlast"});
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1709,6 +1973,47 @@
     clocks(40);
     expect_register(STATUS, 32'h0, "STATUS after CTRL with START clear");
 
+    // FRAMING: set by a layer framed wrongly, read-only, kept by a refused
+    // START, cleared by the next layer framed correctly
+    tlast_early = 1;
+    run_case("shape_2x2x8");
+    expect_framing(1'b1, "FRAMING after act_tlast on beat 1 of 4");
+    write_register(STATUS, 32'h4);
+    expect_register(STATUS, 32'h0, "STATUS after a write of 1 to FRAMING");
+    expect_framing(1'b1, "FRAMING after a write of 1 to it");
+    expect_refused(shape_word(0, 4, 8), "HEIGHT 0");
+    expect_framing(1'b1, "FRAMING after a refused START");
+    write_register(STATUS, 32'h4);
+    expect_register(STATUS, 32'h2, "REFUSED after a write of 1 to FRAMING alone");
+    write_register(STATUS, 32'h6);
+    expect_register(STATUS, 32'h0, "STATUS after a write of 1 to REFUSED and FRAMING");
+    expect_framing(1'b1, "FRAMING after a write of 1 to REFUSED and FRAMING");
+    write_register(STATUS, 32'h0);
+    expect_framing(1'b1, "FRAMING after a write of 0 to it");
+    run_case("shape_2x2x8");
+    expect_framing(1'b0, "FRAMING after a layer framed correctly");
+    write_register(STATUS, 32'hFFFF_FFFF);
+    expect_register(STATUS, 32'h0, "STATUS after a write of all ones");
+
+    // act_tlast missing on a one-beat layer, and early or missing on the last beats of many
+    tlast_drop = 1'b1;
+    run_case("shape_1x1x1");
+    expect_framing(1'b1, "FRAMING after a one-beat layer without act_tlast");
+    run_case("shape_1x1x1");
+    expect_framing(1'b0, "FRAMING after a one-beat layer with act_tlast");
+    tlast_early = 27;
+    run_case("shape_15x15x1");
+    expect_framing(1'b1, "FRAMING after act_tlast on beat 27 of 29");
+    tlast_drop = 1'b1;
+    run_case("shape_15x15x1");
+    expect_framing(1'b1, "FRAMING after act_tlast missing on beat 28 of 29");
+    tlast_early = 0;
+    tlast_drop = 1'b1;
+    run_case("shape_1x15x3");
+    expect_framing(1'b1, "FRAMING after act_tlast on the first beat instead of the last");
+    run_case("shape_15x15x1");
+    expect_framing(1'b0, "FRAMING after a layer framed correctly");
+
     // a layer after all this
     run_case("shape_2x2x20");
   endtask
@@ -1764,6 +2069,27 @@
     wait_busy_after_core_reset();
   endtask
 
+  // STATUS read back to back from the fall of rst_n until BUSY has fallen
+  task automatic read_status_across_core_reset();
+    int numbers [$];
+    core_reset_flush = 1'b1;
+    core_reset_request = CORE_RESET;
+    wait (core_reset_request == 0);
+    for (int i = 0; i < 24; i++) numbers.push_back(ahb_submit(1'b0, STATUS, '0));
+    ahb_wait(numbers[$]);
+    if (!ahb_done_in_core_reset[numbers[0] % 256] || ahb_done_in_core_reset[numbers[$] % 256])
+      fail("bench: STATUS reads across rst_n missed the reset or its end");
+    wait (core_ready);
+    wait_busy_after_core_reset();
+  endtask
+
+  // A STATUS read whose FRAMING framing_read judges, where either value is legal
+  task automatic report_framing(string what);
+    logic [31:0] data;
+    read_register(STATUS, data);
+    $display("%s: %b", what, data[2]);
+  endtask
+
   // ---------------------------------------------------------------------------
   // rst_n alone
   // ---------------------------------------------------------------------------
@@ -1897,6 +2223,47 @@
       run_case(case_name);
     end
 
+    // FRAMING: kept by rst_n with no layer running, in every read across it
+    tlast_drop = 1'b1;
+    run_case("shape_2x2x8");
+    read_status_across_core_reset();
+    expect_framing(1'b1, "FRAMING after rst_n with no layer running");
+
+    // a layer cut by rst_n well after its START reads its own flag, or 0
+    for (int error = 0; error < 2; error++) begin
+      load_case("before_6x6x16");
+      write_register(SHAPE, shape_word(case_rows, case_columns, case_channels));
+      if (error != 0) tlast_early = 3;
+      queue_activations();
+      start_layer();
+      wait (act_accepted >= act_allowed - case_beats + 30);
+      core_reset();
+      wait_idle(1'b0, 5000);
+      if (error == 0) expect_framing(1'b0, "FRAMING after rst_n in a layer framed correctly so far");
+      else report_framing("FRAMING after rst_n in a layer with an error on beat 3");
+      flush_inputs();
+      flush_results();
+    end
+    run_case("shape_3x6x64");
+    expect_framing(1'b0, "FRAMING after a layer framed correctly");
+
+    // act_tlast on beat 3, which act_tready holds back while the first weight
+    // set loads, is not judged when rst_n cuts the layer before it is taken
+    load_case("shape_3x6x64");
+    write_register(SHAPE, shape_word(case_rows, case_columns, case_channels));
+    tlast_early = 3;
+    queue_activations();
+    start_layer();
+    wait (act_accepted >= act_allowed - case_beats + 3);
+    clocks(20);
+    if (act_accepted != act_allowed - case_beats + 3 || act_tvalid !== 1'b1 || act_tlast !== 1'b1 || act_tready !== 1'b0)
+      fail("bench: beat 3 with act_tlast was not held back by act_tready before rst_n");
+    core_reset();
+    wait_idle(1'b0, 5000);
+    expect_framing(1'b0, "FRAMING after rst_n cut a layer whose held-back beat carried act_tlast");
+    flush_inputs();
+    flush_results();
+
     // reads from the end of rst_n until BUSY falls, then a layer
     core_reset();
     wait_busy_after_core_reset();
@@ -2019,6 +2386,62 @@
     wait_busy_after_core_reset();
     run_case("shape_2x2x8");
 
+    // FRAMING: cleared by hresetn with no layer running, the first read after it included
+    tlast_early = 0;
+    run_case("shape_2x2x8");
+    expect_framing(1'b1, "FRAMING after act_tlast on beat 0 of 4");
+    fabric_reset_request = FABRIC_RESET;
+    wait (fabric_reset_request == 0);
+    first = ahb_submit(1'b0, STATUS, '0);
+    wait (hresetn === 1'b1);
+    ahb_wait(first);
+    if (ahb_dropped[first % 256] || ahb_read_data[first % 256][2] !== 1'b0)
+      fail($sformatf("STATUS in the first cycle after hresetn reads 0x%08x after a framing error",
+                     ahb_read_data[first % 256]));
+    run_case("shape_1x1x1");
+    expect_framing(1'b0, "FRAMING after hresetn and a layer framed correctly");
+
+    // hresetn in a layer: its flag is reported, errors before the reset included
+    for (int error = 0; error < 3; error++) begin
+      load_case("before_6x6x16");
+      write_register(SHAPE, shape_word(case_rows, case_columns, case_channels));
+      if (error == 1) tlast_early = 2;
+      if (error == 2) tlast_early = 60;
+      queue_activations();
+      start_layer();
+      wait (act_accepted >= act_allowed - case_beats + 10);
+      clocks(20);
+      fabric_reset_request = FABRIC_RESET;
+      wait (fabric_reset_request == 0);
+      first = ahb_submit(1'b0, STATUS, '0);
+      wait (hresetn === 1'b1);
+      ahb_wait(first);
+      if (ahb_dropped[first % 256] || ahb_read_data[first % 256][1:0] !== 2'b01
+          || ahb_read_data[first % 256][2] !== (error == 1))
+        fail($sformatf("STATUS in the first cycle after hresetn in a layer reads 0x%08x, FRAMING %0d expected",
+                       ahb_read_data[first % 256], error == 1));
+      wait_idle();
+      check_layer_complete();
+      expect_framing(error != 0, "FRAMING of a layer run across hresetn");
+    end
+
+    // both resets together in a layer with a framing error
+    load_case("before_6x6x16");
+    write_register(SHAPE, shape_word(case_rows, case_columns, case_channels));
+    tlast_early = 4;
+    queue_activations();
+    start_layer();
+    wait (act_accepted >= act_allowed - case_beats + 10);
+    clocks(37);
+    core_reset_flush = 1'b1;
+    core_reset_request = CORE_RESET;
+    fabric_reset_request = FABRIC_RESET;
+    wait (core_reset_request == 0 && fabric_reset_request == 0);
+    wait (core_ready && hresetn === 1'b1);
+    wait_idle(1'b0, 5000);
+    expect_framing(1'b0, "FRAMING after both resets in a layer with a framing error");
+    run_case("before_6x6x16");
+
     // hresetn in each hclk cycle of a start handshake
     starts_run = 0;
     starts_discarded = 0;
@@ -2135,6 +2558,77 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // FRAMING in every hclk cycle from a START until after BUSY falls
+  // ---------------------------------------------------------------------------
+  // A read's data shows FRAMING as loaded at the hclk edge that starts its
+  // data phase. Up to FRAMING_CLEAR_HCLK cycles after the START it may show
+  // the layer before; after that it shows 0 until FRAMING_SHOW_NS after the
+  // layer's first error beat, either value until then, and 1 from then on.
+  // From the first read with BUSY at 0 every read returns the layer's flag.
+  task automatic framing_edge(string name, int parity);
+    int          start;
+    int          numbers [FRAMING_READS];
+    bit          previous;
+    bit          flag;
+    bit          known;
+    bit          possible;
+    int          fall;
+    int          change;
+    logic [31:0] data;
+    realtime     loaded;
+
+    load_case(name);
+    ensure_weights();
+    write_register(SHAPE, shape_word(case_rows, case_columns, case_channels));
+    if (framing_shown.size() != 1 || framing_next.size() != 0) fail("bench: FRAMING not settled before the START");
+    previous = framing_shown[0];
+    queue_activations();
+    queue_results();
+    do begin
+      @(posedge hclk);
+      #(0.1);
+    end while (hcycle % 2 != parity);
+    start = ahb_submit(1'b1, CTRL, 32'h1);
+    for (int k = 0; k < FRAMING_READS; k++) numbers[k] = ahb_submit(1'b0, STATUS, '0);
+    ahb_wait(start);
+    act_allowed += case_beats;
+    ahb_wait(numbers[FRAMING_READS - 1]);
+
+    flag = layer_framing[layer_number % 256];
+    fall = -1;
+    change = -1;
+    for (int k = 0; k < FRAMING_READS; k++) begin
+      int number;
+      number = numbers[k] % 256;
+      data = ahb_read_data[number];
+      if (ahb_done_hcycle[number] != ahb_done_hcycle[start % 256] + k + 1)
+        fail("bench: STATUS reads of the FRAMING edge check not back to back");
+      loaded = ahb_done_time[number] - HCLK_PERIOD;
+      known = flag && loaded >= framing_error_time + FRAMING_SHOW_NS;
+      possible = flag && loaded >= framing_error_time;
+      if (data[0] === 1'b0 && fall < 0) fall = k;
+      if (change < 0 && data[2] !== previous) change = k;
+      if (fall >= 0) begin
+        if (data[0] !== 1'b0 || data[2] !== flag)
+          fail($sformatf("FRAMING edge of %s: STATUS reads 0x%08x %0d hclk cycles after START, after BUSY read 0 %0d cycles after it, FRAMING %0d expected",
+                         name, data, k + 1, fall + 1, flag));
+      end else if (k >= FRAMING_CLEAR_HCLK) begin
+        if (known ? data[2] !== 1'b1 : !possible && data[2] !== 1'b0)
+          fail($sformatf("FRAMING edge of %s: FRAMING reads %b %0d hclk cycles after START, %0d expected",
+                         name, data[2], k + 1, known));
+      end else if (data[2] !== previous && data[2] !== 1'b0 && !(possible && data[2] === 1'b1)) begin
+        fail($sformatf("FRAMING edge of %s: FRAMING reads %b %0d hclk cycles after START, the layer before read %0d",
+                       name, data[2], k + 1, previous));
+      end
+    end
+    if (fall < 0) fail("bench: BUSY did not fall within the reads of the FRAMING edge check");
+    $display("FRAMING edge of %s on hclk phase %0d: %0d before, %0d after, changed %0d and BUSY fell %0d hclk cycles after START",
+             name, parity, previous, flag, change + 1, fall + 1);
+    wait_idle();
+    check_layer_complete();
+  endtask
+
+  // ---------------------------------------------------------------------------
   // rst_n in each clk cycle of a start handshake
   // ---------------------------------------------------------------------------
   task automatic test_handshake();
@@ -2163,6 +2657,27 @@
     check_change_edge("shape_1x1x1");
     check_change_edge("shape_2x2x8");
 
+    // FRAMING against BUSY on both hclk phases of the START. After hresetn
+    // the core still holds the flag of the layer before, which must not show.
+    for (int parity = 0; parity < 2; parity++) begin
+      tlast_early = 1;
+      framing_edge("shape_2x2x8", parity);
+      framing_edge("shape_1x1x1", parity);
+      tlast_drop = 1'b1;
+      framing_edge("shape_1x1x1", parity);
+      tlast_drop = 1'b1;
+      framing_edge("shape_2x2x8", parity);
+      framing_edge("shape_2x2x8", parity);
+      tlast_early = 0;
+      framing_edge("shape_2x2x8", parity);
+      fabric_reset();
+      framing_edge("shape_2x2x8", parity);
+      tlast_drop = 1'b1;
+      framing_edge("shape_1x1x1", parity);
+      fabric_reset();
+      framing_edge("shape_1x1x1", parity);
+    end
+
     // rst_n falling in each clk cycle before a START completes. A START that
     // completes before BUSY shows the reset is discarded, one after it is
     // refused, and the counters read 0 from the hresetn before it either way.
@@ -2236,6 +2751,8 @@
     logic [31:0] info;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     counts_shown.push_back(counts_pair(0, 0));
+    framing_shown.push_back(1'b0);
+    framing_trace = $test$plusargs("framing_trace");
 
     // both resets from time zero; INFO is read in the first cycle after hresetn
     fabric_reset_length = 4;
@@ -2267,6 +2784,12 @@
                uncertain_reported, uncertain_kept);
     if (counts_reads == 0 || layers_counted == 0) fail("bench: no layer's NONZERO and CYCLES checked");
     if (counts_next.size() != 0) fail("bench: the counts of the last layer were never read");
+    $display("FRAMING: %0d reads checked, %0d layers ended, %0d of them with a framing error", framing_reads,
+             framing_layers, framing_errors);
+    if (framing_either != 0)
+      $display("FRAMING after a reset that allows two values: %0d times", framing_either);
+    if (framing_reads == 0 || framing_layers == 0) fail("bench: no layer's FRAMING checked");
+    if (framing_next.size() != 0) fail("bench: FRAMING of the last layer was never read");
 
     // nothing more comes out
     clocks(100);
