--- a/tb/isernia_tb.sv
+++ b/tb/isernia_tb.sv
@@ -87,7 +87,7 @@
   function automatic void fail(string message);
     errors++;
     if (errors <= MAX_PRINTED)
-      $display("MISMATCH cycle %0d ring cycle %0d: %s", cycle, ring_cycle, message);
+      $error("MISMATCH cycle %0d ring cycle %0d: %s", cycle, ring_cycle, message);
     if (errors == MAX_ERRORS) begin
       $display("BENCH FAIL (%0d mismatches, run stopped)", errors);
       $finish;
@@ -115,8 +115,8 @@
     forever begin
       #1000.0;
       if ($realtime > watchdog_ns) begin
-        $display("MISMATCH watchdog at %0t ns, waiting for %s", $realtime, waiting_for);
         $display("BENCH FAIL (watchdog)");
+        $error("MISMATCH watchdog at %0t ns, waiting for %s", $realtime, waiting_for);
         $finish;
       end
     end
@@ -245,6 +245,9 @@
   int          load_rebuilds = -1;
   int          start_predictions [$];
   bit          batch_open = 1'b0;
+  bit          batch_cut = 1'b0;
+  longint      core_release_cycle = 0;
+  bit          first_access_after_reset = 1'b0;
   logic [63:0] start_key = RESET_KEY;
   logic [4:0]  load_partition = '0;
   logic [15:0] model_errors = '0;
@@ -288,7 +291,9 @@
   endfunction
 
   function automatic void model_start();
-    if (batch_open)
+    if (batch_cut)
+      fail("start command accepted while a probe batch cut by a core reset is open");
+    else if (batch_open)
       fail("start command accepted while a probe batch is open");
     if (result_queue.size() != 0)
       fail($sformatf("start command accepted with %0d result beats still to leave", result_queue.size()));
@@ -466,13 +471,21 @@
     logic [15:0] code;
     if (phase == PHASE_DISCARD) begin
       beats_discarded++;
+      if (first_access_after_reset && cycle != core_release_cycle + 4)
+        fail($sformatf("first probe beat after the core reset taken at edge %0d after rst_n rose, expected 4",
+                       cycle - core_release_cycle));
+      first_access_after_reset = 1'b0;
       batch_open = !last;
+      if (last)
+        batch_cut = 1'b0;
       return;
     end
     if (phase != PHASE_READY) begin
       fail("probe beat accepted while a load is in progress");
       return;
     end
+    if (batch_cut)
+      fail("probe beat of a batch cut by a core reset answered from the next load");
     expected.data = '0;
     expected.alternate = '0;
     expected.keep = '0;
@@ -501,6 +514,8 @@
       probe_first_handshake = cycle;
     probe_last_handshake = cycle;
     batch_open = !last;
+    if (last)
+      batch_cut = 1'b0;
   endfunction
 
   function automatic string row_text(logic [79:0] row);
@@ -669,12 +684,14 @@
   bit core_reset_previous = 1'b0;
   bit core_pin_previous = 1'b0;
   bit core_checking = 1'b0;
+  logic [SYNC_STAGES-1:0] ring_pin_sync = '1;
 
+  // an open batch is kept through a core reset alone
   function automatic void model_core_reset();
     phase = PHASE_DISCARD;
     load_id = 0;
     load_failed = 1'b0;
-    batch_open = 1'b0;
+    batch_cut = batch_open;
     model_errors = '0;
     model_dropped = 0;
     model_entries = 0;
@@ -693,6 +710,12 @@
     if (!rst_n && core_pin_previous)
       model_core_reset();
 
+    // both resets at once close the batch
+    if (reset_now && !ring_pin_sync[SYNC_STAGES-1]) begin
+      batch_open = 1'b0;
+      batch_cut = 1'b0;
+    end
+
     // ports closed in reset
     if (core_reset_previous) begin
       if (s_build_tready !== 1'b0)
@@ -730,6 +753,7 @@
     drive_sources();
     core_reset_previous = reset_now;
     core_sync = {core_sync[SYNC_STAGES-2:0], rst_n};
+    ring_pin_sync = {ring_pin_sync[SYNC_STAGES-2:0], ring_rst_n};
     core_pin_previous = rst_n;
   end
 
@@ -975,39 +999,57 @@
     return 1.0 + 8.0 * ($urandom % 1000) / 1000.0;
   endfunction
 
+  // A pin rises no earlier than its whole number of cycles after it fell, so that a pulse is never
+  // shorter than the minimum even when the release lands earlier in its cycle than the fall.
+  task automatic release_core_reset(realtime fall, int cycles);
+    repeat (cycles) @(posedge clk);
+    #(core_offset());
+    if ($realtime < fall + cycles * period_ns)
+      #(fall + cycles * period_ns - $realtime);
+    rst_n = 1'b1;
+    core_release_cycle = cycle;
+  endtask
+
+  task automatic release_ring_reset(realtime fall, int cycles);
+    repeat (cycles) @(posedge ring_clk);
+    #(ring_offset());
+    if ($realtime < fall + cycles * 10.0)
+      #(fall + cycles * 10.0 - $realtime);
+    ring_rst_n = 1'b1;
+  endtask
+
   task automatic core_reset_pulse(int cycles);
+    realtime fall;
     @(posedge clk);
     #(core_offset());
     rst_n = 1'b0;
-    repeat (cycles) @(posedge clk);
-    #(core_offset());
-    rst_n = 1'b1;
+    fall = $realtime;
+    release_core_reset(fall, cycles);
   endtask
 
   task automatic ring_reset_pulse(int cycles);
+    realtime fall;
     @(posedge ring_clk);
     #(ring_offset());
     ring_rst_n = 1'b0;
-    repeat (cycles) @(posedge ring_clk);
-    #(ring_offset());
-    ring_rst_n = 1'b1;
+    fall = $realtime;
+    release_ring_reset(fall, cycles);
   endtask
 
-  task automatic reset_all();
+  // both pins fall together and each rises after its own minimum
+  task automatic both_resets();
+    realtime fall;
     rst_n = 1'b0;
     ring_rst_n = 1'b0;
+    fall = $realtime;
     fork
-      begin
-        repeat (CORE_RESET_CYCLES) @(posedge clk);
-        #(core_offset());
-        rst_n = 1'b1;
-      end
-      begin
-        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
-        #(ring_offset());
-        ring_rst_n = 1'b1;
-      end
+      release_core_reset(fall, CORE_RESET_CYCLES);
+      release_ring_reset(fall, RING_RESET_CYCLES);
     join
+  endtask
+
+  task automatic reset_all();
+    both_resets();
     wait_ring_cycles(SYNC_STAGES + 1);
   endtask
 
@@ -1314,8 +1356,10 @@
     expected_phase = (phase == PHASE_READY) ? 5 : (phase == PHASE_DISCARD) ? 0 : -1;
     if (expected_phase >= 0 && status[2:0] != 3'(expected_phase))
       fail($sformatf("STATUS phase %0d, expected %0d", status[2:0], expected_phase));
-    if (status[15:13] != 3'd0)
-      fail($sformatf("STATUS %h has bits [15:13] set", status));
+    if (status[15:14] != 2'd0)
+      fail($sformatf("STATUS %h has bits [15:14] set", status));
+    if (status[13] != batch_open)
+      fail($sformatf("STATUS batch open %b, expected %b", status[13], batch_open));
     if (status[11:8] != 4'(load_id))
       fail($sformatf("STATUS load id %0d, expected %0d", status[11:8], load_id));
     if (status[12] != (phase == PHASE_READY))
@@ -2021,6 +2065,144 @@
     wait_results();
   endtask
 
+  // A batch cut by a core reset is closed by the sender with an empty batch.
+  task automatic close_batch();
+    if (batch_open) begin
+      push_probe(16'd0, 16'd0, 16'd0, 16'd0, 4'b0000, 1'b1);
+      wait_results();
+    end
+  endtask
+
+  task automatic wait_probe_sent();
+    waiting_for = "the probe stream";
+    while (probe_queue.size() != 0 || s_probe_tvalid)
+      @(posedge clk);
+  endtask
+
+  task automatic expect_batch_flag(logic [15:0] status, bit expected, string when);
+    if (status[13] !== expected)
+      fail($sformatf("STATUS[13] %b %s, expected %b", status[13], when, expected));
+  endtask
+
+  // head and rest of one batch, drawn from the current load's codes
+  probe_beat_t cut_rest [$];
+
+  function automatic void queue_cut_head(int sent, int total);
+    probe_beat_t beat;
+    cut_rest.delete();
+    for (int i = 0; i < total; i++) begin
+      beat.data = {pick_code(0), pick_code(0), pick_code(0), pick_code(0)};
+      beat.keep = '1;
+      beat.last = (i == total - 1);
+      if (i < sent)
+        probe_queue.push_back(beat);
+      else
+        cut_rest.push_back(beat);
+    end
+  endfunction
+
+  typedef enum int {CUT_START_FIRST, CUT_START_WAITING, CUT_REST_FIRST, CUT_EMPTY_BATCH} cut_order_t;
+
+  // One batch cut by a core reset after sent of total beats. The order says whether the start
+  // command of the next load goes ahead of the rest of the batch, was already waiting when the reset
+  // came, or follows it, or whether the sender closes the batch with an empty batch.
+  task automatic cut_batch(int sent, int total, cut_order_t order);
+    logic [15:0] status;
+    longint      discarded;
+    int          starts;
+    int          rest;
+
+    queue_cut_head(sent, total);
+    wait_probe_sent();
+    if (sent > 1) begin
+      wait_results();
+      check_registers();
+    end
+    if (order == CUT_START_WAITING) begin
+      queue_random_load(32, 96, 32);
+      wait_cycles(60);
+      if (starts_seen != starts_queued - 1)
+        fail("start command taken while a probe batch is open");
+    end
+
+    core_reset_pulse(CORE_RESET_CYCLES);
+    discarded = beats_discarded;
+    starts = starts_seen;
+    rest = (order == CUT_EMPTY_BATCH) ? 1 : cut_rest.size();
+
+    // first cycle after the reset
+    if (order == CUT_START_FIRST) begin
+      queue_random_load(32, 96, 32);
+    end else begin
+      first_access_after_reset = 1'b1;
+      if (order == CUT_EMPTY_BATCH)
+        push_probe(16'd0, 16'd0, 16'd0, 16'd0, 4'b0000, 1'b1);
+      else
+        probe_queue = {probe_queue, cut_rest};
+    end
+    ring_read(REG_STATUS, status);
+    if (sent > 1)
+      expect_batch_flag(status, 1'b1, "in the first ring cycle after the core reset");
+
+    if (order == CUT_START_FIRST) begin
+      check_registers();
+      if (starts_seen != starts)
+        fail("start command taken before the cut batch ended");
+      probe_queue = {probe_queue, cut_rest};
+    end else begin
+      wait_probe_sent();
+      if (first_access_after_reset)
+        fail("no probe beat taken after the core reset");
+      if (order != CUT_START_WAITING)
+        check_registers();
+      if (order != CUT_START_WAITING)
+        queue_random_load(32, 96, 32);
+    end
+    wait_started();
+    wait_loaded();
+    if (beats_discarded != discarded + rest)
+      fail($sformatf("%0d beats of the cut batch discarded, expected %0d", beats_discarded - discarded, rest));
+    check_registers();
+    probe_planned_and_check(4, 0);
+  endtask
+
+  // probe batches cut by a core reset
+  task automatic test_cut_batch();
+    logic [4:0]  slice_partition;
+    logic [63:0] key;
+    longint      discarded;
+
+    slice_partition = 5'(1 + $urandom % 31);
+    key = random_key();
+    configure(slice_partition, key);
+    queue_random_load(64, 256, 64);
+    wait_started();
+    wait_loaded();
+
+    // beats sent, beats in all and order of each cut, where 5 of 6 leaves only the tlast beat
+    for (int step = 0; step < 6; step++) begin
+      int sent [6] = '{1, 3, 5, 3, 3, 2};
+      int total [6] = '{4, 6, 6, 6, 6, 5};
+      cut_order_t order [6] = '{CUT_START_FIRST, CUT_START_FIRST, CUT_START_FIRST, CUT_START_WAITING,
+                                CUT_REST_FIRST, CUT_EMPTY_BATCH};
+      cut_batch(sent[step], total[step], order[step]);
+    end
+
+    // reset between batches
+    queue_batch(4, 0, 1'b0);
+    wait_results();
+    check_registers();
+    discarded = beats_discarded;
+    core_reset_pulse(CORE_RESET_CYCLES);
+    queue_random_load(32, 96, 32);
+    wait_started();
+    wait_loaded();
+    if (beats_discarded != discarded)
+      fail("probe beats discarded after a reset between batches");
+    check_registers();
+    probe_planned_and_check(8, 0);
+  endtask
+
   // core reset alone
   task automatic test_core_reset();
     logic [4:0]  slice_partition;
@@ -2092,6 +2274,8 @@
     strict_latency = 1'b1;
     probe_planned_and_check(20);
     check_registers();
+
+    test_cut_batch();
   endtask
 
   // ring reset alone
@@ -2099,6 +2283,7 @@
     logic [4:0]  slice_partition;
     logic [63:0] key;
     logic [15:0] value;
+    realtime     fall;
 
     slice_partition = 5'(1 + $urandom % 31);
     key = random_key();
@@ -2150,37 +2335,60 @@
     wait_started();
     probe_planned_and_check(20, 5);
     check_registers();
+
+    // The batch stays open through a ring reset alone, its rest is answered from the current load, and
+    // a start command waits for its tlast.
+    queue_cut_head(3, 6);
+    wait_probe_sent();
+    wait_results();
+    check_registers();
+    push_empty_load();
+    wait_cycles(60);
+    @(posedge ring_clk);
+    #(ring_offset());
+    ring_rst_n = 1'b0;
+    fall = $realtime;
+    probe_queue.push_back(cut_rest.pop_front());
+    release_ring_reset(fall, RING_RESET_CYCLES);
+    @(posedge ring_clk);
+    ring_read(REG_STATUS, value);
+    if (value !== 16'h0000)
+      expect_batch_flag(value, 1'b1, "in the first ring cycle after the ring reset");
+    wait_results();
+    configure(slice_partition, key);
+    check_registers();
+    if (starts_seen != starts_queued - 1)
+      fail("start command taken while a probe batch is open across a ring reset");
+    probe_queue = {probe_queue, cut_rest};
+    wait_results();
+    wait_started();
+    wait_loaded();
+    check_registers();
   endtask
 
   // reset during a key transfer
   task automatic reset_in_transfer(bit core, bit ring, int offset, logic [63:0] old_key, logic [63:0] new_key);
     logic [63:0] active;
     logic [63:0] settled_key;
+    realtime     fall;
     ring_write(REG_KEY3, new_key[63:48]);
     if (core && !ring) begin
       repeat (offset) @(posedge clk);
       #(core_offset());
       rst_n = 1'b0;
-      repeat (CORE_RESET_CYCLES) @(posedge clk);
-      #(core_offset());
-      rst_n = 1'b1;
+      release_core_reset($realtime, CORE_RESET_CYCLES);
     end else begin
       repeat (offset) @(posedge ring_clk);
       #(ring_offset());
       ring_rst_n = 1'b0;
       if (core)
         rst_n = 1'b0;
+      fall = $realtime;
       fork
-        begin
-          repeat (RING_RESET_CYCLES) @(posedge ring_clk);
-          #(ring_offset());
-          ring_rst_n = 1'b1;
-        end
+        release_ring_reset(fall, RING_RESET_CYCLES);
         begin
           if (core) begin
-            repeat (CORE_RESET_CYCLES) @(posedge clk);
-            #(core_offset());
-            rst_n = 1'b1;
+            release_core_reset(fall, CORE_RESET_CYCLES);
           end else begin
             // start during the ring reset
             repeat (2) @(posedge ring_clk);
@@ -2247,6 +2455,7 @@
     if (reprogram)
       configure(slice_partition, key);
     wait_results();
+    close_batch();
     plan_random(128, 400, 128);
     plan_load();
     wait_started();
@@ -2255,6 +2464,28 @@
     check_registers();
   endtask
 
+  task automatic core_reset_pulse_late_ring(int delay);
+    realtime fall;
+    @(posedge clk);
+    #(core_offset());
+    rst_n = 1'b0;
+    fall = $realtime;
+    repeat (CORE_RESET_CYCLES) @(posedge clk);
+    push_empty_load();
+    @(posedge ring_clk);
+    #1.0;
+    ring_rst_n = 1'b0;
+    fork
+      release_ring_reset($realtime, RING_RESET_CYCLES);
+      begin
+        repeat (delay) @(posedge clk);
+        #(core_offset());
+        rst_n = 1'b1;
+        core_release_cycle = cycle;
+      end
+    join
+  endtask
+
   task automatic test_resets();
     logic [4:0]  slice_partition;
     logic [63:0] key;
@@ -2266,21 +2497,8 @@
 
     // both resets together
     random_state(2500);
-    rst_n = 1'b0;
-    ring_rst_n = 1'b0;
     flush_sources();
-    fork
-      begin
-        repeat (CORE_RESET_CYCLES) @(posedge clk);
-        #(core_offset());
-        rst_n = 1'b1;
-      end
-      begin
-        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
-        #(ring_offset());
-        ring_rst_n = 1'b1;
-      end
-    join
+    both_resets();
     @(posedge ring_clk);
     expect_register(REG_PARTITION, 16'h0000, "PARTITION after both resets");
     check_registers();
@@ -2321,6 +2539,37 @@
       key = new_key;
     end
     recover_and_check(slice_partition, key, 1'b1);
+
+    // The ring pin falls late in a core reset, just before rst_n rises. The core's first round then
+    // carries the payload of the round that the ring side had launched before its reset, which must not
+    // be taken, so the start command waiting on the build stream gets the reset key.
+    for (int delay = 0; delay < 4; delay++) begin
+      configure(slice_partition, key);
+      flush_sources();
+      core_reset_pulse_late_ring(delay);
+      wait_started();
+      wait_loaded();
+      check_registers();
+      expect_register(REG_PARTITION, 16'h0000, "PARTITION after a ring reset late in a core reset");
+    end
+    configure(slice_partition, key);
+    recover_and_check(slice_partition, key, 1'b0);
+
+    // Both resets close a batch, so the next start command is taken with no probe beat.
+    queue_cut_head(3, 6);
+    wait_probe_sent();
+    wait_results();
+    check_registers();
+    both_resets();
+    @(posedge ring_clk);
+    expect_register(REG_STATUS, 16'h0000, "STATUS after both resets in mid-batch");
+    check_registers();
+    configure(slice_partition, key);
+    queue_random_load(32, 96, 32);
+    wait_started();
+    wait_loaded();
+    check_registers();
+    probe_planned_and_check(4, 0);
   endtask
 
   // reset synchronizers bypassed
@@ -2391,6 +2640,7 @@
       "two_joins": test_two_joins();
       "protocol": test_protocol();
       "core_reset": test_core_reset();
+      "cut_batch": test_cut_batch();
       "ring_reset": test_ring_reset();
       "test_mode": test_reset_bypass();
       "resets": begin
