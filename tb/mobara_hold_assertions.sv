// ============================================================================
// mobara_hold_assertions.sv : epoch step hold and scrub pass assertions
// ============================================================================
`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Held head ends
// ----------------------------------------------------------------------------

module mobara_held_head_assertions #(
  // A slice may take the epoch just after its walk wrapped, so it walks one
  // word and a whole pass before the counted pass opens, and a second pass to
  // finish it, at up to 5 cycles a word (2 x 256 x 5 + 5). Each rescan already
  // queued, at most 2 entries of 40 promotions, holds port A and its index from
  // its command to its last buffered write (12 cycles) and spoils the word in
  // hand (5 cycles), 80 x 17. The last new probe writes for 12 more cycles, and
  // the pass reaches the head decode 4 cycles after the walk wraps.
  parameter int WORD_CYCLES   = 5,
  parameter int PASS_CYCLES   = 256 * WORD_CYCLES,
  parameter int PROBE_CYCLES  = 12,
  parameter int RESCANS       = 2 * 40,
  parameter int QUIET_LIMIT   = 2 * PASS_CYCLES + WORD_CYCLES + 4,
  parameter int HOLD_LIMIT    = QUIET_LIMIT + RESCANS * (PROBE_CYCLES + WORD_CYCLES) + PROBE_CYCLES
) (
  input logic       clk,
  input logic       rst_n,
  input logic       head_held,
  input logic       issue,
  input logic       bist_busy,
  input logic [5:0] scrub_hold
);

  logic memory_test;
  logic probe_active;
  int   since_issue;
  int   held_cycles;
  int   quiet_cycles;
  int   probes;
  int   quiet_bound;
  bit   reported;
  bit   quiet_reported;
  int   longest = 0;
  int   holds   = 0;

  // The march holds every scrubber, so its cycles are not counted. Test mode
  // only swaps the clocks and resets, and the walk goes on in it.
  assign memory_test = bist_busy || |scrub_hold;

  // Probe in flight, from its issue to its last buffered write
  assign probe_active = issue || since_issue < PROBE_CYCLES;
  assign quiet_bound  = QUIET_LIMIT + WORD_CYCLES * (probes + 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_issue <= PROBE_CYCLES;
    end else if (issue) begin
      since_issue <= 1;
    end else if (since_issue < PROBE_CYCLES) begin
      since_issue <= since_issue + 1;
    end
  end

  // Held cycles, all and free of probes. Each probe may also spoil the word in
  // hand, and one may have started before the hold.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_cycles    <= 0;
      quiet_cycles   <= 0;
      probes         <= 0;
      reported       <= 1'b0;
      quiet_reported <= 1'b0;
    end else if (!head_held) begin
      held_cycles    <= 0;
      quiet_cycles   <= 0;
      probes         <= 0;
      reported       <= 1'b0;
      quiet_reported <= 1'b0;
    end else if (!memory_test) begin
      held_cycles <= held_cycles + 1;
      if (!probe_active) begin
        quiet_cycles <= quiet_cycles + 1;
      end
      if (issue) begin
        probes <= probes + 1;
      end
      held_head_ends : assert (held_cycles < HOLD_LIMIT || reported)
        else $error("spine: head held for over %0d cycles outside the memory test", HOLD_LIMIT);
      held_head_ends_quiet : assert (quiet_cycles < quiet_bound || quiet_reported)
        else $error("spine: head held for over %0d cycles free of probes, %0d probes in the hold",
                    quiet_bound, probes);
      if (held_cycles >= HOLD_LIMIT) begin
        reported <= 1'b1;
      end
      if (quiet_cycles >= quiet_bound) begin
        quiet_reported <= 1'b1;
      end
    end
  end

  // Hold statistics
  always @(posedge clk) begin
    if (rst_n && head_held && held_cycles == 0 && !memory_test) begin
      holds <= holds + 1;
    end
    if (held_cycles > longest) begin
      longest <= held_cycles;
    end
  end

  final begin
    $display("held head: %0d holds, longest %0d cycles, bounds %0d and %0d free of probes",
             holds, longest, HOLD_LIMIT, QUIET_LIMIT);
  end

endmodule

bind mobara_core mobara_held_head_assertions u_held_head_assertions (
  .clk        (clk),
  .rst_n      (pipe_rst_n),
  .head_held  (!u_spine.u_tick.fifo_empty && u_spine.u_tick.step_hold),
  .issue      (u_spine.u_scheduler.issue),
  .bist_busy  (bist_busy),
  .scrub_hold ({u_slice5.test_enable, u_slice4.test_enable, u_slice3.test_enable,
                u_slice2.test_enable, u_slice1.test_enable, u_slice0.test_enable})
);

// ----------------------------------------------------------------------------
// Epoch steps
// ----------------------------------------------------------------------------

module mobara_epoch_step_assertions (
  input logic        clk,
  input logic        rst_n,
  input logic        cfg_enable,
  input logic        enable_last,
  input logic        take,
  input logic [15:0] head_tick,
  input logic [1:0]  epoch,
  input logic        idle_fire,
  input logic [5:0]  pass_seen,
  input logic [5:0]  scrub_pass,
  input logic        accepted,
  input logic        sweep_start,
  input logic [5:0]  sweep_busy
);

  typedef enum logic [1:0] {
    CLEAN,
    OWED,
    SWEEPING
  } window_t;

  logic       take_step;
  logic       enabled;
  logic [1:0] epoch_before;
  logic [5:0] reported;
  logic       sweep_before;
  window_t    window;
  logic       owed_reported;
  int         enabled_steps = 0;
  int         other_steps   = 0;

  assign take_step = take && head_tick[15:14] != epoch;

  // A head decoded while disabled is not held, and can be discarded in the
  // first cycle of enable. The sweep that enable starts covers that step.
  assign enabled = cfg_enable && enable_last;

  // Passes reported since the last step, from the pins alone. A slice takes a
  // new epoch a cycle after the spine, so its pin counts only once the epoch
  // has stood for a whole cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_before <= 2'd0;
      reported     <= 6'b000000;
    end else begin
      epoch_before <= epoch;
      if (epoch != epoch_before) begin
        reported <= 6'b000000;
      end else begin
        reported <= reported | scrub_pass;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && take_step && enabled) begin
      step_after_passes : assert (pass_seen == 6'b111111)
        else $error("spine: epoch stepped from %0d while enabled with pass_seen 0x%02h",
                    epoch, pass_seen);
      step_after_reports : assert (epoch == epoch_before && reported == 6'b111111)
        else $error("spine: epoch stepped from %0d before every slice reported a pass (0x%02h)",
                    epoch, reported);
    end
  end

  // Any other step, an idle firing, a reset or a step while disabled, owes the
  // window a sweep before the next hit is stored.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window       <= OWED;
      sweep_before <= 1'b0;
    end else begin
      sweep_before <= sweep_start;
      if ((take_step && !(enabled && reported == 6'b111111)) || idle_fire) begin
        window <= OWED;
      end else if (sweep_start) begin
        window <= SWEEPING;
      end else if (window == SWEEPING && !sweep_before && sweep_busy == 6'b000000) begin
        window <= CLEAN;
      end
    end
  end

  // Only the first hit stored behind each such step is reported.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed_reported <= 1'b0;
    end else if (window == CLEAN) begin
      owed_reported <= 1'b0;
    end else if (accepted) begin
      owed_reported <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && accepted) begin
      hit_after_sweep : assert (window == CLEAN || owed_reported)
        else $error("spine: hit stored after an unscrubbed epoch step before the sweep ended");
    end
  end

  // Step statistics
  always @(posedge clk) begin
    if (rst_n && take_step && enabled) begin
      enabled_steps <= enabled_steps + 1;
    end else if (rst_n && (take_step || idle_fire)) begin
      other_steps <= other_steps + 1;
    end
  end

  final begin
    $display("epoch steps: %0d by a take while enabled, %0d others", enabled_steps, other_steps);
  end

endmodule

bind mobara_spine mobara_epoch_step_assertions u_epoch_step_assertions (
  .clk         (clk),
  .rst_n       (rst_n),
  .cfg_enable  (cfg_enable),
  .enable_last (u_scheduler.enable_last),
  .take        (take),
  .head_tick   (head_tick),
  .epoch       (epoch),
  .idle_fire   (idle_fire),
  .pass_seen   (u_tick.pass_seen),
  .scrub_pass  (slice_scrub_pass),
  .accepted    (event_accepted),
  .sweep_start (slice_sweep_start),
  .sweep_busy  (slice_sweep_busy)
);

// ----------------------------------------------------------------------------
// Scrub passes of a slice
// ----------------------------------------------------------------------------

module mobara_scrub_pass_assertions (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] cfg_epoch,
  input logic       sweep_start,
  input logic       sweep_busy,
  input logic [7:0] address,
  input logic       read_issue,
  input logic       pass_done
);

  logic       started;
  logic [1:0] epoch_taken;
  logic       change_before;
  logic       sweep_before;
  logic       busy_before;
  logic [7:0] address_before;
  logic [2:0] read_age;
  logic [2:0] read_age_before;
  logic       open_before;
  logic       done_before;
  logic       wrap;
  logic       advance;
  logic       expect_open;
  logic       expect_done;
  logic       early;
  logic       missing;
  logic       early_before;
  logic       missing_before;
  logic       out_of_order;
  logic       unread;
  logic       walk_reported;
  logic       words_known = 1'b0;
  int         passes      = 0;

  // Slice epoch register
  always_ff @(posedge clk) begin
    epoch_taken <= cfg_epoch;
  end

  // Walk as seen at the address
  assign wrap    = started && !change_before && !sweep_before
                   && address_before == 8'd255 && address == 8'd0;
  assign advance = started && !sweep_before && !busy_before && address != address_before;

  // Pass rule
  always_comb begin
    if (!started || change_before) begin
      expect_open = 1'b0;
      expect_done = 1'b0;
    end else if (sweep_before) begin
      expect_open = 1'b1;
      expect_done = done_before;
    end else if (wrap) begin
      expect_open = 1'b1;
      expect_done = done_before || open_before;
    end else begin
      expect_open = open_before;
      expect_done = done_before;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started         <= 1'b0;
      change_before   <= 1'b0;
      sweep_before    <= 1'b0;
      busy_before     <= 1'b0;
      address_before  <= 8'd0;
      read_age        <= 3'd0;
      read_age_before <= 3'd0;
      open_before     <= 1'b0;
      done_before     <= 1'b0;
      early_before    <= 1'b0;
      missing_before  <= 1'b0;
      walk_reported   <= 1'b0;
    end else begin
      started         <= 1'b1;
      change_before   <= cfg_epoch != epoch_taken;
      sweep_before    <= sweep_start;
      busy_before     <= sweep_busy;
      address_before  <= address;
      read_age_before <= read_age;
      open_before     <= expect_open;
      done_before     <= expect_done;
      early_before    <= early;
      missing_before  <= missing;
      walk_reported   <= walk_reported || out_of_order || unread;
      if (read_issue) begin
        read_age <= 3'd1;
      end else if (address != address_before && started) begin
        read_age <= 3'd0;
      end else if (read_age != 3'd0 && read_age != 3'd7) begin
        read_age <= read_age + 3'd1;
      end
    end
  end

  // Until a sweep has written every word, the model's read data is unknown and
  // the pass logic may keep pass_done low where the walk went on. The bank keeps
  // its words through a reset.
  always @(posedge clk) begin
    if (rst_n && wrap && busy_before) begin
      words_known <= 1'b1;
    end
    if (rst_n && started && expect_done && !done_before) begin
      passes <= passes + 1;
    end
  end

  final begin
    $display("%m: %0d whole passes", passes);
  end

  // Checks, each pass mismatch reported once and the walk's first fault alone
  assign early        = started && pass_done && !expect_done;
  assign missing      = started && !pass_done && expect_done && words_known;
  assign out_of_order = started && address != address_before && address != address_before + 8'd1
                        && !(sweep_before && address == 8'd0);
  assign unread       = advance && read_age_before < 3'd3;

  always_ff @(posedge clk) begin
    if (rst_n && started) begin
      pass_done_early : assert (!early || early_before)
        else $error("%m: pass_done set without a whole pass since the epoch or sweep (address %0d)",
                    address);
      pass_done_missing : assert (!missing || missing_before)
        else $error("%m: pass_done clear after a whole pass since the epoch or sweep (address %0d)",
                    address);
      walk_in_order : assert (!out_of_order || walk_reported)
        else $error("%m: scrub address moved from %0d to %0d", address_before, address);
      word_checked : assert (!unread || walk_reported)
        else $error("%m: scrub walk left word %0d without a read checked", address_before);
    end
  end

endmodule

bind mobara_slice mobara_scrub_pass_assertions u_scrub_pass_assertions (
  .clk         (clk),
  .rst_n       (rst_n),
  .cfg_epoch   (cfg_epoch),
  .sweep_start (sweep_start),
  .sweep_busy  (sweep_busy),
  .address     (u_scrubber.address),
  .read_issue  (scrub_read_issue),
  .pass_done   (scrub_pass)
);
