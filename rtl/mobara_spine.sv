// ============================================================================
// mobara_spine.sv : probe scheduler, decision and cluster table
// ============================================================================

module mobara_spine #(
  parameter int CLUSTER_SLOTS = mobara_pkg::CLUSTER_SLOTS
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              test_enable,

  // configuration
  input  logic              cfg_enable,
  input  logic [1:0]        cfg_channel_radius,
  input  logic [7:0]        cfg_time_radius,
  input  logic [3:0]        cfg_core_threshold,
  input  logic [15:0]       cfg_energy_cut,
  input  logic [23:0]       cfg_idle_period,

  // input FIFO read side
  input  logic              fifo_empty,
  input  logic [40:0]       fifo_data,
  output logic              fifo_pop,

  // slice configuration
  output logic [5:0][7:0]   slice_cfg_time_radius,
  output logic [5:0][3:0]   slice_cfg_core_threshold,
  output logic [5:0][1:0]   slice_cfg_epoch,
  output logic              slice_sweep_start,
  input  logic [5:0]        slice_sweep_busy,
  input  logic [5:0]        slice_scrub_pass,

  // slice probe commands
  output logic [5:0]        slice_cmd_valid,
  output logic [5:0]        slice_cmd_rescan,
  output logic [5:0]        slice_cmd_own,
  output logic [5:0][5:0]   slice_cmd_index,
  output logic [5:0][15:0]  slice_cmd_tick,
  output logic [5:0][1:0]   slice_cmd_epoch,
  output logic [5:0][2:0]   slice_cmd_self_slot,
  output logic [5:0]        slice_cmd_self_valid,
  output logic [5:0][31:0]  slice_cmd_hit,
  output logic [5:0]        slice_cmd_issue,

  // slice lane outputs
  input  logic [5:0]        slice_lane_valid,
  input  logic [5:0][1:0]   slice_lane_nbr,
  input  logic [5:0][1:0]   slice_lane_core,
  input  logic [5:0][1:0]   slice_lane_prom,
  input  logic [5:0][1:0]   slice_lane_labeled,
  input  logic [5:0][9:0]   slice_lane_slot,
  input  logic [5:0][23:0]  slice_lane_charge,
  input  logic [5:0][31:0]  slice_lane_tick,
  input  logic [5:0][1:0]   slice_lane_self,
  input  logic [5:0][1:0]   slice_lane_evict,
  input  logic [5:0]        slice_own_ptr_valid,
  input  logic [5:0][2:0]   slice_own_ptr,

  // decision, one bus to every slice
  output logic              dec_valid,
  output logic              dec_border,
  output logic              dec_self,
  output logic [4:0]        dec_slot,
  output logic              dec_core,
  output logic [3:0]        dec_count,

  // records
  output logic              record_valid,
  output logic [63:0]       record_data,
  input  logic              record_ready,
  output logic [15:0]       record_stamp,
  output logic [15:0]       close_time,
  output logic              close_time_valid,

  // events for counters
  output logic              event_accepted,
  output logic              event_discarded,
  output logic              event_promotions_valid,
  output logic [5:0]        event_promotions,
  output logic              event_table_full,
  output logic              busy,
  output logic              sweep_busy,
  output logic [1:0]        epoch
);

  localparam int RESCAN_DEPTH = mobara_pkg::RESCAN_DEPTH;
  localparam int ENTRY_BITS   = (RESCAN_DEPTH > 1) ? $clog2(RESCAN_DEPTH) : 1;

  // --------------------------------------------------------------------------
  // Slice configuration
  // --------------------------------------------------------------------------

  always_comb begin
    for (int s = 0; s < 6; s++) begin
      slice_cfg_time_radius[s]    = cfg_time_radius;
      slice_cfg_core_threshold[s] = cfg_core_threshold;
      slice_cfg_epoch[s]          = epoch;
    end
  end

  // --------------------------------------------------------------------------
  // Tick extension and idle timer
  // --------------------------------------------------------------------------

  logic        take;
  logic        quiet;
  logic        idle_fire;
  logic        head_valid;
  logic [8:0]  head_wire;
  logic [2:0]  head_bank;
  logic [5:0]  head_index;
  logic [15:0] head_tick;
  logic [11:0] head_charge;
  logic [5:0]  head_tot;

  // A head still valid while the FIFO reads empty can only be one that a read-side
  // reset flushed. It counts as taken just before the flush, and no pop is sent.
  assign fifo_pop = take && !fifo_empty;

  mobara_tick_extend u_tick (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_enable      (cfg_enable),
    .cfg_idle_period (cfg_idle_period),
    .scrub_pass      (slice_scrub_pass),
    .fifo_empty      (fifo_empty),
    .fifo_data       (fifo_data),
    .take            (take),
    .head_valid      (head_valid),
    .head_wire       (head_wire),
    .head_bank       (head_bank),
    .head_index      (head_index),
    .head_tick       (head_tick),
    .head_charge     (head_charge),
    .head_tot        (head_tot),
    .quiet           (quiet),
    .idle_fire       (idle_fire),
    .epoch           (epoch)
  );

  // --------------------------------------------------------------------------
  // Scheduler
  // --------------------------------------------------------------------------

  logic                  rescan_valid;
  logic [ENTRY_BITS-1:0] rescan_entry;
  logic [2:0]            rescan_ring_slot;
  logic                  rescan_last;
  logic [8:0]            rescan_wire;
  logic [2:0]            rescan_bank;
  logic [5:0]            rescan_index;
  logic [15:0]           rescan_tick;
  logic [1:0]            rescan_completion;
  logic                  rescan_self_valid;
  logic                  rescan_consume;
  logic                  queue_room;
  logic                  queue_pending;
  logic                  queue_empty;
  logic [ENTRY_BITS-1:0] reserve_entry;
  logic                  link_valid;
  logic [ENTRY_BITS-1:0] link_entry;
  logic                  reserve;

  logic [1:0]            table_queue_count_next;
  logic                  table_quiet;
  logic                  complete_full;
  logic [1:0]            complete_entry;
  logic                  complete_open;
  logic                  close_all_busy;
  logic                  close_all;

  logic [8:3]            probe_stage;
  logic                  probe_rescan;
  logic [5:0]            probe_slices;
  logic [2:0]            probe_bank;
  logic [8:0]            probe_wire;
  logic [15:0]           probe_tick;
  logic [11:0]           probe_charge;
  logic [ENTRY_BITS-1:0] probe_entry;
  logic                  probe_link;
  logic [ENTRY_BITS-1:0] probe_link_entry;
  logic                  probe_last;
  logic [1:0]            probe_completion;
  logic                  probe_copy;

  mobara_scheduler #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_scheduler (
    .clk                  (clk),
    .rst_n                (rst_n),
    .cfg_enable           (cfg_enable),
    .cfg_channel_radius   (cfg_channel_radius),
    .head_valid           (head_valid),
    .head_wire            (head_wire),
    .head_bank            (head_bank),
    .head_index           (head_index),
    .head_tick            (head_tick),
    .head_charge          (head_charge),
    .head_tot             (head_tot),
    .take                 (take),
    .epoch                (epoch),
    .idle_fire            (idle_fire),
    .quiet                (quiet),
    .rescan_valid         (rescan_valid),
    .rescan_entry         (rescan_entry),
    .rescan_ring_slot     (rescan_ring_slot),
    .rescan_last          (rescan_last),
    .rescan_wire          (rescan_wire),
    .rescan_bank          (rescan_bank),
    .rescan_index         (rescan_index),
    .rescan_tick          (rescan_tick),
    .rescan_completion    (rescan_completion),
    .rescan_self_valid    (rescan_self_valid),
    .rescan_consume       (rescan_consume),
    .queue_room           (queue_room),
    .queue_pending        (queue_pending),
    .queue_empty          (queue_empty),
    .reserve_entry        (reserve_entry),
    .link_valid           (link_valid),
    .link_entry           (link_entry),
    .reserve              (reserve),
    .table_queue_count_next (table_queue_count_next),
    .table_quiet          (table_quiet),
    .complete_full        (complete_full),
    .complete_entry       (complete_entry),
    .complete_open        (complete_open),
    .close_all_busy       (close_all_busy),
    .close_all            (close_all),
    .probe_stage          (probe_stage),
    .probe_rescan         (probe_rescan),
    .probe_slices         (probe_slices),
    .probe_bank           (probe_bank),
    .probe_wire           (probe_wire),
    .probe_tick           (probe_tick),
    .probe_charge         (probe_charge),
    .probe_entry          (probe_entry),
    .probe_link           (probe_link),
    .probe_link_entry     (probe_link_entry),
    .probe_last           (probe_last),
    .probe_completion     (probe_completion),
    .probe_copy           (probe_copy),
    .slice_cmd_valid      (slice_cmd_valid),
    .slice_cmd_rescan     (slice_cmd_rescan),
    .slice_cmd_own        (slice_cmd_own),
    .slice_cmd_index      (slice_cmd_index),
    .slice_cmd_tick       (slice_cmd_tick),
    .slice_cmd_epoch      (slice_cmd_epoch),
    .slice_cmd_self_slot  (slice_cmd_self_slot),
    .slice_cmd_self_valid (slice_cmd_self_valid),
    .slice_cmd_hit        (slice_cmd_hit),
    .slice_cmd_issue      (slice_cmd_issue),
    .sweep_start          (slice_sweep_start),
    .slice_sweep_busy     (slice_sweep_busy),
    .event_accepted       (event_accepted),
    .event_discarded      (event_discarded),
    .busy                 (busy),
    .sweep_busy           (sweep_busy)
  );

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------

  logic [4:0]               free_slot;
  logic                     free_any;
  logic [CLUSTER_SLOTS-1:0] merge;
  logic                     allocate;
  logic                     promoted;
  logic                     fill;
  logic [1:0]               fill_word;
  logic [4:0][1:0]          fill_promoted;
  logic [4:0][1:0][7:0]     fill_tick;
  logic                     replace_check;
  logic [2:0]               replace_ring_slot;
  logic                     replace_capture;
  logic                     replace_core;
  logic                     replace_labeled;
  logic [4:0]               replace_label;
  logic [11:0]              replace_charge;
  logic [15:0]              replace_tick;
  logic                     copy_held;
  logic [8:0]               copy_wire;
  logic [15:0]              copy_tick;
  logic                     copy_core;
  logic                     copy_labeled;
  logic [4:0]               copy_label;
  logic [11:0]              copy_charge;
  logic                     label_copy;
  logic [ENTRY_BITS-1:0]    label_copy_entry;
  logic [4:0]               label_copy_slot;
  logic                     sums_valid;
  logic [15:0]              sums_energy;
  logic [7:0]               sums_count;
  logic [8:0]               sums_low_wire;
  logic [8:0]               sums_high_wire;
  logic [15:0]              sums_first;
  logic [15:0]              sums_last;

  mobara_decision #(
    .CLUSTER_SLOTS (CLUSTER_SLOTS),
    .ENTRY_BITS    (ENTRY_BITS)
  ) u_decision (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .cfg_channel_radius     (cfg_channel_radius),
    .cfg_time_radius        (cfg_time_radius),
    .cfg_core_threshold     (cfg_core_threshold),
    .epoch                  (epoch),
    .stage                  (probe_stage),
    .probe_rescan           (probe_rescan),
    .probe_slices           (probe_slices),
    .probe_bank             (probe_bank),
    .probe_wire             (probe_wire),
    .probe_tick             (probe_tick),
    .probe_charge           (probe_charge),
    .probe_entry            (probe_entry),
    .probe_link             (probe_link),
    .probe_copy             (probe_copy),
    .copy_held              (copy_held),
    .copy_wire              (copy_wire),
    .copy_tick              (copy_tick),
    .copy_core              (copy_core),
    .copy_labeled           (copy_labeled),
    .copy_label             (copy_label),
    .copy_charge            (copy_charge),
    .lane_valid             (slice_lane_valid),
    .lane_nbr               (slice_lane_nbr),
    .lane_core              (slice_lane_core),
    .lane_prom              (slice_lane_prom),
    .lane_labeled           (slice_lane_labeled),
    .lane_slot              (slice_lane_slot),
    .lane_charge            (slice_lane_charge),
    .lane_tick              (slice_lane_tick),
    .lane_self              (slice_lane_self),
    .lane_evict             (slice_lane_evict),
    .own_ptr_valid          (slice_own_ptr_valid),
    .own_ptr                (slice_own_ptr),
    .free_slot              (free_slot),
    .free_any               (free_any),
    .dec_valid              (dec_valid),
    .dec_border             (dec_border),
    .dec_self               (dec_self),
    .dec_slot               (dec_slot),
    .dec_core               (dec_core),
    .dec_count              (dec_count),
    .merge                  (merge),
    .allocate               (allocate),
    .promoted               (promoted),
    .fill                   (fill),
    .fill_word              (fill_word),
    .fill_promoted          (fill_promoted),
    .fill_tick              (fill_tick),
    .replace_check          (replace_check),
    .replace_ring_slot      (replace_ring_slot),
    .replace_capture        (replace_capture),
    .replace_core           (replace_core),
    .replace_labeled        (replace_labeled),
    .replace_label          (replace_label),
    .replace_charge         (replace_charge),
    .replace_tick           (replace_tick),
    .label_copy             (label_copy),
    .label_copy_entry       (label_copy_entry),
    .label_copy_slot        (label_copy_slot),
    .sums_valid             (sums_valid),
    .sums_energy            (sums_energy),
    .sums_count             (sums_count),
    .sums_low_wire          (sums_low_wire),
    .sums_high_wire         (sums_high_wire),
    .sums_first             (sums_first),
    .sums_last              (sums_last),
    .event_promotions_valid (event_promotions_valid),
    .event_promotions       (event_promotions),
    .event_table_full       (event_table_full)
  );

  // --------------------------------------------------------------------------
  // Rescan queue
  // --------------------------------------------------------------------------

  mobara_rescan_queue #(
    .DEPTH (RESCAN_DEPTH)
  ) u_rescan (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .reserve            (reserve),
    .reserve_wire       (head_wire),
    .reserve_bank       (head_bank),
    .reserve_index      (head_index),
    .reserve_tick       (head_tick),
    .reserve_completion (complete_entry),
    .reserve_entry      (reserve_entry),
    .room               (queue_room),
    .pending            (queue_pending),
    .empty              (queue_empty),
    .link_valid         (link_valid),
    .link_entry         (link_entry),
    .fill               (fill),
    .fill_entry         (probe_entry),
    .fill_word          (fill_word),
    .fill_promoted      (fill_promoted),
    .fill_tick          (fill_tick),
    .settle             (dec_valid && !probe_rescan),
    .settle_promoted    (promoted),
    .replace_check      (replace_check),
    .replace_entry      (probe_link_entry),
    .replace_wire       (probe_wire),
    .replace_ring_slot  (replace_ring_slot),
    .replace_capture    (replace_capture),
    .replace_core       (replace_core),
    .replace_labeled    (replace_labeled),
    .replace_label      (replace_label),
    .replace_charge     (replace_charge),
    .replace_tick       (replace_tick),
    .next_valid         (rescan_valid),
    .next_entry         (rescan_entry),
    .next_ring_slot     (rescan_ring_slot),
    .next_last          (rescan_last),
    .next_wire          (rescan_wire),
    .next_bank          (rescan_bank),
    .next_index         (rescan_index),
    .next_tick          (rescan_tick),
    .next_completion    (rescan_completion),
    .next_self_valid    (rescan_self_valid),
    .consume            (rescan_consume),
    .copy_entry         (probe_entry),
    .copy_held          (copy_held),
    .copy_wire          (copy_wire),
    .copy_tick          (copy_tick),
    .copy_core          (copy_core),
    .copy_labeled       (copy_labeled),
    .copy_label         (copy_label),
    .copy_charge        (copy_charge),
    .label_copy         (label_copy),
    .label_copy_entry   (label_copy_entry),
    .label_copy_slot    (label_copy_slot)
  );

  // --------------------------------------------------------------------------
  // Cluster table
  // --------------------------------------------------------------------------

  mobara_cluster_table #(
    .CLUSTER_SLOTS (CLUSTER_SLOTS)
  ) u_table (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (test_enable),
    .cfg_time_radius     (cfg_time_radius),
    .cfg_energy_cut      (cfg_energy_cut),
    .free_slot           (free_slot),
    .free_any            (free_any),
    .decide              (dec_valid),
    .decide_target_valid (dec_self),
    .decide_target       (dec_slot),
    .decide_allocate     (allocate),
    .decide_merge        (merge),
    .decide_last         (probe_rescan ? probe_last : !promoted),
    .decide_completion   (probe_completion),
    .sums_valid          (sums_valid),
    .sums_energy         (sums_energy),
    .sums_count          (sums_count),
    .sums_low_wire       (sums_low_wire),
    .sums_high_wire      (sums_high_wire),
    .sums_first          (sums_first),
    .sums_last           (sums_last),
    .complete_open       (complete_open),
    .complete_tick       (head_tick),
    .complete_entry      (complete_entry),
    .complete_full       (complete_full),
    .close_all           (close_all),
    .close_all_busy      (close_all_busy),
    .queue_count_next    (table_queue_count_next),
    .quiet               (table_quiet),
    .record_valid        (record_valid),
    .record_data         (record_data),
    .record_ready        (record_ready),
    .record_stamp        (record_stamp),
    .close_time          (close_time),
    .close_time_valid    (close_time_valid)
  );

endmodule
