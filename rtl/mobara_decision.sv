// ============================================================================
// mobara_decision.sv : lane results, probe decision and new labels
// ============================================================================

module mobara_decision #(
  parameter int CLUSTER_SLOTS = mobara_pkg::CLUSTER_SLOTS,
  parameter int ENTRY_BITS    = 1
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // configuration and epoch
  input  logic [1:0]               cfg_channel_radius,
  input  logic [7:0]               cfg_time_radius,
  input  logic [3:0]               cfg_core_threshold,
  input  logic [1:0]               epoch,

  // stage[k] is set in the cycle after edge k of a probe
  input  logic [8:3]               stage,

  // probe in its lane cycles
  input  logic                     probe_rescan,
  input  logic [5:0]               probe_slices,
  input  logic [2:0]               probe_bank,
  input  logic [8:0]               probe_wire,
  input  logic [15:0]              probe_tick,
  input  logic [11:0]              probe_charge,
  input  logic [ENTRY_BITS-1:0]    probe_entry,
  input  logic                     probe_link,
  input  logic                     probe_copy,

  // replaced-hit copy of the probe's rescan entry
  input  logic                     copy_held,
  input  logic [8:0]               copy_wire,
  input  logic [15:0]              copy_tick,
  input  logic                     copy_core,
  input  logic                     copy_labeled,
  input  logic [4:0]               copy_label,
  input  logic [11:0]              copy_charge,

  // lane outputs of the slices
  input  logic [5:0]               lane_valid,
  input  logic [5:0][1:0]          lane_nbr,
  input  logic [5:0][1:0]          lane_core,
  input  logic [5:0][1:0]          lane_prom,
  input  logic [5:0][1:0]          lane_labeled,
  input  logic [5:0][9:0]          lane_slot,
  input  logic [5:0][23:0]         lane_charge,
  input  logic [5:0][31:0]         lane_tick,
  input  logic [5:0][1:0]          lane_self,
  input  logic [5:0][1:0]          lane_evict,
  input  logic [5:0]               own_ptr_valid,
  input  logic [5:0][2:0]          own_ptr,

  // lowest free table slot
  input  logic [4:0]               free_slot,
  input  logic                     free_any,

  // decision, combinational in the cycle before edge 7
  output logic                     dec_valid,
  output logic                     dec_border,
  output logic                     dec_self,
  output logic [4:0]               dec_slot,
  output logic                     dec_core,
  output logic [3:0]               dec_count,
  output logic [CLUSTER_SLOTS-1:0] merge,
  output logic                     allocate,
  output logic                     promoted,

  // promotions of the current word
  output logic                     fill,
  output logic [1:0]               fill_word,
  output logic [4:0][1:0]          fill_promoted,
  output logic [4:0][1:0][7:0]     fill_tick,

  // hit replaced by a new hit
  output logic                     replace_check,
  output logic [2:0]               replace_ring_slot,
  output logic                     replace_capture,
  output logic                     replace_core,
  output logic                     replace_labeled,
  output logic [4:0]               replace_label,
  output logic [11:0]              replace_charge,
  output logic [15:0]              replace_tick,

  // label given to the copy, in the cycle after edge 7
  output logic                     label_copy,
  output logic [ENTRY_BITS-1:0]    label_copy_entry,
  output logic [4:0]               label_copy_slot,

  // sums of the newly labeled hits, in the cycle after edge 8
  output logic                     sums_valid,
  output logic [15:0]              sums_energy,
  output logic [7:0]               sums_count,
  output logic [8:0]               sums_low_wire,
  output logic [8:0]               sums_high_wire,
  output logic [15:0]              sums_first,
  output logic [15:0]              sums_last,

  // events
  output logic                     event_promotions_valid,
  output logic [5:0]               event_promotions,
  output logic                     event_table_full
);

  localparam logic signed [8:0] DISTANCE_HIGH = 9'sd255;
  localparam logic signed [8:0] DISTANCE_LOW  = -9'sd256;

  typedef logic [CLUSTER_SLOTS-1:0] slot_mask_t;

  function automatic slot_mask_t onehot(input logic [4:0] slot);
    slot_mask_t mask;
    for (int s = 0; s < CLUSTER_SLOTS; s++) begin
      mask[s] = slot == 5'(s);
    end
    return mask;
  endfunction

  function automatic logic signed [8:0] smaller(input logic signed [8:0] a, input logic signed [8:0] b);
    return (a < b) ? a : b;
  endfunction

  function automatic logic signed [8:0] larger(input logic signed [8:0] a, input logic signed [8:0] b);
    return (a > b) ? a : b;
  endfunction

  // --------------------------------------------------------------------------
  // Word and slice columns
  // --------------------------------------------------------------------------

  logic       lane_cycle;
  logic       first_word;
  logic [1:0] word;

  assign lane_cycle = |stage[6:3];
  assign first_word = stage[3];

  always_comb begin
    if (stage[4]) begin
      word = 2'd1;
    end else if (stage[5]) begin
      word = 2'd2;
    end else if (stage[6]) begin
      word = 2'd3;
    end else begin
      word = 2'd0;
    end
  end

  // Column c holds wire offset c-2, served by slice (bank + c - 2) mod 6.
  logic [4:0][2:0] column_slice;

  always_comb begin
    for (int column = 0; column < 5; column++) begin
      logic [3:0] sum;
      sum = 4'(probe_bank) + 4'(column) + 4'd4;
      column_slice[column] = (sum >= 4'd6) ? 3'(sum - 4'd6) : 3'(sum);
      if (sum >= 4'd12) begin
        column_slice[column] = 3'(sum - 4'd12);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic [5:0][1:0] neighbor;
  logic [5:0][1:0] candidate;
  logic [5:0][1:0] lane_promoted;
  logic [5:0][1:0] self;
  slot_mask_t      word_merge;
  logic            word_merging;
  logic [3:0]      word_count;
  logic [3:0]      word_promotions;
  logic            word_self_labeled;
  logic [4:0]      word_self_label;
  logic [11:0]     word_self_charge;
  logic            word_self;

  always_comb begin
    word_merge        = '0;
    word_merging      = 1'b0;
    word_count        = 4'd0;
    word_promotions   = 4'd0;
    word_self         = 1'b0;
    word_self_labeled = 1'b0;
    word_self_label   = 5'd0;
    word_self_charge  = 12'd0;
    for (int s = 0; s < 6; s++) begin
      for (int half = 0; half < 2; half++) begin
        logic active;
        logic [4:0] slot;
        active = lane_cycle && probe_slices[s];
        slot   = lane_slot[s][5*half +: 5];

        neighbor[s][half]      = active && lane_nbr[s][half];
        candidate[s][half]     = neighbor[s][half] && !lane_labeled[s][half];
        lane_promoted[s][half] = active && !probe_rescan && lane_prom[s][half];
        self[s][half]          = active && probe_rescan && lane_self[s][half];

        if ((neighbor[s][half] && lane_core[s][half] && lane_labeled[s][half])
            || (self[s][half] && lane_labeled[s][half])) begin
          word_merge   = word_merge | onehot(slot);
          word_merging = 1'b1;
        end

        word_count      = word_count + 4'(neighbor[s][half]);
        word_promotions = word_promotions + 4'(lane_promoted[s][half]);

        if (self[s][half]) begin
          word_self         = 1'b1;
          word_self_labeled = lane_labeled[s][half];
          word_self_label   = slot;
          word_self_charge  = lane_charge[s][12*half +: 12];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Replaced-hit copy in a rescan
  // --------------------------------------------------------------------------

  // A hit replaced by the new hit after N is no longer in the window, so each
  // rescan of N tests its copy as one more neighbor.
  logic [1:0]        channel_radius;
  logic signed [9:0] copy_wire_distance;
  logic [15:0]       copy_time_distance;
  logic [8:0]        copy_time_sum;
  logic              copy_later;
  logic              copy_earlier;
  logic [1:0]        copy_epoch;
  logic              copy_live;
  logic              copy_near;
  logic              copy_reached;
  logic              copy_written;
  logic              copy_unlabeled;
  logic              copy_neighbor;
  logic              copy_candidate;
  logic [11:0]       copy_energy;
  logic [4:0]        copy_column;
  logic signed [8:0] copy_distance;

  assign channel_radius     = (cfg_channel_radius == 2'd3) ? 2'd2 : cfg_channel_radius;
  assign copy_wire_distance = signed'({1'b0, copy_wire}) - signed'({1'b0, probe_wire});
  assign copy_time_distance = probe_tick - copy_tick;
  assign copy_epoch         = copy_tick[15:14];
  assign copy_live          = copy_epoch == epoch || copy_epoch == epoch - 2'd1;

  // The lanes' test |distance| <= Rt is taken by the sign of the distance, so
  // that only an 8-bit sum follows the subtraction. A distance of -Rt to -1
  // has a high byte of ones and a low byte of 256 - Rt or more.
  assign copy_time_sum = {1'b0, copy_time_distance[7:0]} + {1'b0, cfg_time_radius};
  assign copy_later    = copy_time_distance[15:8] == 8'h00 && copy_time_distance[7:0] <= cfg_time_radius;
  assign copy_earlier  = copy_time_distance[15:8] == 8'hFF && copy_time_sum[8];
  assign copy_near     = copy_wire_distance >= -signed'({8'd0, channel_radius})
                         && copy_wire_distance <= signed'({8'd0, channel_radius})
                         && (copy_later || copy_earlier);

  // The rescan before this one writes the copy's label at its edge 8, which
  // is this rescan's edge 4 at the earliest. Word 0 therefore takes the label
  // from that write as well, and word 1 from the copy.
  assign copy_reached   = probe_rescan && !probe_copy && copy_held && copy_live && copy_near;
  assign copy_written   = label_copy && label_copy_entry == probe_entry;
  assign copy_unlabeled = !copy_labeled && !copy_written;

  always_ff @(posedge clk) begin
    if (first_word) begin
      copy_neighbor  <= copy_reached;
      copy_candidate <= copy_reached && copy_unlabeled;
      copy_energy    <= (copy_reached && copy_unlabeled) ? copy_charge : 12'd0;
      copy_column    <= 5'd1 << 3'(copy_wire_distance + 10'sd2);
      copy_distance  <= signed'(copy_time_distance[8:0]);
    end
  end

  logic       copy_member;
  slot_mask_t copy_merge;
  logic       copy_center_labeled;

  assign copy_member         = copy_labeled && (probe_copy || (copy_neighbor && copy_core));
  assign copy_merge          = (stage[4] && copy_member) ? onehot(copy_label) : '0;
  assign copy_center_labeled = stage[4] && probe_copy && copy_labeled;

  // --------------------------------------------------------------------------
  // Partial results of words 0 to 2
  // --------------------------------------------------------------------------

  logic [3:0] threshold;

  assign threshold = (cfg_core_threshold == 4'd0) ? 4'd1 : cfg_core_threshold;

  logic [5:0]        partial_count;
  logic signed [6:0] partial_need;
  slot_mask_t        partial_merge;
  logic [5:0]        partial_promotions;
  logic              partial_center_labeled;
  logic [4:0]        partial_center_label;
  logic [11:0]       partial_center_charge;

  logic [5:0]        before_count;
  logic signed [6:0] before_need;
  slot_mask_t        before_merge;
  logic [5:0]        before_promotions;
  logic              before_center_labeled;
  logic [4:0]        before_center_label;
  logic [11:0]       before_center_charge;

  // A rescan centered on a copy starts from the copy's charge, and takes the
  // copy's label with word 1.
  always_comb begin
    if (first_word) begin
      before_count          = 6'd0;
      before_need           = signed'({3'd0, threshold});
      before_promotions     = 6'd0;
      before_center_labeled = 1'b0;
      before_center_label   = 5'd0;
      before_center_charge  = probe_rescan ? copy_charge : probe_charge;
      before_merge          = '0;
    end else begin
      before_count          = partial_count;
      before_need           = partial_need;
      before_promotions     = partial_promotions;
      before_center_labeled = partial_center_labeled;
      before_center_label   = partial_center_label;
      before_center_charge  = partial_center_charge;
      before_merge          = partial_merge;
    end
  end

  logic [5:0]  total_count;
  slot_mask_t  total_merge;
  logic [5:0]  total_promotions;
  logic        center_labeled;
  logic [4:0]  center_label;
  logic [11:0] center_charge;

  assign total_count      = before_count + 6'(word_count);
  assign total_merge      = before_merge | word_merge;
  assign total_promotions = before_promotions + 6'(word_promotions);
  assign center_labeled   = word_self ? word_self_labeled : before_center_labeled;
  assign center_label     = word_self ? word_self_label : before_center_label;
  assign center_charge    = word_self ? word_self_charge : before_center_charge;

  always_ff @(posedge clk) begin
    if (lane_cycle) begin
      partial_count          <= total_count;
      partial_need           <= before_need - signed'({3'd0, word_count});
      partial_merge          <= total_merge | copy_merge;
      partial_promotions     <= total_promotions;
      partial_center_labeled <= center_labeled || copy_center_labeled;
      partial_center_label   <= copy_center_labeled ? copy_label : center_label;
      partial_center_charge  <= center_charge;
    end
  end

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------

  logic       core;
  logic       has_merge;
  logic [4:0] lowest_merge;
  logic       center_new;

  // The hits still needed for core are kept from word to word, so the decision
  // compares only the last word's count.
  assign core      = probe_rescan || signed'({3'd0, word_count}) >= before_need;
  assign has_merge = (|before_merge) || word_merging;

  always_comb begin
    lowest_merge = 5'd0;
    for (int s = CLUSTER_SLOTS - 1; s >= 0; s--) begin
      if (total_merge[s]) begin
        lowest_merge = 5'(s);
      end
    end
  end

  assign dec_valid  = stage[6];
  assign dec_self   = has_merge || (core && free_any);
  assign dec_border = core && dec_self;
  assign dec_slot   = has_merge ? lowest_merge : free_slot;
  assign dec_core   = core;
  assign dec_count  = (total_count > 6'd15) ? 4'd15 : total_count[3:0];
  assign merge      = dec_border ? total_merge : '0;
  assign allocate   = dec_valid && !has_merge && core && free_any;
  assign promoted   = total_promotions != 6'd0;
  assign center_new = dec_self && !center_labeled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_promotions_valid <= 1'b0;
      event_table_full       <= 1'b0;
    end else begin
      event_promotions_valid <= dec_valid && !probe_rescan;
      event_table_full       <= dec_valid && !has_merge && core && !free_any;
    end
  end

  always_ff @(posedge clk) begin
    if (dec_valid) begin
      event_promotions <= total_promotions;
    end
  end

  // --------------------------------------------------------------------------
  // Promotions for the rescan queue
  // --------------------------------------------------------------------------

  assign fill      = lane_cycle && !probe_rescan;
  assign fill_word = word;

  always_comb begin
    for (int column = 0; column < 5; column++) begin
      for (int half = 0; half < 2; half++) begin
        fill_promoted[column][half] = lane_promoted[column_slice[column]][half];
        fill_tick[column][half]     = lane_tick[column_slice[column]][16*half +: 8];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Replaced hit
  // --------------------------------------------------------------------------

  logic [1:0] evict;

  assign evict             = lane_evict[probe_bank] & {2{lane_cycle && lane_valid[probe_bank]}};
  // probe_bank never exceeds 5, but a read past the six banks would leave
  // the replaced slot undefined, and synthesis free to pick any value.
  assign replace_check     = stage[3] && !probe_rescan && probe_link && probe_bank <= 3'd5
                             && own_ptr_valid[probe_bank];
  assign replace_ring_slot = (probe_bank <= 3'd5) ? own_ptr[probe_bank] : 3'd0;
  assign replace_capture   = !probe_rescan && probe_link && (|evict);
  assign replace_core      = evict[1] ? lane_core[probe_bank][1] : lane_core[probe_bank][0];
  assign replace_labeled   = evict[1] ? lane_labeled[probe_bank][1] : lane_labeled[probe_bank][0];
  assign replace_label     = evict[1] ? lane_slot[probe_bank][9:5] : lane_slot[probe_bank][4:0];
  assign replace_charge    = evict[1] ? lane_charge[probe_bank][23:12] : lane_charge[probe_bank][11:0];
  assign replace_tick      = evict[1] ? lane_tick[probe_bank][31:16] : lane_tick[probe_bank][15:0];

  // --------------------------------------------------------------------------
  // Sums of candidates, one word per cycle
  // --------------------------------------------------------------------------

  // Ticks of candidates are ordered by their low ten bits, read modulo 1024,
  // since every candidate lies within the time radius of the center.
  typedef struct packed {
    logic       valid;
    logic [9:0] key;
  } tick_key_t;

  function automatic logic key_earlier(input logic [9:0] a, input logic [9:0] b);
    return 1'((a - b) >> 9);
  endfunction

  function automatic tick_key_t earliest(input tick_key_t a, input tick_key_t b);
    if (!a.valid) return b;
    if (!b.valid) return a;
    return key_earlier(a.key, b.key) ? a : b;
  endfunction

  function automatic tick_key_t latest(input tick_key_t a, input tick_key_t b);
    if (!a.valid) return b;
    if (!b.valid) return a;
    return key_earlier(a.key, b.key) ? b : a;
  endfunction

  tick_key_t        slice_earliest [6];
  tick_key_t        slice_latest   [6];
  tick_key_t        pair_earliest  [3];
  tick_key_t        pair_latest    [3];
  logic [2:0][13:0] word_energy;
  logic [5:0]       word_candidates;
  logic [4:0]       word_columns;

  // Each slice orders its two lanes with one compare, and neighboring slices
  // meet in pairs. The pairs are ordered in the next cycle.
  always_comb begin
    for (int s = 0; s < 6; s++) begin
      tick_key_t lane0;
      tick_key_t lane1;
      logic      order;
      lane0 = '{valid: candidate[s][0], key: lane_tick[s][9:0]};
      lane1 = '{valid: candidate[s][1], key: lane_tick[s][25:16]};
      order = key_earlier(lane0.key, lane1.key);
      if (lane0.valid && lane1.valid) begin
        slice_earliest[s] = order ? lane0 : lane1;
        slice_latest[s]   = order ? lane1 : lane0;
      end else begin
        slice_earliest[s] = lane0.valid ? lane0 : lane1;
        slice_latest[s]   = lane0.valid ? lane0 : lane1;
      end
    end

    for (int pair = 0; pair < 3; pair++) begin
      pair_earliest[pair] = earliest(slice_earliest[2*pair], slice_earliest[2*pair+1]);
      pair_latest[pair]   = latest(slice_latest[2*pair], slice_latest[2*pair+1]);
    end

    // Energy in three partial sums of two slices each
    word_energy     = '0;
    word_candidates = 6'd0;
    for (int s = 0; s < 6; s++) begin
      for (int half = 0; half < 2; half++) begin
        word_energy[s/2] = word_energy[s/2]
                           + (candidate[s][half] ? 14'(lane_charge[s][12*half +: 12]) : 14'd0);
        word_candidates  = word_candidates + 6'(candidate[s][half]);
      end
    end
    for (int column = 0; column < 5; column++) begin
      word_columns[column] = |candidate[column_slice[column]];
    end
  end

  // Each word's results are registered and added to the probe's in the next cycle.
  tick_key_t        held_earliest [3];
  tick_key_t        held_latest   [3];
  logic [9:0]       held_center;
  logic [2:0][13:0] held_energy;
  logic [5:0]       held_candidates;
  logic [4:0]       held_columns;

  always_ff @(posedge clk) begin
    held_earliest   <= pair_earliest;
    held_latest     <= pair_latest;
    held_center     <= probe_tick[9:0];
    held_energy     <= word_energy;
    held_candidates <= word_candidates;
    held_columns    <= word_columns;
  end

  // Distances from the center replace the key compares of the last two tree
  // levels, since every candidate lies within the time radius of the center.
  logic signed [8:0] pair_nearest  [3];
  logic signed [8:0] pair_farthest [3];

  always_comb begin
    for (int pair = 0; pair < 3; pair++) begin
      pair_nearest[pair]  = held_latest[pair].valid ? signed'(9'(held_center - held_latest[pair].key))
                                                    : DISTANCE_HIGH;
      pair_farthest[pair] = held_earliest[pair].valid ? signed'(9'(held_center - held_earliest[pair].key))
                                                      : DISTANCE_LOW;
    end
  end

  logic [17:0]       probe_energy;
  logic [5:0]        probe_candidates;
  logic [4:0]        probe_columns;
  logic signed [8:0] probe_nearest;
  logic signed [8:0] probe_farthest;
  logic signed [8:0] before_nearest;
  logic signed [8:0] before_farthest;
  logic [4:0]        copy_columns;
  logic signed [8:0] copy_nearest;
  logic signed [8:0] copy_farthest;

  // An unlabeled copy is the first candidate of the sums, where it takes the
  // place of the empty start, so it adds no adder or compare level.
  assign copy_columns  = copy_candidate ? copy_column : 5'd0;
  assign copy_nearest  = copy_candidate ? copy_distance : DISTANCE_HIGH;
  assign copy_farthest = copy_candidate ? copy_distance : DISTANCE_LOW;

  assign before_nearest  = stage[4] ? copy_nearest : probe_nearest;
  assign before_farthest = stage[4] ? copy_farthest : probe_farthest;

  always_ff @(posedge clk) begin
    if (stage[4]) begin
      probe_energy     <= 18'(copy_energy) + 18'(held_energy[0]) + 18'(held_energy[1])
                          + 18'(held_energy[2]);
      probe_candidates <= 6'(copy_candidate) + held_candidates;
      probe_columns    <= copy_columns | held_columns;
    end else if (|stage[7:5]) begin
      probe_energy     <= probe_energy + 18'(held_energy[0]) + 18'(held_energy[1])
                          + 18'(held_energy[2]);
      probe_candidates <= probe_candidates + held_candidates;
      probe_columns    <= probe_columns | held_columns;
    end
    if (|stage[7:4]) begin
      probe_nearest  <= smaller(smaller(pair_nearest[0], pair_nearest[1]),
                                smaller(pair_nearest[2], before_nearest));
      probe_farthest <= larger(larger(pair_farthest[0], pair_farthest[1]),
                               larger(pair_farthest[2], before_farthest));
    end
  end

  // --------------------------------------------------------------------------
  // Newly labeled hits
  // --------------------------------------------------------------------------

  logic                  label_border;
  logic                  label_center;
  logic [8:0]            label_wire;
  logic [15:0]           label_tick;
  logic [11:0]           label_charge;
  logic                  label_neighbor_copy;
  logic                  label_center_copy;
  logic [4:0]            label_slot;
  logic [ENTRY_BITS-1:0] label_entry;

  always_ff @(posedge clk) begin
    if (dec_valid) begin
      label_border        <= dec_border;
      label_center        <= center_new;
      label_wire          <= probe_wire;
      label_tick          <= probe_tick;
      label_charge        <= center_charge;
      label_neighbor_copy <= copy_candidate;
      label_center_copy   <= probe_copy;
      label_slot          <= dec_slot;
      label_entry         <= probe_entry;
    end
  end

  assign label_copy       = stage[7] && ((label_border && label_neighbor_copy)
                                         || (label_center && label_center_copy));
  assign label_copy_entry = label_entry;
  assign label_copy_slot  = label_slot;

  logic [18:0]       labeled_energy;
  logic [4:0]        labeled_columns;
  logic signed [8:0] labeled_nearest;
  logic signed [8:0] labeled_farthest;
  logic [2:0]        low_column;
  logic [2:0]        high_column;

  always_comb begin
    labeled_energy   = 19'd0;
    labeled_columns  = 5'd0;
    labeled_nearest  = DISTANCE_HIGH;
    labeled_farthest = DISTANCE_LOW;
    sums_count       = 8'd0;
    if (label_border) begin
      labeled_energy   = 19'(probe_energy);
      labeled_columns  = probe_columns;
      labeled_nearest  = probe_nearest;
      labeled_farthest = probe_farthest;
      sums_count       = 8'(probe_candidates);
    end
    if (label_center) begin
      labeled_energy   = labeled_energy + 19'(label_charge);
      labeled_columns  = labeled_columns | 5'b00100;
      labeled_nearest  = smaller(labeled_nearest, 9'sd0);
      labeled_farthest = larger(labeled_farthest, 9'sd0);
      sums_count       = sums_count + 8'd1;
    end

    low_column  = 3'd0;
    high_column = 3'd0;
    for (int column = 4; column >= 0; column--) begin
      if (labeled_columns[column]) begin
        low_column = 3'(column);
      end
    end
    for (int column = 0; column < 5; column++) begin
      if (labeled_columns[column]) begin
        high_column = 3'(column);
      end
    end
  end

  assign sums_valid     = stage[8];
  assign sums_energy    = (labeled_energy > 19'd65535) ? 16'hFFFF : labeled_energy[15:0];
  assign sums_low_wire  = label_wire + 9'(low_column) - 9'd2;
  assign sums_high_wire = label_wire + 9'(high_column) - 9'd2;
  assign sums_first     = label_tick - 16'(labeled_farthest);
  assign sums_last      = label_tick - 16'(labeled_nearest);

endmodule
