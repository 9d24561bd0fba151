# ============================================================================
# scrub_guarantee.patch : release 1.2 RTL and bench change
# ============================================================================
# make eco-src applies it to a copy of the project in build/eco/src.

diff --git a/design.json b/design.json
index 1327b39..b551465 100644
--- a/design.json
+++ b/design.json
@@ -70,6 +70,7 @@
       "+test=resets",
       "+test=idle",
       "+test=scrub",
+      "+test=epoch",
       "+test=output",
       "+test=overflow",
       "+test=bist"
diff --git a/designs/mobara_slice.json b/designs/mobara_slice.json
index 4924f79..d5d17d7 100644
--- a/designs/mobara_slice.json
+++ b/designs/mobara_slice.json
@@ -61,6 +61,7 @@
       "+test=resets",
       "+test=idle",
       "+test=scrub",
+      "+test=epoch",
       "+test=output",
       "+test=overflow",
       "+test=bist"
diff --git a/rtl/mobara_core.sv b/rtl/mobara_core.sv
index 96e2567..b9aa803 100644
--- a/rtl/mobara_core.sv
+++ b/rtl/mobara_core.sv
@@ -105,6 +105,7 @@ module mobara_core (
   logic [5:0][1:0]  slice_cfg_epoch;
   logic             slice_sweep_start;
   logic [5:0]       slice_sweep_busy;
+  logic [5:0]       slice_scrub_pass;
   logic [5:0]       slice_cmd_valid;
   logic [5:0]       slice_cmd_rescan;
   logic [5:0]       slice_cmd_own;
@@ -264,6 +265,7 @@ module mobara_core (
     .slice_cfg_epoch          (slice_cfg_epoch),
     .slice_sweep_start        (slice_sweep_start),
     .slice_sweep_busy         (slice_sweep_busy),
+    .slice_scrub_pass         (slice_scrub_pass),
     .slice_cmd_valid          (slice_cmd_valid),
     .slice_cmd_rescan         (slice_cmd_rescan),
     .slice_cmd_own            (slice_cmd_own),
@@ -323,6 +325,7 @@ module mobara_core (
     .cfg_epoch          (slice_cfg_epoch[0]),
     .sweep_start        (slice_sweep_start),
     .sweep_busy         (slice_sweep_busy[0]),
+    .scrub_pass         (slice_scrub_pass[0]),
     .cmd_valid          (slice_cmd_valid[0]),
     .cmd_rescan         (slice_cmd_rescan[0]),
     .cmd_own            (slice_cmd_own[0]),
@@ -373,6 +376,7 @@ module mobara_core (
     .cfg_epoch          (slice_cfg_epoch[1]),
     .sweep_start        (slice_sweep_start),
     .sweep_busy         (slice_sweep_busy[1]),
+    .scrub_pass         (slice_scrub_pass[1]),
     .cmd_valid          (slice_cmd_valid[1]),
     .cmd_rescan         (slice_cmd_rescan[1]),
     .cmd_own            (slice_cmd_own[1]),
@@ -423,6 +427,7 @@ module mobara_core (
     .cfg_epoch          (slice_cfg_epoch[2]),
     .sweep_start        (slice_sweep_start),
     .sweep_busy         (slice_sweep_busy[2]),
+    .scrub_pass         (slice_scrub_pass[2]),
     .cmd_valid          (slice_cmd_valid[2]),
     .cmd_rescan         (slice_cmd_rescan[2]),
     .cmd_own            (slice_cmd_own[2]),
@@ -473,6 +478,7 @@ module mobara_core (
     .cfg_epoch          (slice_cfg_epoch[3]),
     .sweep_start        (slice_sweep_start),
     .sweep_busy         (slice_sweep_busy[3]),
+    .scrub_pass         (slice_scrub_pass[3]),
     .cmd_valid          (slice_cmd_valid[3]),
     .cmd_rescan         (slice_cmd_rescan[3]),
     .cmd_own            (slice_cmd_own[3]),
@@ -523,6 +529,7 @@ module mobara_core (
     .cfg_epoch          (slice_cfg_epoch[4]),
     .sweep_start        (slice_sweep_start),
     .sweep_busy         (slice_sweep_busy[4]),
+    .scrub_pass         (slice_scrub_pass[4]),
     .cmd_valid          (slice_cmd_valid[4]),
     .cmd_rescan         (slice_cmd_rescan[4]),
     .cmd_own            (slice_cmd_own[4]),
@@ -573,6 +580,7 @@ module mobara_core (
     .cfg_epoch          (slice_cfg_epoch[5]),
     .sweep_start        (slice_sweep_start),
     .sweep_busy         (slice_sweep_busy[5]),
+    .scrub_pass         (slice_scrub_pass[5]),
     .cmd_valid          (slice_cmd_valid[5]),
     .cmd_rescan         (slice_cmd_rescan[5]),
     .cmd_own            (slice_cmd_own[5]),
diff --git a/rtl/mobara_scrubber.sv b/rtl/mobara_scrubber.sv
index 4ef4937..a33261d 100644
--- a/rtl/mobara_scrubber.sv
+++ b/rtl/mobara_scrubber.sv
@@ -7,10 +7,12 @@ module mobara_scrubber (
   input  logic        rst_n,
   input  logic        hold,
   input  logic [1:0]  epoch,
+  input  logic        epoch_change,
 
   // sweep
   input  logic        sweep_start,
   output logic        sweep_busy,
+  output logic        pass_done,
 
   // state port A
   output logic        read_request,
@@ -47,6 +49,9 @@ module mobara_scrubber (
   logic       dirty;
   logic       touched;
   logic [1:0] stale;
+  logic       advance;
+  logic       sweep_wrap;
+  logic       pass_open;
 
   // --------------------------------------------------------------------------
   // Stale halves and probe hazards
@@ -144,4 +149,30 @@ module mobara_scrubber (
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Whole passes under the current epoch
+  // --------------------------------------------------------------------------
+
+  assign advance    = !sweep_start && !sweep_busy && !hold
+                      && ((phase == CHECK && !dirty && !touched && stale == 2'b00)
+                          || (phase == WRITE && write_issue));
+  assign sweep_wrap = !sweep_start && sweep_busy && !sweep_tail && write_issue;
+
+  // A pass counts only if it began after this slice took the current epoch. A
+  // sweep clears every word, so it opens a pass as the walk from word 0 does.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pass_open <= 1'b0;
+      pass_done <= 1'b0;
+    end else if (epoch_change) begin
+      pass_open <= 1'b0;
+      pass_done <= 1'b0;
+    end else if (sweep_start) begin
+      pass_open <= 1'b1;
+    end else if (address == 8'd255 && (advance || sweep_wrap)) begin
+      pass_open <= 1'b1;
+      pass_done <= pass_done || pass_open;
+    end
+  end
+
 endmodule
diff --git a/rtl/mobara_slice.sv b/rtl/mobara_slice.sv
index 4949bad..31d8317 100644
--- a/rtl/mobara_slice.sv
+++ b/rtl/mobara_slice.sv
@@ -16,6 +16,7 @@ module mobara_slice (
   input  logic [1:0]  cfg_epoch,
   input  logic        sweep_start,
   output logic        sweep_busy,
+  output logic        scrub_pass,
 
   // probe command
   input  logic        cmd_valid,
@@ -382,8 +383,10 @@ module mobara_slice (
     .rst_n         (rst_n),
     .hold          (test_enable),
     .epoch         (current_epoch),
+    .epoch_change  (cfg_epoch != current_epoch),
     .sweep_start   (sweep_start),
     .sweep_busy    (sweep_busy),
+    .pass_done     (scrub_pass),
     .read_request  (scrub_read_request),
     .read_address  (scrub_read_address),
     .read_issue    (scrub_read_issue),
diff --git a/rtl/mobara_spine.sv b/rtl/mobara_spine.sv
index c873eb5..2e94d5d 100644
--- a/rtl/mobara_spine.sv
+++ b/rtl/mobara_spine.sv
@@ -28,6 +28,7 @@ module mobara_spine #(
   output logic [5:0][1:0]   slice_cfg_epoch,
   output logic              slice_sweep_start,
   input  logic [5:0]        slice_sweep_busy,
+  input  logic [5:0]        slice_scrub_pass,
 
   // slice probe commands
   output logic [5:0]        slice_cmd_valid,
@@ -118,7 +119,9 @@ module mobara_spine #(
   mobara_tick_extend u_tick (
     .clk             (clk),
     .rst_n           (rst_n),
+    .cfg_enable      (cfg_enable),
     .cfg_idle_period (cfg_idle_period),
+    .scrub_pass      (slice_scrub_pass),
     .fifo_empty      (fifo_empty),
     .fifo_data       (fifo_data),
     .take            (take),
diff --git a/rtl/mobara_tick_extend.sv b/rtl/mobara_tick_extend.sv
index 6ff8624..7cfadc8 100644
--- a/rtl/mobara_tick_extend.sv
+++ b/rtl/mobara_tick_extend.sv
@@ -7,8 +7,12 @@ module mobara_tick_extend (
   input  logic        rst_n,
 
   // configuration
+  input  logic        cfg_enable,
   input  logic [23:0] cfg_idle_period,
 
+  // whole scrub passes of the slices under the current epoch
+  input  logic [5:0]  scrub_pass,
+
   // input FIFO read side
   input  logic        fifo_empty,
   input  logic [40:0] fifo_data,
@@ -39,6 +43,10 @@ module mobara_tick_extend (
   logic [2:0]  fifo_bank;
   logic [13:0] last_tick;
   logic [1:0]  fifo_epoch;
+  logic        fifo_step;
+  logic        step_hold;
+  logic [5:0]  pass_seen;
+  logic [1:0]  epoch_last;
 
   assign fifo_wire = fifo_data[40:32];
   assign fifo_tick = fifo_data[31:18];
@@ -47,7 +55,15 @@ module mobara_tick_extend (
   assign fifo_index = 6'((18'(fifo_wire) * 18'd171) >> 10);
   assign fifo_bank  = 3'(fifo_wire - 9'(fifo_index) * 9'd6);
 
-  assign fifo_epoch = (fifo_tick < last_tick) ? epoch + 2'd1 : epoch;
+  assign fifo_step  = fifo_tick < last_tick;
+  assign fifo_epoch = fifo_step ? epoch + 2'd1 : epoch;
+
+  // A head that steps the epoch waits until every slice has scrubbed a whole
+  // pass since the last step, so that no stale hit lives to see its epoch bits
+  // come round again. In the cycle after a step the passes seen are not yet
+  // cleared, and the changed epoch holds the head instead. Hits discarded
+  // while disabled are not held, because enable sweeps the window.
+  assign step_hold = fifo_step && cfg_enable && (pass_seen != 6'b111111 || epoch != epoch_last);
 
   // The head is decoded again after every take and every idle retirement,
   // because both change the epoch and the last tick it depends on.
@@ -55,7 +71,7 @@ module mobara_tick_extend (
     if (!rst_n) begin
       head_valid <= 1'b0;
     end else begin
-      head_valid <= !fifo_empty && !take && !idle_fire;
+      head_valid <= !fifo_empty && !take && !idle_fire && !step_hold;
     end
   end
 
@@ -84,6 +100,23 @@ module mobara_tick_extend (
     end
   end
 
+  // A slice takes the epoch a cycle after it steps and clears its pass pin
+  // then, so the passes seen are cleared in the cycle after a step, in which
+  // the pins still show the last epoch's passes.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pass_seen  <= 6'b000000;
+      epoch_last <= 2'd0;
+    end else begin
+      epoch_last <= epoch;
+      if (epoch != epoch_last) begin
+        pass_seen <= 6'b000000;
+      end else begin
+        pass_seen <= pass_seen | scrub_pass;
+      end
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Idle timer
   // --------------------------------------------------------------------------
@@ -106,7 +139,9 @@ module mobara_tick_extend (
       if (idle_armed && !idle_expired && idle_count != '1) begin
         idle_count <= idle_count + 24'd1;
       end
-      if (idle_fire) begin
+      // A held head is a hit that has arrived, so the timer stops until it
+      // is taken, which arms it again.
+      if (idle_fire || (!fifo_empty && step_hold)) begin
         idle_armed <= 1'b0;
       end
     end
diff --git a/tb/mobara_chip_tb.sv b/tb/mobara_chip_tb.sv
index be5cb89..6b4609a 100644
--- a/tb/mobara_chip_tb.sv
+++ b/tb/mobara_chip_tb.sv
@@ -276,6 +276,18 @@ module mobara_chip_tb;
       send_idle(3);
   endtask
 
+  // The same pace with three beats (four cycles) for each promotion of the hit.
+  // A burst hit goes at the full receive rate, to leave some hits in the FIFO.
+  task automatic send_sustained(int wire_number, int tick, int charge, bit burst = 1'b0);
+    send_hit(wire_number, tick, charge, 1'b1, 1'b0);
+    if (burst)
+      return;
+    paced_hits++;
+    if (paced_hits % 4 == 0)
+      send_idle(3);
+    send_idle(3 * model.last_promotions + model.last_merges);
+  endtask
+
   // Background traffic for the runs that act while hits flow
   hit_t scenario[$];
   hit_t background_list[$];
@@ -632,6 +644,23 @@ module mobara_chip_tb;
     #(1000.0);
   endtask
 
+  // A held step can keep the input FIFO full for two scrub passes
+  task automatic wait_fifo_empty(string where, real timeout_ns);
+    logic [31:0] status;
+    realtime     limit;
+    if (self_test)
+      return;
+    wait (beat_queue.size() == 0);
+    limit  = $realtime + timeout_ns;
+    status = '0;
+    while (!status[3] && $realtime < limit) begin
+      #(1000.0);
+      spi_read(REG_STATUS, status);
+    end
+    if (!status[3])
+      report_error($sformatf("%s: STATUS.fifo_empty stays low for %0.0f ns", where, timeout_ns));
+  endtask
+
   // ==========================================================================
   // Checks
   // ==========================================================================
@@ -909,6 +938,20 @@ module mobara_chip_tb;
     sort_scenario();
   endfunction
 
+  // Isolated hits on wires 64 to 383, eight ticks apart
+  function automatic void add_background(int first_tick, int last_tick);
+    for (int tick = first_tick; tick <= last_tick; tick += 8)
+      add(64 + (tick / 8 * 97) % 320, tick, 20 + (tick / 8) % 1000);
+  endfunction
+
+  // Two wires over two ticks: with threshold 3 the last hit promotes the other three
+  function automatic void add_square(int wire_number, int tick, int charge, int span = 1);
+    add(wire_number, tick, charge);
+    add(wire_number + 1, tick, charge + 1);
+    add(wire_number, tick + span, charge + 2);
+    add(wire_number + 1, tick + span, charge + 3);
+  endfunction
+
   // ==========================================================================
   // Run: workload
   // ==========================================================================
@@ -2045,7 +2088,10 @@ module mobara_chip_tb;
   // ==========================================================================
   task automatic run_scrub();
     int base;
+    int quiet_beats;
 
+    // three scrub passes without traffic, 1,024 cycles each
+    quiet_beats = int'(3.0 * 1024.0 * clk_period / RX_PERIOD);
     configure(1, 16, 3);
     clusterer_enable();
 
@@ -2070,23 +2116,26 @@ module mobara_chip_tb;
     checkpoint("stale hits");
 
     // Hits written over stale ring slots of slice 0 while its scrubber walks the same
-    // words. A paced stream on wire 0 holds the scrubber at index 0 while the epoch
-    // moves on by two. Each index then gets six hits over stale slots 2 to 7, which hold
-    // the scrubber at word 0, a hit over slot 0, four hits elsewhere and a partner at
-    // the tick of slot 0. A scrub write of word 0 that is not dropped after the probe
-    // has written the word would clear the hit in slot 0 and lose its record.
+    // words. The epoch moves on by two, and a step waits for whole scrub passes
+    // after the one before, so the stream pauses for them after the first step. A
+    // paced stream on wire 0 then holds the scrubber at index 0 up to the second
+    // step. Each index then gets six hits over stale slots 2 to 7, which hold the
+    // scrubber at word 0, a hit over slot 0, four hits elsewhere and a partner at the
+    // tick of slot 0. A scrub write of word 0 that is not dropped after the probe has
+    // written the word would clear the hit in slot 0 and lose its record.
     configure(0, 0, 1);
     clusterer_enable();
     for (int index = 1; index <= 40; index++)
       for (int slot = 0; slot < 10; slot++)
         send_hit(6 * index, 1000 + 10 * index + slot, 10);
     drain("stale slots");
+    send_hit(0, 10, 5, 1'b1, 1'b0);
+    send_idle(quiet_beats);
     paced_hits = 0;
     for (int i = 0; i < 10; i++)
-      send_hit(0, 1500 + i, 5, 1'b1, 1'b0);
+      send_hit(0, 11 + i, 5, 1'b1, 1'b0);
     for (int i = 10; i < 300; i++)
-      send_paced(0, 1500 + i, 5);
-    send_paced(0, 10, 5);
+      send_paced(0, 11 + i, 5);
     send_paced(0, 5, 5);
     for (int index = 1; index <= 40; index++) begin
       base = 20 + 8 * index;
@@ -2109,7 +2158,8 @@ module mobara_chip_tb;
     // words 2 and 3 fall in cycles in which port A is free. The hits step through the
     // indices a little faster than the scrubber, so that one of them meets it at
     // word 3, and a scrub write of word 3 read before the probe wrote it would clear
-    // that hit and lose its record.
+    // that hit and lose its record. The two steps are three whole passes apart, so
+    // the second is not held and finds the scrubber at the word of the first.
     configure(0, 0, 1);
     clusterer_enable();
     for (int index = 1; index <= 56; index++)
@@ -2117,6 +2167,7 @@ module mobara_chip_tb;
         send_hit(6 * index + 3, 1000 + 14 * index + slot, 10);
     drain("stale slots 6 and 7");
     send_hit(381, 10, 5, 1'b1, 1'b0);
+    send_idle(quiet_beats);
     send_hit(381, 5, 5, 1'b1, 1'b0);
     for (int index = 46; index <= 56; index++) begin
       base = 20 + 4 * index;
@@ -2129,6 +2180,255 @@ module mobara_chip_tb;
     checkpoint("hits over stale slot 6");
   endtask
 
+  // ==========================================================================
+  // Run: alias
+  // ==========================================================================
+  // A hit stored in epoch e is live again in epoch e + 4 unless the scrubber has
+  // visited its word while the epoch was e + 2 or e + 3. Three steps in a row
+  // leave it no time for that, unless each step waits for whole passes.
+  // The five epoch cases share one run, each from a reset, since the bench
+  // has room for one more run.
+  task automatic run_epoch();
+    run_alias();
+    chip_reset();
+    run_wraps();
+    chip_reset();
+    run_wraps_hold();
+    chip_reset();
+    run_idle_hold();
+    chip_reset();
+    run_partial();
+  endtask
+
+  task automatic run_alias();
+    int bait_wire;
+
+    configure(1, 4, 3);
+    clusterer_enable();
+
+    // twelve isolated baits at tick 8000, two in each slice, in ring slots 0 to 5
+    for (int k = 0; k < 12; k++) begin
+      bait_wire = 10 + 31 * k;
+      for (int slot = 0; slot < k % 6; slot++)
+        add(bait_wire, 6000 + 100 * slot + k, 5);
+      add(bait_wire, 8000, 300 + k);
+    end
+    sort_scenario();
+    send_scenario();
+    drain("alias baits");
+
+    // four steps in consecutive hits
+    send_hit(380, 7000, 5, 1'b1, 1'b0);
+    send_hit(374, 6000, 5, 1'b1, 1'b0);
+    send_hit(368, 5000, 5, 1'b1, 1'b0);
+    send_hit(362, 4000, 5, 1'b1, 1'b0);
+    wait_fifo_empty("alias steps", 100000.0);
+
+    // A square beside each bait at its tick, 65,536 ticks later. A bait taken as a
+    // neighbor joins the record and takes one promotion away.
+    for (int k = 0; k < 12; k++) begin
+      bait_wire = 10 + 31 * k;
+      add_square(bait_wire + 1, 8000, 20 + 10 * k);
+      expect_record("square beside a bait four epochs old",
+                    make_record(4 * (20 + 10 * k) + 6, 4, bait_wire + 1, bait_wire + 2, 8000, 1));
+    end
+    sort_scenario();
+    send_scenario();
+    checkpoint("alias");
+  endtask
+
+  // ==========================================================================
+  // Run: wraps
+  // ==========================================================================
+  // Three wraps about 10,000 cycles apart at the sustained rate. No step waits,
+  // so no hit may be dropped.
+  task automatic run_wraps();
+    int hits;
+
+    configure(1, 4, 3);
+    clusterer_enable();
+    scenario.delete();
+    add_background(15000, 50550);
+    for (int tick = 15250; tick < 50500; tick += 500)
+      add_square(2 + (tick / 500 * 13) % 56, tick, 100 + (tick / 500) % 200);
+    for (int wrap = 1; wrap <= 3; wrap++) begin
+      add_square(58, wrap * WRAP - 1, 600 + wrap, 2);
+      expect_record("square across a wrap", make_record(4 * (600 + wrap) + 6, 4, 58, 59, WRAP - 1, 2));
+    end
+    sort_scenario();
+    hits       = scenario.size();
+    paced_hits = 0;
+    foreach (scenario[i])
+      send_sustained(scenario[i].wire_number, scenario[i].tick, scenario[i].charge, i < 20);
+    scenario.delete();
+    note($sformatf("wraps: %0d hits across three wraps", hits));
+    checkpoint("wraps");
+  endtask
+
+  // ==========================================================================
+  // Run: wraps_hold
+  // ==========================================================================
+  // Four wraps within ten hits of a stream at the sustained rate. The second,
+  // third and fourth steps wait for whole passes, and the FIFO drops hits of the
+  // stream behind them. Every hit up to the fourth step fits in the FIFO behind
+  // the second, and the hits after it are isolated and lie in one epoch, so the
+  // drops change no record and no epoch.
+  task automatic run_wraps_hold();
+    int     bait_wire[6] = '{2, 9, 16, 23, 30, 37};
+    longint accepted;
+    longint dropped;
+    longint promotions;
+    longint busy;
+
+    configure(1, 4, 3);
+    clusterer_enable();
+
+    // stream in epoch 0 with a bait in each slice at tick 12500
+    scenario.delete();
+    add_background(12000, 16376);
+    for (int tick = 12250; tick < 16300; tick += 500)
+      add_square(44 + (tick / 500 * 5) % 14, tick, 100 + tick / 500);
+    foreach (bait_wire[k])
+      add(bait_wire[k], 12500, 300 + k);
+
+    // wraps
+    add(100, WRAP + 100, 20);
+    add(200, WRAP + 108, 20);
+    add(300, WRAP + 116, 20);
+    add(110, 2 * WRAP + 50, 20);
+    add(210, 2 * WRAP + 58, 20);
+    add(310, 2 * WRAP + 66, 20);
+    add(120, 3 * WRAP + 20, 20);
+    add(220, 3 * WRAP + 28, 20);
+    add(320, 3 * WRAP + 36, 20);
+    add(130, 4 * WRAP + 10, 20);
+    add_background(4 * WRAP + 18, 4 * WRAP + 4800);
+    sort_scenario();
+    paced_hits = 0;
+    foreach (scenario[i])
+      send_sustained(scenario[i].wire_number, scenario[i].tick, scenario[i].charge, i < 20);
+    scenario.delete();
+
+    // squares beside the baits four epochs on, once no step is held
+    wait_fifo_empty("wraps_hold", 200000.0);
+    foreach (bait_wire[k]) begin
+      add_square(bait_wire[k] + 1, 4 * WRAP + 12500, 400 + 10 * k);
+      expect_record("square beside a bait four epochs old",
+                    make_record(4 * (400 + 10 * k) + 6, 4, bait_wire[k] + 1, bait_wire[k] + 2, 12500, 1));
+    end
+    sort_scenario();
+    send_scenario();
+
+    // The model takes every hit, so the counts of taken and dropped hits are
+    // checked by their sum and by BUSY_CYCLES.
+    drain("wraps_hold");
+    clusterer_disable();
+    check_records("wraps_hold");
+    check_counters("wraps_hold", 6'b100011);
+    if (!self_test) begin
+      accepted   = longint'(counter_value[0]) - counter_base[0];
+      dropped    = longint'(counter_value[1]) - counter_base[1];
+      promotions = longint'(counter_value[2]) - counter_base[2];
+      busy       = longint'(counter_value[5]) - counter_base[5];
+      note($sformatf("wraps_hold: %0d hits sent, %0d accepted, %0d dropped", model.accepted + model.dropped,
+                     accepted, dropped));
+      if (dropped == 0)
+        report_error("wraps_hold: no hit was dropped behind a held step");
+      if (accepted + dropped != model.accepted + model.dropped)
+        report_error($sformatf("wraps_hold: accepted %0d + dropped %0d differs from %0d sent",
+                               accepted, dropped, model.accepted + model.dropped));
+      if (busy != 5 * accepted + 4 * promotions)
+        report_error($sformatf("wraps_hold: BUSY_CYCLES %0d for %0d hits and %0d promotions",
+                               busy, accepted, promotions));
+    end
+    check_free_cases("wraps_hold", 1'b1);
+    check_alarm("wraps_hold");
+    rebase_counters();
+  endtask
+
+  // ==========================================================================
+  // Run: idle_hold
+  // ==========================================================================
+  // A second step within one pass is held for longer than the idle period. The
+  // timer must wait, or it would close the square before the held hit joins it.
+  task automatic run_idle_hold();
+    int          idle;
+    longint      taken;
+    logic [31:0] value;
+
+    idle = 200;
+    configure(1, 8, 3, 0, 1024, 0, idle);
+    clusterer_enable();
+
+    // first step, a square, then a second step whose hits join the square
+    send_hit(300, 16000, 5, 1'b1, 1'b0);
+    send_hit(306, 10, 6, 1'b1, 1'b0);
+    send_hit(100, 16380, 10, 1'b1, 1'b0);
+    send_hit(101, 16380, 11, 1'b1, 1'b0);
+    send_hit(100, 16381, 12, 1'b1, 1'b0);
+    send_hit(101, 16381, 13, 1'b1, 1'b0);
+    taken = model.accepted;
+    send_hit(100, 1, 14, 1'b1, 1'b0);
+    send_hit(101, 2, 15, 1'b1, 1'b0);
+    send_hit(100, 3, 16, 1'b1, 1'b0);
+
+    // HITS_ACCEPTED is taken about 250 cycles after the first step, well within the hold
+    wait_beats_sent();
+    spi_read(REG_HITS_ACCEPTED, value);
+    if (!self_test && 64'(value) != counter_base[0] + taken)
+      report_error($sformatf("idle_hold: HITS_ACCEPTED %0d during the hold, expected %0d",
+                             value, counter_base[0] + taken));
+
+    drain("idle_hold");
+    #(2.5 * idle * clk_period);
+    model.idle_fire();
+    expect_record("joined across a held step", make_record(91, 7, 100, 101, 16380, 7));
+    check_records("closed by the idle timer after the hold");
+    checkpoint("idle_hold");
+    configure(1, 8, 3, 0, 1024, 0, 0);
+  endtask
+
+  // ==========================================================================
+  // Run: partial
+  // ==========================================================================
+  // A step waits for a whole pass begun after the step before, not for the
+  // next wrap. The hits sent behind the enable write are taken as the sweep
+  // ends, when every walk starts at word 0, so the second step waits about
+  // 2,048 cycles with no traffic, and a wrap alone would let it go at about
+  // 1,024. A square sent at about 1,560 cycles finds the FIFO full behind the
+  // held step and must be dropped, and it makes a record if the step has gone.
+  task automatic run_partial();
+    int fillers;
+
+    configure(1, 16, 3);
+    spi_write(REG_CONTROL, 32'd1);
+
+    // a square in epoch 0, then two steps queued behind the sweep
+    add_square(100, 9000, 50);
+    expect_record("square before the steps", make_record(4 * 50 + 6, 4, 100, 101, 9000, 1));
+    foreach (scenario[i])
+      send_hit(scenario[i].wire_number, scenario[i].tick, scenario[i].charge, 1'b1, 1'b0);
+    scenario.delete();
+    send_hit(200, 100, 60, 1'b1, 1'b0);
+    send_hit(210, 50, 61, 1'b1, 1'b0);
+
+    // The FIFO holds 16 hits, the held step and the first 15 isolated hits.
+    #(400.0 * clk_period);
+    fillers = 18;
+    for (int i = 0; i < fillers; i++)
+      send_hit(40 + 17 * i, 1000 + 20 * i, 70 + i, i < 15, 1'b0);
+    model.add_dropped(fillers - 15);
+
+    // square halfway between the wrap and the end of the whole pass
+    #(1400.0 * clk_period);
+    send_hit(30, 2000, 90, 1'b0, 1'b0);
+    send_hit(31, 2000, 91, 1'b0, 1'b0);
+    send_hit(30, 2001, 92, 1'b0, 1'b0);
+    send_hit(31, 2001, 93, 1'b0, 1'b0);
+    model.add_dropped(4);
+    checkpoint("partial");
+  endtask
+
   // ==========================================================================
   // Run: output (table full, xoff, burst alarm)
   // ==========================================================================
@@ -2501,6 +2801,12 @@ module mobara_chip_tb;
       "resets":     run_resets();
       "idle":       run_idle();
       "scrub":      run_scrub();
+      "epoch":      run_epoch();
+      "alias":      run_alias();
+      "wraps":      run_wraps();
+      "wraps_hold": run_wraps_hold();
+      "idle_hold":  run_idle_hold();
+      "partial":    run_partial();
       "output":     run_output();
       "overflow":   run_overflow();
       "bist":       run_bist();
diff --git a/tb/mobara_hold_assertions.sv b/tb/mobara_hold_assertions.sv
new file mode 100644
index 0000000..f5a38d3
--- /dev/null
+++ b/tb/mobara_hold_assertions.sv
@@ -0,0 +1,415 @@
+// ============================================================================
+// mobara_hold_assertions.sv : epoch step hold and scrub pass assertions
+// ============================================================================
+`timescale 1ns/1ps
+
+// ----------------------------------------------------------------------------
+// Held head ends
+// ----------------------------------------------------------------------------
+
+module mobara_held_head_assertions #(
+  // A slice may take the epoch just after its walk wrapped, so it walks one
+  // word and a whole pass before the counted pass opens, and a second pass to
+  // finish it, at up to 5 cycles a word (2 x 256 x 5 + 5). Each rescan already
+  // queued, at most 2 entries of 40 promotions, holds port A and its index from
+  // its command to its last buffered write (12 cycles) and spoils the word in
+  // hand (5 cycles), 80 x 17. The last new probe writes for 12 more cycles, and
+  // the pass reaches the head decode 4 cycles after the walk wraps.
+  parameter int WORD_CYCLES   = 5,
+  parameter int PASS_CYCLES   = 256 * WORD_CYCLES,
+  parameter int PROBE_CYCLES  = 12,
+  parameter int RESCANS       = 2 * 40,
+  parameter int QUIET_LIMIT   = 2 * PASS_CYCLES + WORD_CYCLES + 4,
+  parameter int HOLD_LIMIT    = QUIET_LIMIT + RESCANS * (PROBE_CYCLES + WORD_CYCLES) + PROBE_CYCLES
+) (
+  input logic       clk,
+  input logic       rst_n,
+  input logic       head_held,
+  input logic       issue,
+  input logic       bist_busy,
+  input logic [5:0] scrub_hold
+);
+
+  logic memory_test;
+  logic probe_active;
+  int   since_issue;
+  int   held_cycles;
+  int   quiet_cycles;
+  int   probes;
+  int   quiet_bound;
+  bit   reported;
+  bit   quiet_reported;
+  int   longest = 0;
+  int   holds   = 0;
+
+  // The march holds every scrubber, so its cycles are not counted. Test mode
+  // only swaps the clocks and resets, and the walk goes on in it.
+  assign memory_test = bist_busy || |scrub_hold;
+
+  // Probe in flight, from its issue to its last buffered write
+  assign probe_active = issue || since_issue < PROBE_CYCLES;
+  assign quiet_bound  = QUIET_LIMIT + WORD_CYCLES * (probes + 1);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      since_issue <= PROBE_CYCLES;
+    end else if (issue) begin
+      since_issue <= 1;
+    end else if (since_issue < PROBE_CYCLES) begin
+      since_issue <= since_issue + 1;
+    end
+  end
+
+  // Held cycles, all and free of probes. Each probe may also spoil the word in
+  // hand, and one may have started before the hold.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      held_cycles    <= 0;
+      quiet_cycles   <= 0;
+      probes         <= 0;
+      reported       <= 1'b0;
+      quiet_reported <= 1'b0;
+    end else if (!head_held) begin
+      held_cycles    <= 0;
+      quiet_cycles   <= 0;
+      probes         <= 0;
+      reported       <= 1'b0;
+      quiet_reported <= 1'b0;
+    end else if (!memory_test) begin
+      held_cycles <= held_cycles + 1;
+      if (!probe_active) begin
+        quiet_cycles <= quiet_cycles + 1;
+      end
+      if (issue) begin
+        probes <= probes + 1;
+      end
+      held_head_ends : assert (held_cycles < HOLD_LIMIT || reported)
+        else $error("spine: head held for over %0d cycles outside the memory test", HOLD_LIMIT);
+      held_head_ends_quiet : assert (quiet_cycles < quiet_bound || quiet_reported)
+        else $error("spine: head held for over %0d cycles free of probes, %0d probes in the hold",
+                    quiet_bound, probes);
+      if (held_cycles >= HOLD_LIMIT) begin
+        reported <= 1'b1;
+      end
+      if (quiet_cycles >= quiet_bound) begin
+        quiet_reported <= 1'b1;
+      end
+    end
+  end
+
+  // Hold statistics
+  always @(posedge clk) begin
+    if (rst_n && head_held && held_cycles == 0 && !memory_test) begin
+      holds <= holds + 1;
+    end
+    if (held_cycles > longest) begin
+      longest <= held_cycles;
+    end
+  end
+
+  final begin
+    $display("held head: %0d holds, longest %0d cycles, bounds %0d and %0d free of probes",
+             holds, longest, HOLD_LIMIT, QUIET_LIMIT);
+  end
+
+endmodule
+
+bind mobara_core mobara_held_head_assertions u_held_head_assertions (
+  .clk        (clk),
+  .rst_n      (pipe_rst_n),
+  .head_held  (!u_spine.u_tick.fifo_empty && u_spine.u_tick.step_hold),
+  .issue      (u_spine.u_scheduler.issue),
+  .bist_busy  (bist_busy),
+  .scrub_hold ({u_slice5.test_enable, u_slice4.test_enable, u_slice3.test_enable,
+                u_slice2.test_enable, u_slice1.test_enable, u_slice0.test_enable})
+);
+
+// ----------------------------------------------------------------------------
+// Epoch steps
+// ----------------------------------------------------------------------------
+
+module mobara_epoch_step_assertions (
+  input logic        clk,
+  input logic        rst_n,
+  input logic        cfg_enable,
+  input logic        enable_last,
+  input logic        take,
+  input logic [15:0] head_tick,
+  input logic [1:0]  epoch,
+  input logic        idle_fire,
+  input logic [5:0]  pass_seen,
+  input logic [5:0]  scrub_pass,
+  input logic        accepted,
+  input logic        sweep_start,
+  input logic [5:0]  sweep_busy
+);
+
+  typedef enum logic [1:0] {
+    CLEAN,
+    OWED,
+    SWEEPING
+  } window_t;
+
+  logic       take_step;
+  logic       enabled;
+  logic [1:0] epoch_before;
+  logic [5:0] reported;
+  logic       sweep_before;
+  window_t    window;
+  logic       owed_reported;
+  int         enabled_steps = 0;
+  int         other_steps   = 0;
+
+  assign take_step = take && head_tick[15:14] != epoch;
+
+  // A head decoded while disabled is not held, and can be discarded in the
+  // first cycle of enable. The sweep that enable starts covers that step.
+  assign enabled = cfg_enable && enable_last;
+
+  // Passes reported since the last step, from the pins alone. A slice takes a
+  // new epoch a cycle after the spine, so its pin counts only once the epoch
+  // has stood for a whole cycle.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      epoch_before <= 2'd0;
+      reported     <= 6'b000000;
+    end else begin
+      epoch_before <= epoch;
+      if (epoch != epoch_before) begin
+        reported <= 6'b000000;
+      end else begin
+        reported <= reported | scrub_pass;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst_n && take_step && enabled) begin
+      step_after_passes : assert (pass_seen == 6'b111111)
+        else $error("spine: epoch stepped from %0d while enabled with pass_seen 0x%02h",
+                    epoch, pass_seen);
+      step_after_reports : assert (epoch == epoch_before && reported == 6'b111111)
+        else $error("spine: epoch stepped from %0d before every slice reported a pass (0x%02h)",
+                    epoch, reported);
+    end
+  end
+
+  // Any other step, an idle firing, a reset or a step while disabled, owes the
+  // window a sweep before the next hit is stored.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      window       <= OWED;
+      sweep_before <= 1'b0;
+    end else begin
+      sweep_before <= sweep_start;
+      if ((take_step && !(enabled && reported == 6'b111111)) || idle_fire) begin
+        window <= OWED;
+      end else if (sweep_start) begin
+        window <= SWEEPING;
+      end else if (window == SWEEPING && !sweep_before && sweep_busy == 6'b000000) begin
+        window <= CLEAN;
+      end
+    end
+  end
+
+  // Only the first hit stored behind each such step is reported.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      owed_reported <= 1'b0;
+    end else if (window == CLEAN) begin
+      owed_reported <= 1'b0;
+    end else if (accepted) begin
+      owed_reported <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst_n && accepted) begin
+      hit_after_sweep : assert (window == CLEAN || owed_reported)
+        else $error("spine: hit stored after an unscrubbed epoch step before the sweep ended");
+    end
+  end
+
+  // Step statistics
+  always @(posedge clk) begin
+    if (rst_n && take_step && enabled) begin
+      enabled_steps <= enabled_steps + 1;
+    end else if (rst_n && (take_step || idle_fire)) begin
+      other_steps <= other_steps + 1;
+    end
+  end
+
+  final begin
+    $display("epoch steps: %0d by a take while enabled, %0d others", enabled_steps, other_steps);
+  end
+
+endmodule
+
+bind mobara_spine mobara_epoch_step_assertions u_epoch_step_assertions (
+  .clk         (clk),
+  .rst_n       (rst_n),
+  .cfg_enable  (cfg_enable),
+  .enable_last (u_scheduler.enable_last),
+  .take        (take),
+  .head_tick   (head_tick),
+  .epoch       (epoch),
+  .idle_fire   (idle_fire),
+  .pass_seen   (u_tick.pass_seen),
+  .scrub_pass  (slice_scrub_pass),
+  .accepted    (event_accepted),
+  .sweep_start (slice_sweep_start),
+  .sweep_busy  (slice_sweep_busy)
+);
+
+// ----------------------------------------------------------------------------
+// Scrub passes of a slice
+// ----------------------------------------------------------------------------
+
+module mobara_scrub_pass_assertions (
+  input logic       clk,
+  input logic       rst_n,
+  input logic [1:0] cfg_epoch,
+  input logic       sweep_start,
+  input logic       sweep_busy,
+  input logic [7:0] address,
+  input logic       read_issue,
+  input logic       pass_done
+);
+
+  logic       started;
+  logic [1:0] epoch_taken;
+  logic       change_before;
+  logic       sweep_before;
+  logic       busy_before;
+  logic [7:0] address_before;
+  logic [2:0] read_age;
+  logic [2:0] read_age_before;
+  logic       open_before;
+  logic       done_before;
+  logic       wrap;
+  logic       advance;
+  logic       expect_open;
+  logic       expect_done;
+  logic       early;
+  logic       missing;
+  logic       early_before;
+  logic       missing_before;
+  logic       out_of_order;
+  logic       unread;
+  logic       walk_reported;
+  logic       words_known = 1'b0;
+  int         passes      = 0;
+
+  // Slice epoch register
+  always_ff @(posedge clk) begin
+    epoch_taken <= cfg_epoch;
+  end
+
+  // Walk as seen at the address
+  assign wrap    = started && !change_before && !sweep_before
+                   && address_before == 8'd255 && address == 8'd0;
+  assign advance = started && !sweep_before && !busy_before && address != address_before;
+
+  // Pass rule
+  always_comb begin
+    if (!started || change_before) begin
+      expect_open = 1'b0;
+      expect_done = 1'b0;
+    end else if (sweep_before) begin
+      expect_open = 1'b1;
+      expect_done = done_before;
+    end else if (wrap) begin
+      expect_open = 1'b1;
+      expect_done = done_before || open_before;
+    end else begin
+      expect_open = open_before;
+      expect_done = done_before;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      started         <= 1'b0;
+      change_before   <= 1'b0;
+      sweep_before    <= 1'b0;
+      busy_before     <= 1'b0;
+      address_before  <= 8'd0;
+      read_age        <= 3'd0;
+      read_age_before <= 3'd0;
+      open_before     <= 1'b0;
+      done_before     <= 1'b0;
+      early_before    <= 1'b0;
+      missing_before  <= 1'b0;
+      walk_reported   <= 1'b0;
+    end else begin
+      started         <= 1'b1;
+      change_before   <= cfg_epoch != epoch_taken;
+      sweep_before    <= sweep_start;
+      busy_before     <= sweep_busy;
+      address_before  <= address;
+      read_age_before <= read_age;
+      open_before     <= expect_open;
+      done_before     <= expect_done;
+      early_before    <= early;
+      missing_before  <= missing;
+      walk_reported   <= walk_reported || out_of_order || unread;
+      if (read_issue) begin
+        read_age <= 3'd1;
+      end else if (address != address_before && started) begin
+        read_age <= 3'd0;
+      end else if (read_age != 3'd0 && read_age != 3'd7) begin
+        read_age <= read_age + 3'd1;
+      end
+    end
+  end
+
+  // Until a sweep has written every word, the model's read data is unknown and
+  // the pass logic may keep pass_done low where the walk went on. The bank keeps
+  // its words through a reset.
+  always @(posedge clk) begin
+    if (rst_n && wrap && busy_before) begin
+      words_known <= 1'b1;
+    end
+    if (rst_n && started && expect_done && !done_before) begin
+      passes <= passes + 1;
+    end
+  end
+
+  final begin
+    $display("%m: %0d whole passes", passes);
+  end
+
+  // Checks, each pass mismatch reported once and the walk's first fault alone
+  assign early        = started && pass_done && !expect_done;
+  assign missing      = started && !pass_done && expect_done && words_known;
+  assign out_of_order = started && address != address_before && address != address_before + 8'd1
+                        && !(sweep_before && address == 8'd0);
+  assign unread       = advance && read_age_before < 3'd3;
+
+  always_ff @(posedge clk) begin
+    if (rst_n && started) begin
+      pass_done_early : assert (!early || early_before)
+        else $error("%m: pass_done set without a whole pass since the epoch or sweep (address %0d)",
+                    address);
+      pass_done_missing : assert (!missing || missing_before)
+        else $error("%m: pass_done clear after a whole pass since the epoch or sweep (address %0d)",
+                    address);
+      walk_in_order : assert (!out_of_order || walk_reported)
+        else $error("%m: scrub address moved from %0d to %0d", address_before, address);
+      word_checked : assert (!unread || walk_reported)
+        else $error("%m: scrub walk left word %0d without a read checked", address_before);
+    end
+  end
+
+endmodule
+
+bind mobara_slice mobara_scrub_pass_assertions u_scrub_pass_assertions (
+  .clk         (clk),
+  .rst_n       (rst_n),
+  .cfg_epoch   (cfg_epoch),
+  .sweep_start (sweep_start),
+  .sweep_busy  (sweep_busy),
+  .address     (u_scrubber.address),
+  .read_issue  (scrub_read_issue),
+  .pass_done   (scrub_pass)
+);
diff --git a/tests/cases/scrub/pass_done_low.patch b/tests/cases/scrub/pass_done_low.patch
new file mode 100644
index 0000000..b5d908a
--- /dev/null
+++ b/tests/cases/scrub/pass_done_low.patch
@@ -0,0 +1,14 @@
+# ============================================================================
+# pass_done_low.patch : no slice reports a whole scrub pass
+# ============================================================================
+--- a/rtl/mobara_scrubber.sv
++++ b/rtl/mobara_scrubber.sv
+@@ -171,7 +171,7 @@
+       pass_open <= 1'b1;
+     end else if (address == 8'd255 && (advance || sweep_wrap)) begin
+       pass_open <= 1'b1;
+-      pass_done <= pass_done || pass_open;
++      pass_done <= 1'b0;
+     end
+   end
+ 
diff --git a/tests/cases/scrub/pass_open_kept.patch b/tests/cases/scrub/pass_open_kept.patch
new file mode 100644
index 0000000..fa37896
--- /dev/null
+++ b/tests/cases/scrub/pass_open_kept.patch
@@ -0,0 +1,13 @@
+# ============================================================================
+# pass_open_kept.patch : a pass begun before the epoch change still counts
+# ============================================================================
+--- a/rtl/mobara_scrubber.sv
++++ b/rtl/mobara_scrubber.sv
+@@ -165,7 +165,6 @@
+       pass_open <= 1'b0;
+       pass_done <= 1'b0;
+     end else if (epoch_change) begin
+-      pass_open <= 1'b0;
+       pass_done <= 1'b0;
+     end else if (sweep_start) begin
+       pass_open <= 1'b1;
diff --git a/tests/cases/scrub/pass_pin_low.patch b/tests/cases/scrub/pass_pin_low.patch
new file mode 100644
index 0000000..b9192b4
--- /dev/null
+++ b/tests/cases/scrub/pass_pin_low.patch
@@ -0,0 +1,23 @@
+# ============================================================================
+# pass_pin_low.patch : slice 3 never reports a whole scrub pass
+# ============================================================================
+--- a/rtl/mobara_core.sv
++++ b/rtl/mobara_core.sv
+@@ -106,6 +106,8 @@
+   logic             slice_sweep_start;
+   logic [5:0]       slice_sweep_busy;
+   logic [5:0]       slice_scrub_pass;
++
++  assign slice_scrub_pass[3] = 1'b0;
+   logic [5:0]       slice_cmd_valid;
+   logic [5:0]       slice_cmd_rescan;
+   logic [5:0]       slice_cmd_own;
+@@ -478,7 +480,7 @@
+     .cfg_epoch          (slice_cfg_epoch[3]),
+     .sweep_start        (slice_sweep_start),
+     .sweep_busy         (slice_sweep_busy[3]),
+-    .scrub_pass         (slice_scrub_pass[3]),
++    .scrub_pass         (),
+     .cmd_valid          (slice_cmd_valid[3]),
+     .cmd_rescan         (slice_cmd_rescan[3]),
+     .cmd_own            (slice_cmd_own[3]),
diff --git a/tests/cases/scrub/step_unheld.patch b/tests/cases/scrub/step_unheld.patch
new file mode 100644
index 0000000..d8912e9
--- /dev/null
+++ b/tests/cases/scrub/step_unheld.patch
@@ -0,0 +1,14 @@
+# ============================================================================
+# step_unheld.patch : the spine steps the epoch without waiting
+# ============================================================================
+--- a/rtl/mobara_tick_extend.sv
++++ b/rtl/mobara_tick_extend.sv
+@@ -63,7 +63,7 @@
+   // come round again. In the cycle after a step the passes seen are not yet
+   // cleared, and the changed epoch holds the head instead. Hits discarded
+   // while disabled are not held, because enable sweeps the window.
+-  assign step_hold = fifo_step && cfg_enable && (pass_seen != 6'b111111 || epoch != epoch_last);
++  assign step_hold = 1'b0;
+ 
+   // The head is decoded again after every take and every idle retirement,
+   // because both change the epoch and the last tick it depends on.
diff --git a/tests/cases/scrub/walk_skip.patch b/tests/cases/scrub/walk_skip.patch
new file mode 100644
index 0000000..54ceff2
--- /dev/null
+++ b/tests/cases/scrub/walk_skip.patch
@@ -0,0 +1,14 @@
+# ============================================================================
+# walk_skip.patch : the walk skips every other clean word
+# ============================================================================
+--- a/rtl/mobara_scrubber.sv
++++ b/rtl/mobara_scrubber.sv
+@@ -134,7 +134,7 @@
+             phase <= WRITE;
+           end else begin
+             phase   <= READ;
+-            address <= address + 8'd1;
++            address <= address + 8'd2;
+           end
+         end
+         WRITE: begin
diff --git a/tests/cases/scrub/walk_unread.patch b/tests/cases/scrub/walk_unread.patch
new file mode 100644
index 0000000..91df95b
--- /dev/null
+++ b/tests/cases/scrub/walk_unread.patch
@@ -0,0 +1,14 @@
+# ============================================================================
+# walk_unread.patch : the walk leaves a word whose read port A refused
+# ============================================================================
+--- a/rtl/mobara_scrubber.sv
++++ b/rtl/mobara_scrubber.sv
+@@ -116,7 +116,7 @@
+       dirty <= (dirty || touched) && !read_issue;
+       unique case (phase)
+         READ: begin
+-          if (read_issue) begin
++          if (1'b1) begin
+             phase <= ACCESS;
+           end
+         end
