// ============================================================================
// mobara_slice.sv : one window bank, one state bank and two lanes
// ============================================================================

module mobara_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        scan_in,
  output logic        scan_out,

  // configuration
  input  logic [7:0]  cfg_time_radius,
  input  logic [3:0]  cfg_core_threshold,
  input  logic [1:0]  cfg_epoch,
  input  logic        sweep_start,
  output logic        sweep_busy,
  output logic        scrub_pass,

  // probe command
  input  logic        cmd_valid,
  input  logic        cmd_rescan,
  input  logic        cmd_own,
  input  logic [5:0]  cmd_index,
  input  logic [15:0] cmd_tick,
  input  logic [1:0]  cmd_epoch,
  input  logic [2:0]  cmd_self_slot,
  input  logic        cmd_self_valid,
  input  logic [31:0] cmd_hit,
  input  logic        cmd_issue,

  // lane outputs
  output logic        lane_valid,
  output logic [1:0]  lane_nbr,
  output logic [1:0]  lane_core,
  output logic [1:0]  lane_prom,
  output logic [1:0]  lane_labeled,
  output logic [9:0]  lane_slot,
  output logic [23:0] lane_charge,
  output logic [31:0] lane_tick,
  output logic [1:0]  lane_self,
  output logic [1:0]  lane_evict,
  output logic        own_ptr_valid,
  output logic [2:0]  own_ptr,

  // decision
  input  logic        dec_valid,
  input  logic        dec_border,
  input  logic        dec_self,
  input  logic [4:0]  dec_slot,
  input  logic        dec_core,
  input  logic [3:0]  dec_count,

  // memory test
  input  logic        bist_en,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_fail_window,
  output logic        bist_fail_state
);

  // Scan chains are stitched in the layout flow.
  assign scan_out = 1'b0;

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  logic [7:0] time_radius;
  logic [3:0] core_threshold;
  logic [1:0] current_epoch;

  always_ff @(posedge clk) begin
    time_radius    <= cfg_time_radius;
    core_threshold <= (cfg_core_threshold == 4'd0) ? 4'd1 : cfg_core_threshold;
    current_epoch  <= cfg_epoch;
  end

  // --------------------------------------------------------------------------
  // Probe schedule
  // --------------------------------------------------------------------------

  // probe_stage[n] is set in the cycle after edge n of a probe that this slice takes part in.
  logic        command;
  logic [11:0] probe_stage;

  assign command = cmd_issue && cmd_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_stage <= 12'd0;
    end else begin
      probe_stage <= {probe_stage[10:0], command};
    end
  end

  // --------------------------------------------------------------------------
  // Command registers
  // --------------------------------------------------------------------------

  logic [5:0]  issue_index;
  logic        issue_rescan;
  logic        issue_own;
  logic [15:0] issue_tick;
  logic [1:0]  issue_epoch;
  logic [2:0]  issue_self_slot;
  logic        issue_self_valid;

  always_ff @(posedge clk) begin
    if (command) begin
      issue_index      <= cmd_index;
      issue_rescan     <= cmd_rescan;
      issue_own        <= cmd_own;
      issue_tick       <= cmd_tick;
      issue_epoch      <= cmd_epoch;
      issue_self_slot  <= cmd_self_slot;
      issue_self_valid <= cmd_self_valid;
    end
  end

  // Lanes run until edge 6, after the next command may have arrived at edge 4.
  logic [5:0]  probe_index;
  logic        probe_new;
  logic        probe_own;
  logic [15:0] probe_tick;
  logic [1:0]  probe_epoch;
  logic [2:0]  probe_self_slot;
  logic        probe_self_valid;

  always_ff @(posedge clk) begin
    if (probe_stage[1]) begin
      probe_index      <= issue_index;
      probe_new        <= !issue_rescan;
      probe_own        <= issue_own;
      probe_tick       <= issue_tick;
      probe_epoch      <= issue_epoch;
      probe_self_slot  <= issue_self_slot;
      probe_self_valid <= issue_self_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Read addresses
  // --------------------------------------------------------------------------

  logic       probe_read_next;
  logic [7:0] probe_read_address;

  assign probe_read_next = command || probe_stage[0] || probe_stage[1] || probe_stage[2];

  always_comb begin
    if (command) begin
      probe_read_address = {cmd_index, 2'd0};
    end else if (probe_stage[0]) begin
      probe_read_address = {issue_index, 2'd1};
    end else if (probe_stage[1]) begin
      probe_read_address = {issue_index, 2'd2};
    end else begin
      probe_read_address = {issue_index, 2'd3};
    end
  end

  // --------------------------------------------------------------------------
  // Window port
  // --------------------------------------------------------------------------

  logic        window_write_next;
  logic        window_enable;
  logic        window_write;
  logic        window_read;
  logic [7:0]  window_address;
  logic        window_mask_high;
  logic        window_mask_low;
  logic [31:0] window_data;
  logic [63:0] window_capture;

  assign window_write_next = probe_stage[3] && probe_new && probe_own;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_enable <= 1'b0;
      window_write  <= 1'b0;
      window_read   <= 1'b0;
    end else begin
      window_enable <= probe_read_next || window_write_next;
      window_write  <= window_write_next;
      window_read   <= probe_read_next;
    end
  end

  always_ff @(posedge clk) begin
    window_address   <= window_write_next ? {probe_index, own_ptr[2:1]} : probe_read_address;
    window_mask_high <= own_ptr[0];
    window_mask_low  <= !own_ptr[0];
  end

  always_ff @(posedge clk) begin
    if (command && cmd_own && !cmd_rescan) begin
      window_data <= cmd_hit;
    end
  end

  // --------------------------------------------------------------------------
  // Lane stage
  // --------------------------------------------------------------------------

  logic        lane_active;
  logic [1:0]  lane_word;
  logic [31:0] state_capture;
  logic        forward;
  logic [31:0] forward_state;
  logic [31:0] state_view;
  logic [2:0]  word_pointer;
  logic [2:0]  pointer;
  logic [2:0]  pointer_next;

  assign lane_active = |probe_stage[5:2];

  always_comb begin
    if (probe_stage[3]) begin
      lane_word = 2'd1;
    end else if (probe_stage[4]) begin
      lane_word = 2'd2;
    end else if (probe_stage[5]) begin
      lane_word = 2'd3;
    end else begin
      lane_word = 2'd0;
    end
  end

  assign state_view   = forward ? forward_state : state_capture;
  assign word_pointer = {state_view[16], state_view[1:0]};
  assign pointer      = (lane_word == 2'd0) ? word_pointer : own_ptr;
  assign pointer_next = word_pointer + 3'd1;

  logic [1:0]       lane_neighbor_next;
  logic [1:0]       lane_core_next;
  logic [1:0]       lane_promoted_next;
  logic [1:0]       lane_labeled_next;
  logic [1:0][4:0]  lane_slot_next;
  logic [1:0][11:0] lane_charge_next;
  logic [1:0][15:0] lane_tick_next;
  logic [1:0]       lane_self_next;
  logic [1:0]       lane_evict_next;
  logic [1:0]       lane_claim_next;
  logic [1:0][15:0] lane_state_next;

  for (genvar half = 0; half < 2; half++) begin : g_lane
    mobara_lane u_lane (
      .state          (state_view[16*half +: 16]),
      .stored_tick    (window_capture[32*half+18 +: 14]),
      .stored_charge  (window_capture[32*half+6 +: 12]),
      .ring_slot      ({lane_word, 1'(half)}),
      .new_hit        (probe_new),
      .own            (probe_own),
      .center_tick    (probe_tick),
      .epoch          (probe_epoch),
      .pointer        (pointer),
      .self_valid     (probe_self_valid),
      .self_slot      (probe_self_slot),
      .time_radius    (time_radius),
      .core_threshold (core_threshold),
      .neighbor       (lane_neighbor_next[half]),
      .core           (lane_core_next[half]),
      .promoted       (lane_promoted_next[half]),
      .labeled        (lane_labeled_next[half]),
      .slot           (lane_slot_next[half]),
      .charge         (lane_charge_next[half]),
      .tick           (lane_tick_next[half]),
      .self_hit       (lane_self_next[half]),
      .evict          (lane_evict_next[half]),
      .claim          (lane_claim_next[half]),
      .next_state     (lane_state_next[half])
    );
  end

  // The new hit advances the ring pointer kept in word 0.
  logic [31:0] word_next;

  always_comb begin
    word_next = lane_state_next;
    if (lane_word == 2'd0 && probe_new && probe_own) begin
      word_next[1:0]   = pointer_next[1:0];
      word_next[17:16] = {1'b0, pointer_next[2]};
    end
  end

  // --------------------------------------------------------------------------
  // Lane outputs
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid    <= 1'b0;
      lane_nbr      <= 2'b00;
      lane_prom     <= 2'b00;
      lane_self     <= 2'b00;
      lane_evict    <= 2'b00;
      own_ptr_valid <= 1'b0;
      own_ptr       <= 3'd0;
    end else begin
      lane_valid    <= lane_active;
      lane_nbr      <= {2{lane_active}} & lane_neighbor_next;
      lane_prom     <= {2{lane_active}} & lane_promoted_next;
      lane_self     <= {2{lane_active}} & lane_self_next;
      lane_evict    <= {2{lane_active}} & lane_evict_next;
      own_ptr_valid <= probe_stage[2] && probe_new && probe_own;
      if (probe_stage[2]) begin
        own_ptr <= word_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lane_active) begin
      lane_core    <= lane_core_next;
      lane_labeled <= lane_labeled_next;
      lane_slot    <= lane_slot_next;
      lane_charge  <= lane_charge_next;
      lane_tick    <= lane_tick_next;
    end
  end

  // --------------------------------------------------------------------------
  // Write buffer
  // --------------------------------------------------------------------------

  logic [7:0]  buffer_write_address;
  logic [31:0] write_word0;
  logic [31:0] write_data_next;

  mobara_write_buffer u_buffer (
    .clk                (clk),
    .stage              (probe_stage[11:3]),
    .load               (lane_active),
    .load_word          (lane_word),
    .load_index         (probe_index),
    .load_state         (word_next),
    .load_neighbor      (lane_neighbor_next),
    .load_self          (lane_self_next),
    .load_claim         (lane_claim_next),
    .forward            (forward),
    .forward_state      (forward_state),
    .dec_valid          (dec_valid),
    .dec_border         (dec_border),
    .dec_self           (dec_self),
    .dec_slot           (dec_slot),
    .dec_core           (dec_core),
    .dec_count          (dec_count),
    .write_address_next (buffer_write_address),
    .write_word0        (write_word0),
    .write_data_next    (write_data_next),
    .test_enable        (scan_en)
  );

  // --------------------------------------------------------------------------
  // Scrubber
  // --------------------------------------------------------------------------

  logic       test_enable;
  logic       scrub_read_request;
  logic [7:0] scrub_read_address;
  logic       scrub_read_issue;
  logic       scrub_write_request;
  logic [7:0] scrub_write_address;
  logic       scrub_write_sweep;
  logic [1:0] scrub_write_clear;
  logic       scrub_write_issue;
  logic       probe_write_next;
  logic       state_write_enable;
  logic       state_write_probe;
  logic [7:0] state_write_address;

  assign probe_write_next  = |probe_stage[8:5];
  assign scrub_read_issue  = scrub_read_request && !probe_read_next;
  assign scrub_write_issue = scrub_write_request && !probe_write_next;

  mobara_scrubber u_scrubber (
    .clk           (clk),
    .rst_n         (rst_n),
    .hold          (test_enable),
    .epoch         (current_epoch),
    .epoch_change  (cfg_epoch != current_epoch),
    .sweep_start   (sweep_start),
    .sweep_busy    (sweep_busy),
    .pass_done     (scrub_pass),
    .read_request  (scrub_read_request),
    .read_address  (scrub_read_address),
    .read_issue    (scrub_read_issue),
    .read_data     (state_capture),
    .write_request (scrub_write_request),
    .write_address (scrub_write_address),
    .write_sweep   (scrub_write_sweep),
    .write_clear   (scrub_write_clear),
    .write_issue   (scrub_write_issue),
    .command_touch (command),
    .command_index (cmd_index),
    .write_touch   (state_write_enable && state_write_probe),
    .write_index   (state_write_address[7:2])
  );

  // --------------------------------------------------------------------------
  // State ports
  // --------------------------------------------------------------------------

  logic        state_read_enable;
  logic [7:0]  state_read_address;
  logic        state_write_mask_high;
  logic        state_write_mask_low;
  logic        state_write_mask_rest;
  logic [31:0] write_data;
  logic [31:0] state_write_data;
  logic [31:0] state_write_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_read_enable  <= 1'b0;
      state_write_enable <= 1'b0;
      state_write_probe  <= 1'b0;
    end else begin
      state_read_enable  <= probe_read_next || scrub_read_issue;
      state_write_enable <= probe_write_next || scrub_write_issue;
      state_write_probe  <= probe_write_next;
    end
  end

  // A scrub write carries zeros under a mask of the valid bits it clears.
  always_ff @(posedge clk) begin
    state_read_address    <= probe_read_next ? probe_read_address : scrub_read_address;
    state_write_address   <= probe_write_next ? buffer_write_address : scrub_write_address;
    state_write_mask_rest <= probe_write_next || scrub_write_sweep;
    state_write_mask_high <= probe_write_next || scrub_write_sweep || scrub_write_clear[1];
    state_write_mask_low  <= probe_write_next || scrub_write_sweep || scrub_write_clear[0];
    write_data            <= (|probe_stage[8:6]) ? write_data_next : 32'd0;
  end

  // Word 0 is written at edge 7 with the decision of the cycle before merged in.
  assign state_write_data = probe_stage[6] ? write_word0 : write_data;
  assign state_write_mask = {state_write_mask_high, {15{state_write_mask_rest}},
                             state_write_mask_low, {15{state_write_mask_rest}}};

  // --------------------------------------------------------------------------
  // Memory test
  // --------------------------------------------------------------------------

  logic       test_window_enable;
  logic       test_window_write;
  logic       test_window_read;
  logic [7:0] test_window_address;
  logic       test_window_data;
  logic       test_state_read;
  logic       test_state_write;
  logic [7:0] test_state_address;
  logic       test_state_data;

  mobara_slice_bist u_bist (
    .clk            (clk),
    .rst_n          (rst_n),
    .bist_en        (bist_en),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .window_capture (window_capture),
    .state_capture  (state_capture),
    .test_enable    (test_enable),
    .window_enable  (test_window_enable),
    .window_write   (test_window_write),
    .window_read    (test_window_read),
    .window_address (test_window_address),
    .window_data    (test_window_data),
    .state_read     (test_state_read),
    .state_write    (test_state_write),
    .state_address  (test_state_address),
    .state_data     (test_state_data),
    .fail_window    (bist_fail_window),
    .fail_state     (bist_fail_state)
  );

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  mobara_window_ram u_window (
    .clk          (clk),
    .enable       (window_enable),
    .write        (window_write),
    .read         (window_read),
    .address      (window_address),
    .write_data   ({window_data, window_data}),
    .write_mask   ({{32{window_mask_high}}, {32{window_mask_low}}}),
    .capture      (window_capture),
    .test_enable  (test_enable),
    .test_access  (test_window_enable),
    .test_write   (test_window_write),
    .test_read    (test_window_read),
    .test_address (test_window_address),
    .test_data    ({64{test_window_data}})
  );

  mobara_state_ram u_state (
    .clk           (clk),
    .read          (state_read_enable),
    .read_address  (state_read_address),
    .capture       (state_capture),
    .write         (state_write_enable),
    .write_address (state_write_address),
    .write_data    (state_write_data),
    .write_mask    (state_write_mask),
    .test_enable   (test_enable),
    .test_read     (test_state_read),
    .test_write    (test_state_write),
    .test_address  (test_state_address),
    .test_data     ({32{test_state_data}})
  );

endmodule
