// ============================================================================
// mobara_cluster_table.sv : open clusters, merges, closes and records
// ============================================================================

module mobara_cluster_table #(
  parameter int CLUSTER_SLOTS = mobara_pkg::CLUSTER_SLOTS
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,

  // configuration
  input  logic [7:0]               cfg_time_radius,
  input  logic [15:0]              cfg_energy_cut,

  // lowest free slot
  output logic [4:0]               free_slot,
  output logic                     free_any,

  // decision, in the cycle before edge 7
  input  logic                     decide,
  input  logic                     decide_target_valid,
  input  logic [4:0]               decide_target,
  input  logic                     decide_allocate,
  input  logic [CLUSTER_SLOTS-1:0] decide_merge,
  input  logic                     decide_last,
  input  logic [1:0]               decide_completion,

  // sums of the newly labeled hits, in the cycle after edge 8
  input  logic                     sums_valid,
  input  logic [15:0]              sums_energy,
  input  logic [7:0]               sums_count,
  input  logic [8:0]               sums_low_wire,
  input  logic [8:0]               sums_high_wire,
  input  logic [15:0]              sums_first,
  input  logic [15:0]              sums_last,

  // new hits waiting for their rescans and table updates
  input  logic                     complete_open,
  input  logic [15:0]              complete_tick,
  output logic [1:0]               complete_entry,
  output logic                     complete_full,

  // close every cluster
  input  logic                     close_all,
  output logic                     close_all_busy,

  // status
  output logic [1:0]               queue_count_next,
  output logic                     quiet,

  // records
  output logic                     record_valid,
  output logic [63:0]              record_data,
  input  logic                     record_ready,
  output logic [15:0]              record_stamp,
  output logic [15:0]              close_time,
  output logic                     close_time_valid
);

  localparam int QUEUE_DEPTH     = 3;
  localparam int COMPLETIONS     = 4;
  localparam int GENERATION_BITS = $clog2(CLUSTER_SLOTS);
  localparam int GENERATIONS     = 1 << GENERATION_BITS;

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_ROOT,
    SLOT_ALIAS,
    SLOT_FRESH
  } slot_state_t;

  typedef struct packed {
    logic [15:0] energy;
    logic [7:0]  count;
    logic [8:0]  low;
    logic [8:0]  high;
    logic [15:0] first;
    logic [15:0] last;
  } sums_t;

  typedef logic [CLUSTER_SLOTS-1:0] slot_mask_t;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  function automatic logic earlier(input logic [15:0] a, input logic [15:0] b);
    return 1'((a - b) >> 15);
  endfunction

  // a lies further behind the reference than b, both at or before it
  function automatic logic older(input logic [15:0] a, input logic [15:0] b,
                                 input logic [15:0] reference);
    logic a_wrapped;
    logic b_wrapped;
    a_wrapped = a > reference;
    b_wrapped = b > reference;
    return (a_wrapped == b_wrapped) ? a < b : a_wrapped;
  endfunction

  // Two last ticks that are combined lie within a few Rt of each other, but the
  // first ticks of a long cluster can lie more than 32,767 ticks apart. They are
  // compared by their ages behind a point 4,096 ticks past the added sums' last
  // tick, which is exact for any cluster shorter than 61,440 ticks.
  function automatic sums_t combine(input sums_t a, input sums_t b);
    sums_t       result;
    logic [16:0] energy;
    logic [8:0]  count;
    if (a.count == 8'd0) begin
      result = b;
    end else if (b.count == 8'd0) begin
      result = a;
    end else begin
      energy        = 17'(a.energy) + 17'(b.energy);
      count         = 9'(a.count) + 9'(b.count);
      result.energy = energy[16] ? 16'hFFFF : energy[15:0];
      result.count  = count[8] ? 8'hFF : count[7:0];
      result.low    = (a.low < b.low) ? a.low : b.low;
      result.high   = (a.high > b.high) ? a.high : b.high;
      result.first  = older(a.first, b.first, b.last + 16'd4096) ? a.first : b.first;
      result.last   = earlier(a.last, b.last) ? b.last : a.last;
    end
    return result;
  endfunction

  function automatic slot_mask_t onehot(input logic [4:0] slot);
    slot_mask_t mask;
    for (int s = 0; s < CLUSTER_SLOTS; s++) begin
      mask[s] = slot == 5'(s);
    end
    return mask;
  endfunction

  function automatic logic [4:0] lowest(input slot_mask_t mask);
    logic [4:0] slot;
    slot = 5'd0;
    for (int s = CLUSTER_SLOTS - 1; s >= 0; s--) begin
      if (mask[s]) begin
        slot = 5'(s);
      end
    end
    return slot;
  endfunction

  // --------------------------------------------------------------------------
  // Slots
  // --------------------------------------------------------------------------

  // A root holds its cluster's sums. An alias keeps only its own last tick, in the
  // last field of its sums, and its parent.
  slot_state_t state  [CLUSTER_SLOTS];
  logic [CLUSTER_SLOTS-1:0][4:0] parent;
  sums_t [CLUSTER_SLOTS-1:0]      sums;

  slot_mask_t  is_free;
  slot_mask_t  is_root;
  slot_mask_t  is_alias;

  always_comb begin
    for (int s = 0; s < CLUSTER_SLOTS; s++) begin
      is_free[s]  = state[s] == SLOT_FREE;
      is_root[s]  = state[s] == SLOT_ROOT;
      is_alias[s] = state[s] == SLOT_ALIAS;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_slot <= 5'd0;
      free_any  <= 1'b0;
    end else begin
      free_slot <= lowest(is_free);
      free_any  <= |is_free;
    end
  end

  function automatic logic [4:0] root_of(input logic [4:0] slot);
    return (state[slot] == SLOT_ALIAS) ? parent[slot] : slot;
  endfunction

  // --------------------------------------------------------------------------
  // Merge queue
  // --------------------------------------------------------------------------

  // Every decision takes an entry, which leaves once its sums are added and its
  // merges are done; the close time follows the entries in order.
  logic [1:0]             queue_count;
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [QUEUE_DEPTH-1:0] queue_added;
  logic [4:0]             queue_target     [QUEUE_DEPTH];
  slot_mask_t             queue_merge      [QUEUE_DEPTH];
  logic                   queue_last       [QUEUE_DEPTH];
  logic [1:0]             queue_completion [QUEUE_DEPTH];
  logic [1:0]             queue_head;
  logic [1:0]             queue_tail;
  logic [1:0]             sums_entry;
  logic                   queue_pop;
  logic                   merge_pick;
  slot_mask_t             merge_rest;
  logic                   delta_apply;
  logic [1:0]             delta_entry;

  function automatic logic [1:0] next_entry(input logic [1:0] entry);
    return (entry == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : entry + 2'd1;
  endfunction

  always_comb begin
    queue_count = 2'd0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      queue_count = queue_count + 2'(queue_valid[e]);
    end
  end

  assign queue_count_next = queue_count + 2'(decide) - 2'(queue_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_added <= '0;
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
      sums_entry  <= 2'd0;
    end else begin
      if (decide) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_added[queue_tail] <= 1'b0;
        queue_tail              <= next_entry(queue_tail);
        sums_entry              <= queue_tail;
      end
      if (delta_apply) begin
        queue_added[delta_entry] <= 1'b1;
      end
      if (queue_pop) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head              <= next_entry(queue_head);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      queue_target[queue_tail]     <= decide_target;
      queue_merge[queue_tail]      <= decide_merge & ~onehot(decide_target);
      queue_last[queue_tail]       <= decide_last;
      queue_completion[queue_tail] <= decide_completion;
    end else if (merge_pick) begin
      queue_merge[queue_head] <= merge_rest;
    end
  end

  // --------------------------------------------------------------------------
  // Sums of the newly labeled hits
  // --------------------------------------------------------------------------

  // The sums are read in for their root in the cycle they arrive, or held with
  // their target for the few cycles a merge uses the read port.
  logic        delta_held;
  logic        delta_valid;
  logic        delta_target_valid;
  logic [4:0]  delta_target;
  sums_t       delta;
  logic        decided_target_valid;
  logic [4:0]  decided_target;
  logic        held_target_valid;
  logic [4:0]  held_target;
  logic [1:0]  held_entry;
  sums_t       held_delta;

  logic        held_clk;

  always_ff @(posedge clk) begin
    if (decide) begin
      decided_target_valid <= decide_target_valid;
      decided_target       <= decide_target;
    end
  end

  mobara_clock_gate u_gate_held (
    .clk         (clk),
    .enable      (sums_valid),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_target_valid <= decided_target_valid;
    held_target       <= decided_target;
    held_entry        <= sums_entry;
    held_delta        <= '{energy: sums_energy, count: sums_count,
                           low: sums_low_wire, high: sums_high_wire,
                           first: sums_first, last: sums_last};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_held <= 1'b0;
    end else if (delta_apply) begin
      delta_held <= 1'b0;
    end else if (sums_valid) begin
      delta_held <= 1'b1;
    end
  end

  assign delta_valid        = delta_held || sums_valid;
  assign delta_target_valid = delta_held ? held_target_valid : decided_target_valid;
  assign delta_target       = delta_held ? held_target : decided_target;
  assign delta_entry        = delta_held ? held_entry : sums_entry;
  assign delta              = delta_held ? held_delta
                                  : '{energy: sums_energy, count: sums_count,
                                      low: sums_low_wire, high: sums_high_wire,
                                      first: sums_first, last: sums_last};

  // --------------------------------------------------------------------------
  // Closable roots
  // --------------------------------------------------------------------------

  logic [15:0] limit;
  logic [15:0] limit_reference;
  logic        limit_far;
  logic [15:0] newest;
  slot_mask_t  root_old;
  slot_mask_t  root_written;
  logic        time_changed;
  logic        time_settling;
  logic        close_all_mode;
  slot_mask_t  closable;
  slot_mask_t  waiting;
  slot_mask_t  joining;
  slot_mask_t  in_head;
  slot_mask_t  close_pick;
  logic        record_pending;

  // A root is closable when its last tick is at or before limit = close time - 2 Rt - 1.
  always_comb begin
    for (int s = 0; s < CLUSTER_SLOTS; s++) begin
      closable[s] = is_root[s]
                    && (close_all_mode
                        || (close_time_valid && root_old[s] && !root_written[s]
                            && !time_changed && !time_settling));
    end
  end

  // With no root waiting, the roots that join form the oldest generation and are
  // picked in the cycle they join, so a close that does not wait loses no cycle.
  assign joining    = closable & ~waiting;
  assign close_pick = (waiting == '0) ? joining : in_head;

  // The close time can trail the newest hit by more than 32,767 ticks, so a last
  // tick and the limit are compared by their ages behind that hit, as it stood
  // when the limit and limit_far were registered. A limit 65,536 ticks or more
  // behind it closes nothing.
  always_ff @(posedge clk) begin
    for (int s = 0; s < CLUSTER_SLOTS; s++) begin
      root_old[s] <= !limit_far && !older(limit, sums[s].last, limit_reference);
    end
  end

  // --------------------------------------------------------------------------
  // Update unit
  // --------------------------------------------------------------------------

  // A root is read in one cycle and written in the next. The reads serve the sums
  // of a decision, the two halves of a merge (the merged root first, then the
  // surviving one) and a closing root. The cycle after a read for a write reads
  // nothing, so every read and root lookup sees the slots as written.
  logic        read_delta;
  logic        read_merge_first;
  logic        read_merge_second;
  logic        read_close;
  logic        read_for_write;
  logic        read_blocked;
  logic        merge_second;
  logic [4:0]  merge_into;
  logic [4:0]  merge_from;
  sums_t       merge_sums;
  logic        head_merging;
  logic [4:0]  head_target;
  logic [4:0]  head_root;
  logic [4:0]  pick_slot;
  logic [4:0]  pick_root;
  logic        pick_take;
  logic [4:0]  delta_root;
  logic        alias_label;
  logic [4:0]  read_slot;
  sums_t       read_data;
  logic        complete_mark;
  logic [1:0]  complete_mark_entry;
  logic        close_valid;
  logic [4:0]  close_slot;
  logic        candidate_valid;
  logic [4:0]  candidate_slot;
  logic [4:0]  candidate_root;
  logic [4:0]  candidate_into;
  logic        candidate_take;

  logic        write_valid;
  logic        write_merge;
  logic [4:0]  write_slot;
  logic [4:0]  write_from;
  sums_t       write_read;
  sums_t       write_operand;
  sums_t       written_sums;
  logic        write_alias;
  logic [4:0]  write_alias_slot;
  logic [15:0] write_alias_last;
  logic [15:0] write_alias_old;
  logic [4:0]  scan_slot;
  logic [4:0]  last_slot;
  logic [15:0] last_read;
  logic        scan_free;

  assign delta_root  = root_of(delta_target);
  assign head_target = queue_target[queue_head];
  assign head_root   = root_of(head_target);
  assign pick_slot   = lowest(queue_merge[queue_head]);
  assign pick_root   = root_of(pick_slot);
  assign merge_rest  = queue_merge[queue_head] & ~onehot(candidate_slot);

  assign head_merging      = queue_valid[queue_head] && queue_merge[queue_head] != '0;
  assign read_blocked      = write_valid;
  assign read_merge_second = merge_second;
  assign delta_apply       = delta_valid && !read_blocked && !read_merge_second;
  assign read_delta        = delta_apply && delta_target_valid && delta.count != 8'd0;
  assign merge_pick        = !read_blocked && !read_merge_second && !delta_apply && candidate_valid;
  assign pick_take         = merge_pick && candidate_take;
  assign read_merge_first  = pick_take;
  assign read_close        = !read_blocked && !read_merge_second && !delta_apply && !merge_pick
                             && close_valid && is_root[close_slot] && !record_pending && record_ready;
  assign read_for_write    = read_delta || read_merge_second;
  assign alias_label       = read_delta && is_alias[delta_target];

  // The next root to close is chosen a cycle ahead from the oldest generation; a
  // root closed in that cycle is no longer a root and is not taken again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= |close_pick;
    end
  end

  always_ff @(posedge clk) begin
    close_slot <= lowest(close_pick);
  end

  // The next merge of the head entry is looked up a cycle ahead. It is stale
  // after a merge is written, a pick or a pop, and waits a cycle then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= head_merging && !(write_valid && write_merge) && !merge_pick && !queue_pop;
    end
  end

  always_ff @(posedge clk) begin
    candidate_slot <= pick_slot;
    candidate_root <= pick_root;
    candidate_into <= head_root;
    candidate_take <= pick_root != head_root;
  end

  always_comb begin
    if (read_merge_second) begin
      read_slot = merge_into;
    end else if (delta_apply) begin
      read_slot = delta_root;
    end else if (merge_pick) begin
      read_slot = candidate_root;
    end else begin
      read_slot = close_slot;
    end
  end

  assign read_data = sums[read_slot];

  // An entry leaves once its sums and merges are read in; their write is masked
  // from the close logic in the cycle it lands.
  assign queue_pop           = queue_valid[queue_head] && queue_added[queue_head]
                               && queue_merge[queue_head] == '0 && !merge_second;
  assign complete_mark       = queue_pop && queue_last[queue_head];
  assign complete_mark_entry = queue_completion[queue_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_second <= 1'b0;
      write_valid  <= 1'b0;
      write_alias  <= 1'b0;
    end else begin
      merge_second <= read_merge_first;
      write_valid  <= read_for_write;
      write_alias  <= alias_label;
    end
  end

  logic merge_clk;
  logic write_clk;
  logic alias_clk;

  mobara_clock_gate u_gate_merge (
    .clk         (clk),
    .enable      (read_merge_first),
    .test_enable (test_enable),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_into <= candidate_into;
    merge_from <= candidate_root;
    merge_sums <= read_data;
  end

  mobara_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (read_for_write),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_merge   <= read_merge_second;
    write_slot    <= read_slot;
    write_from    <= merge_from;
    write_read    <= (state[read_slot] == SLOT_ROOT) ? read_data : '0;
    write_operand <= read_merge_second ? merge_sums : delta;
  end

  mobara_clock_gate u_gate_alias (
    .clk         (clk),
    .enable      (alias_label),
    .test_enable (test_enable),
    .gated_clk   (alias_clk)
  );

  always_ff @(posedge alias_clk) begin
    write_alias_slot <= delta_target;
    write_alias_last <= delta.last;
    write_alias_old  <= last_read;
  end

  assign written_sums = combine(write_read, write_operand);

  // --------------------------------------------------------------------------
  // Alias scan
  // --------------------------------------------------------------------------

  // The alias's own last tick is read through one port, shared with its update;
  // the scan waits while sums are read in.
  assign last_slot = delta_valid ? delta_target : scan_slot;
  assign last_read = sums[last_slot].last;
  assign scan_free = !delta_valid && is_alias[scan_slot] && close_time_valid
                     && !(write_alias && write_alias_slot == scan_slot)
                     && !limit_far && !older(limit, last_read, limit_reference);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_slot <= 5'd0;
    end else if (!delta_valid) begin
      scan_slot <= (scan_slot == 5'(CLUSTER_SLOTS - 1)) ? 5'd0 : scan_slot + 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Slot updates
  // --------------------------------------------------------------------------

  logic close_all_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < CLUSTER_SLOTS; s++) begin
        state[s] <= SLOT_FREE;
      end
    end else begin
      for (int s = 0; s < CLUSTER_SLOTS; s++) begin
        if (decide && decide_allocate && free_slot == 5'(s)) begin
          state[s] <= SLOT_FRESH;
        end
        if (write_valid && write_slot == 5'(s)) begin
          state[s] <= SLOT_ROOT;
        end
        if (write_valid && write_merge && write_from == 5'(s)) begin
          state[s] <= SLOT_ALIAS;
        end
        if (read_close && (close_slot == 5'(s) || (is_alias[s] && parent[s] == close_slot))) begin
          state[s] <= SLOT_FREE;
        end
        if (scan_free && scan_slot == 5'(s)) begin
          state[s] <= SLOT_FREE;
        end
        if (close_all_done) begin
          state[s] <= SLOT_FREE;
        end
      end
    end
  end

  // Slot gates
  // A slot's sums, its last tick and its parent load under different conditions,
  // so each has a gate of its own. An alias's last tick is written without the
  // rest of its sums.
  slot_mask_t sums_write;
  slot_mask_t last_write;
  slot_mask_t parent_write;
  slot_mask_t sums_clk;
  slot_mask_t last_clk;
  slot_mask_t parent_clk;
  logic       alias_later;

  assign alias_later = earlier(write_alias_old, write_alias_last);

  always_comb begin
    for (int s = 0; s < CLUSTER_SLOTS; s++) begin
      sums_write[s]   = write_valid && write_slot == 5'(s);
      last_write[s]   = sums_write[s] || (write_alias && write_alias_slot == 5'(s) && alias_later);
      parent_write[s] = write_valid && write_merge
                        && (write_from == 5'(s) || (is_alias[s] && parent[s] == write_from));
    end
  end

  mobara_clock_gate u_gate_sums [CLUSTER_SLOTS-1:0] (
    .clk         (clk),
    .enable      (sums_write),
    .test_enable (test_enable),
    .gated_clk   (sums_clk)
  );

  mobara_clock_gate u_gate_last [CLUSTER_SLOTS-1:0] (
    .clk         (clk),
    .enable      (last_write),
    .test_enable (test_enable),
    .gated_clk   (last_clk)
  );

  mobara_clock_gate u_gate_parent [CLUSTER_SLOTS-1:0] (
    .clk         (clk),
    .enable      (parent_write),
    .test_enable (test_enable),
    .gated_clk   (parent_clk)
  );

  // A merged root keeps its sums, so its last tick serves as its own last tick.
  for (genvar s = 0; s < CLUSTER_SLOTS; s++) begin : slot
    always_ff @(posedge sums_clk[s]) begin
      sums[s].energy <= written_sums.energy;
      sums[s].count  <= written_sums.count;
      sums[s].low    <= written_sums.low;
      sums[s].high   <= written_sums.high;
      sums[s].first  <= written_sums.first;
    end

    always_ff @(posedge last_clk[s]) begin
      sums[s].last <= sums_write[s] ? written_sums.last : write_alias_last;
    end

    always_ff @(posedge parent_clk[s]) begin
      parent[s] <= write_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_written <= '0;
    end else begin
      for (int s = 0; s < CLUSTER_SLOTS; s++) begin
        root_written[s] <= write_valid && write_slot == 5'(s);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Close time
  // --------------------------------------------------------------------------

  logic [15:0]            complete_tick_of [COMPLETIONS];
  logic [COMPLETIONS-1:0] complete_done;
  logic [1:0]             complete_head;
  logic [2:0]             complete_count;
  logic                   step;

  assign complete_entry = complete_head + complete_count[1:0];
  assign complete_full  = complete_count == 3'(COMPLETIONS);

  // The close time moves one new hit at a time, so each generation is the one it
  // would be if the close time had stopped at every new hit. The limit and then the
  // closable flags follow a step in the two cycles after it.
  assign step = complete_count != 3'd0 && complete_done[complete_head]
                && !time_changed && !time_settling && !close_all_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete_head    <= 2'd0;
      complete_count   <= 3'd0;
      complete_done    <= '0;
      close_time       <= 16'd0;
      close_time_valid <= 1'b0;
      time_changed     <= 1'b0;
      time_settling    <= 1'b0;
    end else begin
      if (complete_open) begin
        complete_done[complete_entry] <= 1'b0;
      end
      if (complete_mark) begin
        complete_done[complete_mark_entry] <= 1'b1;
      end
      complete_count <= complete_count + 3'(complete_open) - 3'(step);
      time_changed   <= step;
      time_settling  <= time_changed;
      if (step) begin
        complete_head    <= complete_head + 2'd1;
        close_time       <= complete_tick_of[complete_head];
        close_time_valid <= 1'b1;
      end
      if (close_all_done) begin
        close_time_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (complete_open) begin
      complete_tick_of[complete_entry] <= complete_tick;
      newest                           <= complete_tick;
    end
    limit           <= close_time - {7'd0, cfg_time_radius, 1'b0} - 16'd1;
    limit_reference <= newest;
    limit_far       <= 1'(({1'b0, newest - close_time} + {8'd0, cfg_time_radius, 1'b0} + 17'd1) >> 16);
  end

  // --------------------------------------------------------------------------
  // Close all
  // --------------------------------------------------------------------------

  assign close_all_done = close_all_mode && is_root == '0 && !record_pending;
  assign close_all_busy = close_all_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_all_mode <= 1'b0;
    end else if (close_all) begin
      close_all_mode <= 1'b1;
    end else if (close_all_done) begin
      close_all_mode <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Close generations
  // --------------------------------------------------------------------------

  // The roots that become closable at one close time form a generation, which
  // keeps that close time as the stamp of its records. Generations leave in
  // order while the close time moves on, so a root waiting for the record FIFO
  // holds back no new hit. Every generation holds a root, so one per slot is
  // enough.
  typedef logic [GENERATION_BITS-1:0] generation_t;

  generation_t [CLUSTER_SLOTS-1:0] generation;
  logic [GENERATIONS-1:0][15:0]  generation_time;
  generation_t generation_head;
  generation_t generation_tail;

  always_comb begin
    for (int s = 0; s < CLUSTER_SLOTS; s++) begin
      in_head[s] = waiting[s] && generation[s] == generation_head;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting         <= '0;
      generation_head <= '0;
      generation_tail <= '0;
    end else begin
      for (int s = 0; s < CLUSTER_SLOTS; s++) begin
        if (joining[s]) begin
          waiting[s] <= 1'b1;
        end
        if (read_close && close_slot == 5'(s)) begin
          waiting[s] <= 1'b0;
        end
      end
      if (|joining) begin
        generation_tail <= generation_tail + 1'b1;
      end
      if (waiting == '0) begin
        generation_head <= generation_tail;
      end else if (in_head == '0) begin
        generation_head <= generation_head + 1'b1;
      end
    end
  end

  slot_mask_t generation_clk;

  mobara_clock_gate u_gate_generation [CLUSTER_SLOTS-1:0] (
    .clk         (clk),
    .enable      (joining),
    .test_enable (test_enable),
    .gated_clk   (generation_clk)
  );

  for (genvar s = 0; s < CLUSTER_SLOTS; s++) begin : slot_generation
    always_ff @(posedge generation_clk[s]) begin
      generation[s] <= generation_tail;
    end
  end

  for (genvar g = 0; g < GENERATIONS; g++) begin : generation_entry
    logic time_write;
    logic time_clk;

    assign time_write = |joining && generation_tail == GENERATION_BITS'(g);

    mobara_clock_gate u_gate_time (
      .clk         (clk),
      .enable      (time_write),
      .test_enable (test_enable),
      .gated_clk   (time_clk)
    );

    always_ff @(posedge time_clk) begin
      generation_time[g] <= close_time;
    end
  end

  // --------------------------------------------------------------------------
  // Record
  // --------------------------------------------------------------------------

  sums_t       record_sums;
  logic        record_passes;
  logic [15:0] record_span;

  assign record_passes = record_sums.energy >= cfg_energy_cut;
  assign record_valid  = record_pending && record_passes;
  assign record_span   = record_sums.last - record_sums.first;
  assign record_data   = {record_sums.energy, record_sums.count, record_sums.low, record_sums.high,
                          record_sums.first[13:0],
                          (record_span > 16'd255) ? 8'hFF : record_span[7:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_pending <= 1'b0;
    end else if (read_close) begin
      record_pending <= 1'b1;
    end else if (!record_passes || record_ready) begin
      record_pending <= 1'b0;
    end
  end

  logic record_clk;

  mobara_clock_gate u_gate_record (
    .clk         (clk),
    .enable      (read_close),
    .test_enable (test_enable),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_sums  <= read_data;
    record_stamp <= generation_time[generation_head];
  end

  assign quiet = queue_valid == '0 && !delta_held && !merge_second && !write_valid
                 && complete_count == 3'd0 && !record_pending;

endmodule
