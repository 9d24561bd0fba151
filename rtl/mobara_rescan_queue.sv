// ============================================================================
// mobara_rescan_queue.sv : promoted hits waiting for their rescans
// ============================================================================

module mobara_rescan_queue #(
  parameter  int DEPTH      = mobara_pkg::RESCAN_DEPTH,
  localparam int ENTRY_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,

  // reservation by a new hit at its issue
  input  logic                        reserve,
  input  logic [8:0]                  reserve_wire,
  input  logic [2:0]                  reserve_bank,
  input  logic [5:0]                  reserve_index,
  input  logic [15:0]                 reserve_tick,
  input  logic [1:0]                  reserve_completion,
  output logic [ENTRY_BITS-1:0]       reserve_entry,
  output logic                        room,
  output logic                        pending,
  output logic                        empty,
  output logic                        link_valid,
  output logic [ENTRY_BITS-1:0]       link_entry,

  // promotions of the new hit, one word per cycle, and its decision cycle
  input  logic                        fill,
  input  logic [ENTRY_BITS-1:0]       fill_entry,
  input  logic [1:0]                  fill_word,
  input  logic [4:0][1:0]             fill_promoted,
  input  logic [4:0][1:0][7:0]        fill_tick,
  input  logic                        settle,
  input  logic                        settle_promoted,

  // hit replaced by the following new hit
  input  logic                        replace_check,
  input  logic [ENTRY_BITS-1:0]       replace_entry,
  input  logic [8:0]                  replace_wire,
  input  logic [2:0]                  replace_ring_slot,
  input  logic                        replace_capture,
  input  logic                        replace_core,
  input  logic                        replace_labeled,
  input  logic [4:0]                  replace_label,
  input  logic [11:0]                 replace_charge,
  input  logic [15:0]                 replace_tick,

  // next rescan
  output logic                        next_valid,
  output logic [ENTRY_BITS-1:0]       next_entry,
  output logic [2:0]                  next_ring_slot,
  output logic                        next_last,
  output logic [8:0]                  next_wire,
  output logic [2:0]                  next_bank,
  output logic [5:0]                  next_index,
  output logic [15:0]                 next_tick,
  output logic [1:0]                  next_completion,
  output logic                        next_self_valid,
  input  logic                        consume,

  // replaced-hit copy for the rescan in its lane cycles
  input  logic [ENTRY_BITS-1:0]       copy_entry,
  output logic                        copy_held,
  output logic [8:0]                  copy_wire,
  output logic [15:0]                 copy_tick,
  output logic                        copy_core,
  output logic                        copy_labeled,
  output logic [4:0]                  copy_label,
  output logic [11:0]                 copy_charge,

  // label given to the copy by a rescan
  input  logic                        label_copy,
  input  logic [ENTRY_BITS-1:0]       label_copy_entry,
  input  logic [4:0]                  label_copy_slot
);

  localparam int POSITIONS = 40;

  typedef enum logic [1:0] {
    FREE,
    RESERVED,
    ALLOCATED
  } entry_state_t;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  entry_state_t              state            [DEPTH];
  logic [DEPTH-1:0]          older            [DEPTH];
  logic [DEPTH-1:0][POSITIONS-1:0]      mask;
  logic [DEPTH-1:0][POSITIONS-1:0][7:0] low_tick;
  logic [8:0]                center_wire      [DEPTH];
  logic [2:0]                bank             [DEPTH];
  logic [5:0]                index            [DEPTH];
  logic [15:0]               tick             [DEPTH];
  logic [1:0]                completion       [DEPTH];
  logic [DEPTH-1:0]          retired;
  logic [DEPTH-1:0]          copy_valid;
  logic [DEPTH-1:0]          copy_center;
  logic [5:0]                copy_position    [DEPTH];
  logic [8:0]                copy_hit_wire    [DEPTH];
  logic [15:0]               copy_hit_tick    [DEPTH];
  logic                      copy_hit_core    [DEPTH];
  logic                      copy_hit_labeled [DEPTH];
  logic [4:0]                copy_hit_label   [DEPTH];
  logic [11:0]               copy_hit_charge  [DEPTH];
  logic [5:0]                next_position;

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0]    is_free;
  logic [DEPTH-1:0]    is_reserved;
  logic [DEPTH-1:0]    is_allocated;
  logic [ENTRY_BITS:0] free_count;

  always_comb begin
    free_count    = '0;
    reserve_entry = '0;
    link_entry    = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      is_free[e]      = state[e] == FREE;
      is_reserved[e]  = state[e] == RESERVED;
      is_allocated[e] = state[e] == ALLOCATED;
      free_count      = free_count + (ENTRY_BITS+1)'(is_free[e]);
      if (is_free[e]) begin
        reserve_entry = ENTRY_BITS'(e);
      end
      if (is_reserved[e]) begin
        link_entry = ENTRY_BITS'(e);
      end
    end
  end

  // The new hit just issued holds a reserved entry until its decision, so
  // one more free entry is enough for the next new hit.
  assign room       = free_count >= (ENTRY_BITS+1)'(1);
  assign pending    = |is_allocated;
  assign empty      = &is_free;
  assign link_valid = |is_reserved;

  // --------------------------------------------------------------------------
  // Replaced hit position
  // --------------------------------------------------------------------------

  // Every replaced hit is kept while the entry waits, because a rescan can
  // reach it as a neighbor up to 2 Rc wires from the new hit, outside the
  // positions. Only a promoted one is also the center of a rescan.
  //
  // The following new hit reports the replaced hit in the lane cycle of its
  // ring word, which can come after the issue of the entry's last rescan. An
  // entry freed by that issue is retired: it still takes the center flag and
  // the copy, for the rescan in flight, until a new hit reserves it.
  logic signed [9:0] replace_distance;
  logic              replace_near;
  logic [2:0]        replace_column;
  logic [5:0]        replace_position;
  logic              replace_live;
  logic              replace_hit;
  logic              replace_keep;

  assign replace_distance = signed'({1'b0, replace_wire}) - signed'({1'b0, center_wire[replace_entry]});
  assign replace_near     = replace_distance >= -10'sd2 && replace_distance <= 10'sd2;
  assign replace_column   = 3'(replace_distance + 10'sd2);
  assign replace_position = {replace_column, replace_ring_slot};
  assign replace_live     = is_allocated[replace_entry]
                            || (is_free[replace_entry] && retired[replace_entry]);
  assign replace_hit      = replace_check && replace_near && replace_live
                            && mask[replace_entry][replace_position];
  assign replace_keep     = replace_capture && replace_live;

  // --------------------------------------------------------------------------
  // Entry updates
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < DEPTH; e++) begin
        state[e]       <= FREE;
        older[e]       <= '0;
        retired[e]     <= 1'b0;
        copy_valid[e]  <= 1'b0;
        copy_center[e] <= 1'b0;
      end
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (reserve && reserve_entry == ENTRY_BITS'(e)) begin
          state[e]       <= RESERVED;
          retired[e]     <= 1'b0;
          copy_valid[e]  <= 1'b0;
          copy_center[e] <= 1'b0;
          for (int other = 0; other < DEPTH; other++) begin
            older[e][other] <= 1'b0;
          end
        end else begin
          if (reserve) begin
            older[e][reserve_entry] <= !is_free[e];
          end
          if (settle && fill_entry == ENTRY_BITS'(e)) begin
            state[e] <= settle_promoted ? ALLOCATED : FREE;
          end
          if (consume && next_last && next_entry == ENTRY_BITS'(e)) begin
            state[e]   <= FREE;
            retired[e] <= 1'b1;
          end
          if (replace_hit && replace_entry == ENTRY_BITS'(e)) begin
            copy_center[e] <= 1'b1;
          end
          if (replace_keep && replace_entry == ENTRY_BITS'(e)) begin
            copy_valid[e] <= 1'b1;
          end
        end
      end
    end
  end

  // Entry gates
  // A new hit fills one word of its entry per lane cycle, so the promotion words
  // are gated by word. A rescan clears one mask bit, which opens that bit's word.
  logic [DEPTH-1:0]      entry_fill;
  logic [DEPTH-1:0][3:0] tick_load;
  logic [DEPTH-1:0][3:0] mask_load;
  logic [DEPTH-1:0][3:0] tick_clk;
  logic [DEPTH-1:0][3:0] mask_clk;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      entry_fill[e] = fill && fill_entry == ENTRY_BITS'(e);
      for (int word = 0; word < 4; word++) begin
        tick_load[e][word] = entry_fill[e] && fill_word == 2'(word);
        mask_load[e][word] = tick_load[e][word]
                             || (!entry_fill[e] && consume && next_entry == ENTRY_BITS'(e)
                                 && next_position[2:1] == 2'(word));
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : entry
    mobara_clock_gate u_gate_tick [3:0] (
      .clk         (clk),
      .enable      (tick_load[e]),
      .test_enable (test_enable),
      .gated_clk   (tick_clk[e])
    );

    mobara_clock_gate u_gate_mask [3:0] (
      .clk         (clk),
      .enable      (mask_load[e]),
      .test_enable (test_enable),
      .gated_clk   (mask_clk[e])
    );

    // Every position is written during the four words, so no clear is needed. A
    // promoted hit lies within the time radius before the new hit, so the low
    // eight bits of its tick give it back.
    for (genvar position = 0; position < POSITIONS; position++) begin : bit_of
      localparam int WORD   = (position % 8) / 2;
      localparam int COLUMN = position / 8;
      localparam int HALF   = position % 2;

      always_ff @(posedge tick_clk[e][WORD]) begin
        low_tick[e][position] <= fill_tick[COLUMN][HALF];
      end

      always_ff @(posedge mask_clk[e][WORD]) begin
        if (entry_fill[e]) begin
          mask[e][position] <= fill_promoted[COLUMN][HALF];
        end else if (next_position == 6'(position)) begin
          mask[e][position] <= 1'b0;
        end
      end
    end
  end

  // The reserve fields stay on the ungated clock. Their load is the issue
  // decision, which crosses the scheduler, this queue and the table in one cycle.
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (reserve && reserve_entry == ENTRY_BITS'(e)) begin
        center_wire[e] <= reserve_wire;
        bank[e]        <= reserve_bank;
        index[e]       <= reserve_index;
        tick[e]        <= reserve_tick;
        completion[e]  <= reserve_completion;
      end

      if (replace_hit && replace_entry == ENTRY_BITS'(e)) begin
        copy_position[e] <= replace_position;
      end
      if (replace_keep && replace_entry == ENTRY_BITS'(e)) begin
        copy_hit_wire[e]    <= replace_wire;
        copy_hit_tick[e]    <= replace_tick;
        copy_hit_core[e]    <= replace_core;
        copy_hit_labeled[e] <= replace_labeled;
        copy_hit_label[e]   <= replace_label;
        copy_hit_charge[e]  <= replace_charge;
      end else if (label_copy && copy_valid[e] && label_copy_entry == ENTRY_BITS'(e)) begin
        copy_hit_labeled[e] <= 1'b1;
        copy_hit_label[e]   <= label_copy_slot;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lowest promotion of the new hit being filled
  // --------------------------------------------------------------------------

  // Words fill the ring slots in order, so the first word with a promotion in a
  // column gives that column's lowest slot.
  logic [4:0]      column_found;
  logic [4:0][2:0] column_slot;
  logic [4:0]      found_next;
  logic [4:0][2:0] slot_next;
  logic [5:0]      settle_position;

  always_comb begin
    settle_position = 6'd0;
    for (int column = 4; column >= 0; column--) begin
      logic seen;
      seen = fill_word != 2'd0 && column_found[column];
      found_next[column] = seen || (|fill_promoted[column]);
      slot_next[column]  = seen ? column_slot[column] : {fill_word, !fill_promoted[column][0]};
      if (found_next[column]) begin
        settle_position = {3'(column), slot_next[column]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill) begin
      column_found <= found_next;
      column_slot  <= slot_next;
    end
  end

  // --------------------------------------------------------------------------
  // Next rescan, first stage: oldest entry and lowest position
  // --------------------------------------------------------------------------

  logic                  oldest_valid;
  logic [ENTRY_BITS-1:0] oldest;
  logic [5:0]            lowest;
  logic                  settle_first;

  always_comb begin
    oldest_valid = 1'b0;
    oldest       = '0;
    for (int e = 0; e < DEPTH; e++) begin
      logic younger;
      younger = 1'b0;
      for (int other = 0; other < DEPTH; other++) begin
        younger = younger || (is_allocated[other] && older[other][e]);
      end
      if (is_allocated[e] && !younger) begin
        oldest_valid = 1'b1;
        oldest       = ENTRY_BITS'(e);
      end
    end
  end

  always_comb begin
    lowest = 6'd0;
    for (int position = POSITIONS - 1; position >= 0; position--) begin
      if (mask[oldest][position]) begin
        lowest = 6'(position);
      end
    end
  end

  // A new hit that settles with no older entry waiting goes straight to the first
  // stage, so that its first rescan is ready for the slot after the next probe.
  assign settle_first = settle && settle_promoted && !oldest_valid;

  logic                  first_valid;
  logic [ENTRY_BITS-1:0] first_entry;
  logic [5:0]            first_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= oldest_valid || settle_first;
    end
  end

  always_ff @(posedge clk) begin
    if (settle_first) begin
      first_entry    <= fill_entry;
      first_position <= settle_position;
    end else begin
      first_entry    <= oldest;
      first_position <= lowest;
    end
  end

  // --------------------------------------------------------------------------
  // Next rescan, second stage: center wire, bank and tick
  // --------------------------------------------------------------------------

  logic signed [3:0] column_offset;
  logic signed [4:0] shifted_bank;
  logic [2:0]        center_bank;
  logic [5:0]        center_index;
  logic [15:0]       next_base_tick;
  logic [7:0]        next_offset;

  assign column_offset = signed'({1'b0, first_position[5:3]}) - 4'sd2;
  assign shifted_bank  = signed'({2'b0, bank[first_entry]}) + 5'(column_offset);

  always_comb begin
    if (shifted_bank < 5'sd0) begin
      center_bank  = 3'(shifted_bank + 5'sd6);
      center_index = index[first_entry] - 6'd1;
    end else if (shifted_bank > 5'sd5) begin
      center_bank  = 3'(shifted_bank - 5'sd6);
      center_index = index[first_entry] + 6'd1;
    end else begin
      center_bank  = 3'(shifted_bank);
      center_index = index[first_entry];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    next_entry      <= first_entry;
    next_position   <= first_position;
    next_last       <= (mask[first_entry] & ~(40'd1 << first_position)) == '0;
    next_wire       <= center_wire[first_entry] + 9'(column_offset);
    next_bank       <= center_bank;
    next_index      <= center_index;
    next_base_tick  <= tick[first_entry];
    next_offset     <= tick[first_entry][7:0] - low_tick[first_entry][first_position];
    next_completion <= completion[first_entry];
  end

  // The slices only register the tick, so its subtraction is left to the issue cycle.
  assign next_tick      = next_base_tick - 16'(next_offset);
  assign next_ring_slot = next_position[2:0];

  // The copy can be set after the head is registered, so it is compared at issue.
  assign next_self_valid = !(copy_center[next_entry] && copy_position[next_entry] == next_position);

  assign copy_held    = copy_valid[copy_entry];
  assign copy_wire    = copy_hit_wire[copy_entry];
  assign copy_tick    = copy_hit_tick[copy_entry];
  assign copy_core    = copy_hit_core[copy_entry];
  assign copy_labeled = copy_hit_labeled[copy_entry];
  assign copy_label   = copy_hit_label[copy_entry];
  assign copy_charge  = copy_hit_charge[copy_entry];

endmodule
