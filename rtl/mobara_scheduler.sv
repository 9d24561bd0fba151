// ============================================================================
// mobara_scheduler.sv : probe issue, slice commands and sweep control
// ============================================================================

module mobara_scheduler #(
  parameter int ENTRY_BITS = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // configuration
  input  logic                   cfg_enable,
  input  logic [1:0]             cfg_channel_radius,

  // head hit of the input FIFO
  input  logic                   head_valid,
  input  logic [8:0]             head_wire,
  input  logic [2:0]             head_bank,
  input  logic [5:0]             head_index,
  input  logic [15:0]            head_tick,
  input  logic [11:0]            head_charge,
  input  logic [5:0]             head_tot,
  output logic                   take,
  input  logic [1:0]             epoch,
  input  logic                   idle_fire,
  output logic                   quiet,

  // rescan queue
  input  logic                   rescan_valid,
  input  logic [ENTRY_BITS-1:0]  rescan_entry,
  input  logic [2:0]             rescan_ring_slot,
  input  logic                   rescan_last,
  input  logic [8:0]             rescan_wire,
  input  logic [2:0]             rescan_bank,
  input  logic [5:0]             rescan_index,
  input  logic [15:0]            rescan_tick,
  input  logic [1:0]             rescan_completion,
  input  logic                   rescan_self_valid,
  output logic                   rescan_consume,
  input  logic                   queue_room,
  input  logic                   queue_pending,
  input  logic                   queue_empty,
  input  logic [ENTRY_BITS-1:0]  reserve_entry,
  input  logic                   link_valid,
  input  logic [ENTRY_BITS-1:0]  link_entry,
  output logic                   reserve,

  // cluster table
  input  logic [1:0]             table_queue_count_next,
  input  logic                   table_quiet,
  input  logic                   complete_full,
  input  logic [1:0]             complete_entry,
  output logic                   complete_open,
  input  logic                   close_all_busy,
  output logic                   close_all,

  // probe schedule and the probe in its lane cycles
  output logic [8:3]             probe_stage,
  output logic                   probe_rescan,
  output logic [5:0]             probe_slices,
  output logic [2:0]             probe_bank,
  output logic [8:0]             probe_wire,
  output logic [15:0]            probe_tick,
  output logic [11:0]            probe_charge,
  output logic [ENTRY_BITS-1:0]  probe_entry,
  output logic                   probe_link,
  output logic [ENTRY_BITS-1:0]  probe_link_entry,
  output logic                   probe_last,
  output logic [1:0]             probe_completion,
  output logic                   probe_copy,

  // slices
  output logic [5:0]             slice_cmd_valid,
  output logic [5:0]             slice_cmd_rescan,
  output logic [5:0]             slice_cmd_own,
  output logic [5:0][5:0]        slice_cmd_index,
  output logic [5:0][15:0]       slice_cmd_tick,
  output logic [5:0][1:0]        slice_cmd_epoch,
  output logic [5:0][2:0]        slice_cmd_self_slot,
  output logic [5:0]             slice_cmd_self_valid,
  output logic [5:0][31:0]       slice_cmd_hit,
  output logic [5:0]             slice_cmd_issue,
  output logic                   sweep_start,
  input  logic [5:0]             slice_sweep_busy,

  // events
  output logic                   event_accepted,
  output logic                   event_discarded,
  output logic                   busy,
  output logic                   sweep_busy
);

  // --------------------------------------------------------------------------
  // Slices of a probe
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [5:0]      valid;
    logic [5:0]      own;
    logic [5:0][5:0] index;
  } slice_map_t;

  // Slice s holds the wire at offset s - bank from the center, taken into -2..3.
  function automatic slice_map_t map_slices(input logic [2:0] bank, input logic [5:0] index,
                                            input logic [1:0] radius);
    slice_map_t map;
    for (int s = 0; s < 6; s++) begin
      logic signed [3:0] offset;
      logic signed [4:0] position;
      logic              borrow;
      logic              carry;
      offset = 4'(s) - signed'({1'b0, bank});
      if (offset > 4'sd3) begin
        offset = offset - 4'sd6;
      end else if (offset < -4'sd2) begin
        offset = offset + 4'sd6;
      end
      position = signed'({2'b0, bank}) + 5'(offset);
      borrow   = position < 5'sd0;
      carry    = position > 5'sd5;

      map.valid[s] = offset >= -signed'({2'b0, radius}) && offset <= signed'({2'b0, radius})
                     && !(borrow && index == 6'd0) && !(carry && index == 6'd63);
      map.own[s]   = offset == 4'sd0;
      if (borrow) begin
        map.index[s] = index - 6'd1;
      end else if (carry) begin
        map.index[s] = index + 6'd1;
      end else begin
        map.index[s] = index;
      end
    end
    return map;
  endfunction

  // The radius is written only while the clusterer is disabled.
  logic [1:0] radius;

  always_ff @(posedge clk) begin
    radius <= (cfg_channel_radius == 2'd3) ? 2'd2 : cfg_channel_radius;
  end

  // --------------------------------------------------------------------------
  // Enable, sweep and close of every cluster
  // --------------------------------------------------------------------------

  logic enable_last;
  logic sweep_request;
  logic sweep_started;
  logic sweep_running;
  logic disable_request;
  logic work_quiet;
  logic slot_free;
  logic [2:0] slot_count;
  logic [2:0] slot_count_next;
  logic [8:0] stage;

  assign work_quiet = slot_count == 3'd0 && stage == '0 && queue_empty && table_quiet;
  assign quiet      = work_quiet && !close_all_busy;
  assign close_all  = (disable_request && quiet) || idle_fire;
  assign sweep_busy = sweep_request || sweep_start || sweep_started || sweep_running;

  // A sweep or a close of every cluster waits until in-flight probes, rescans and
  // table updates are done, and the sweep also waits for that close.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_last     <= 1'b0;
      sweep_request   <= 1'b0;
      sweep_start     <= 1'b0;
      sweep_started   <= 1'b0;
      sweep_running   <= 1'b0;
      disable_request <= 1'b0;
    end else begin
      enable_last   <= cfg_enable;
      sweep_start   <= sweep_request && quiet && !disable_request && !sweep_start;
      sweep_started <= sweep_start;
      sweep_running <= |slice_sweep_busy;
      // The idle timer retires the window by a sweep as well, since two epoch
      // steps within one scrub pass would make stale hits live again.
      if ((cfg_enable && !enable_last) || idle_fire) begin
        sweep_request <= 1'b1;
      end else if (sweep_start) begin
        sweep_request <= 1'b0;
      end
      if (!cfg_enable && enable_last) begin
        disable_request <= 1'b1;
      end else if (quiet) begin
        disable_request <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  logic       issue_rescan;
  logic       issue_new;
  logic       discard;
  logic       issue;
  logic       table_room;
  logic       block_new;
  logic [2:0] unpushed_next;

  // Each probe issued and not yet decided will push one table update. The room is
  // registered, counting this cycle's issue, to keep it off the command path.
  assign unpushed_next = 3'(stage[0]) + 3'(stage[1]) + 3'(stage[2]) + 3'(stage[3])
                         + 3'(stage[4]) + 3'(stage[5]) + 3'(issue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_room <= 1'b0;
    end else begin
      table_room <= 3'(table_queue_count_next) + unpushed_next < 3'd3;
    end
  end

  assign block_new = !enable_last || sweep_busy || disable_request || close_all_busy;

  assign issue_rescan = slot_free && rescan_valid && table_room;
  assign issue_new    = slot_free && !issue_rescan && head_valid && !block_new
                        && !queue_pending && queue_room && !complete_full && table_room;
  assign discard      = !enable_last && head_valid && work_quiet;
  assign issue        = issue_new || issue_rescan;
  assign take         = issue_new || discard;

  assign rescan_consume = issue_rescan;
  assign reserve        = issue_new;
  assign complete_open  = issue_new;

  always_comb begin
    if (issue_new) begin
      slot_count_next = 3'd5;
    end else if (issue_rescan) begin
      slot_count_next = 3'd4;
    end else if (slot_count != 3'd0) begin
      slot_count_next = slot_count - 3'd1;
    end else begin
      slot_count_next = 3'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= 3'd0;
      slot_free  <= 1'b0;
      stage      <= '0;
    end else begin
      stage      <= {stage[7:0], issue};
      slot_count <= slot_count_next;
      slot_free  <= slot_count_next <= 3'd1;
    end
  end

  assign probe_stage     = stage[8:3];
  assign event_accepted  = issue_new;
  assign event_discarded = discard;
  assign busy            = slot_count != 3'd0;

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------

  logic [2:0]  center_bank;
  logic [15:0] center_tick;
  logic [1:0]  center_epoch;
  slice_map_t  head_map;
  slice_map_t  rescan_map;
  slice_map_t  map;

  // A valid rescan always wins the next slot, so it chooses the command data
  // ahead of the issue decision, and both candidates are mapped in parallel.
  assign head_map     = map_slices(head_bank, head_index, radius);
  assign rescan_map   = map_slices(rescan_bank, rescan_index, radius);
  assign map          = rescan_valid ? rescan_map : head_map;
  assign center_bank  = rescan_valid ? rescan_bank : head_bank;
  assign center_tick  = rescan_valid ? rescan_tick : head_tick;
  assign center_epoch = rescan_valid ? epoch : head_tick[15:14];

  always_comb begin
    for (int s = 0; s < 6; s++) begin
      slice_cmd_valid[s]      = issue && map.valid[s];
      slice_cmd_issue[s]      = issue;
      slice_cmd_rescan[s]     = rescan_valid;
      slice_cmd_own[s]        = map.own[s];
      slice_cmd_index[s]      = map.index[s];
      slice_cmd_tick[s]       = center_tick;
      slice_cmd_epoch[s]      = center_epoch;
      slice_cmd_self_slot[s]  = rescan_ring_slot;
      slice_cmd_self_valid[s] = rescan_self_valid;
      slice_cmd_hit[s]        = {head_tick[13:0], head_charge, head_tot};
    end
  end

  // --------------------------------------------------------------------------
  // Probe context
  // --------------------------------------------------------------------------

  logic                  issued_rescan;
  logic [5:0]            issued_slices;
  logic [2:0]            issued_bank;
  logic [8:0]            issued_wire;
  logic [15:0]           issued_tick;
  logic [11:0]           issued_charge;
  logic [ENTRY_BITS-1:0] issued_entry;
  logic                  issued_link;
  logic [ENTRY_BITS-1:0] issued_link_entry;
  logic                  issued_last;
  logic [1:0]            issued_completion;
  logic                  issued_copy;

  always_ff @(posedge clk) begin
    if (issue) begin
      issued_rescan     <= issue_rescan;
      issued_slices     <= map.valid;
      issued_bank       <= center_bank;
      issued_wire       <= rescan_valid ? rescan_wire : head_wire;
      issued_tick       <= center_tick;
      issued_charge     <= head_charge;
      issued_entry      <= rescan_valid ? rescan_entry : reserve_entry;
      issued_link       <= issue_new && link_valid;
      issued_link_entry <= link_entry;
      issued_last       <= rescan_last;
      issued_completion <= rescan_valid ? rescan_completion : complete_entry;
      issued_copy       <= issue_rescan && !rescan_self_valid;
    end
  end

  // The next probe is issued at edge 4 at the earliest, after this copy at edge 3.
  always_ff @(posedge clk) begin
    if (stage[2]) begin
      probe_rescan       <= issued_rescan;
      probe_slices       <= issued_slices;
      probe_bank         <= issued_bank;
      probe_wire         <= issued_wire;
      probe_tick         <= issued_tick;
      probe_charge       <= issued_charge;
      probe_entry        <= issued_entry;
      probe_link         <= issued_link;
      probe_link_entry   <= issued_link_entry;
      probe_last         <= issued_last;
      probe_completion   <= issued_completion;
      probe_copy         <= issued_copy;
    end
  end

endmodule
