// ============================================================================
// mobara_core.sv : clusterer logic between the pads
// ============================================================================

module mobara_core (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rx_clk,
  input  logic [15:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_first,

  output logic        tx_clk,
  output logic [7:0]  tx_data,
  output logic        tx_valid,
  output logic        tx_first,

  output logic        alarm,
  input  logic        xoff,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Nets
  // ---------------------------------------------------------------------------

  // clocks and resets
  logic        clk_rx;
  logic        clk_spi;
  logic        core_rst_n;
  logic        pipe_rst_n;
  logic        fifo_rst_n;
  logic        rx_rst_n;
  logic        rx_event_rst_n;

  // register file
  logic        reg_write;
  logic [6:0]  reg_address;
  logic [23:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic        cfg_enable;
  logic        cfg_pipe_reset;
  logic        cfg_rx_hold;
  logic [1:0]  cfg_channel_radius;
  logic [7:0]  cfg_time_radius;
  logic [3:0]  cfg_core_threshold;
  logic [15:0] cfg_energy_cut;
  logic [15:0] cfg_burst_window;
  logic [4:0]  cfg_burst_threshold;
  logic [23:0] cfg_idle_period;

  // receive path
  logic        rx_fifo_write;
  logic [40:0] rx_fifo_data;
  logic        rx_fifo_full;
  logic        drop_toggle;
  logic        fifo_empty;
  logic [40:0] fifo_data;
  logic        fifo_pop;

  // records and events
  logic        record_valid;
  logic [63:0] record_data;
  logic        record_ready;
  logic [15:0] record_stamp;
  logic [15:0] close_time;
  logic        tx_record_valid;
  logic [63:0] tx_record_data;
  logic        tx_record_pop;
  logic        event_accepted;
  logic        event_discarded;
  logic        event_promotions_valid;
  logic [5:0]  event_promotions;
  logic        event_table_full;
  logic        event_record_sent;
  logic        busy;
  logic        sweep_busy;

  // memory test
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic [11:0] bist_result;
  logic        bist_en;
  logic        bist_write;
  logic        bist_read;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_clear;
  logic [5:0]  bist_fail_window;
  logic [5:0]  bist_fail_state;

  // spine to slices
  logic [5:0][7:0]  slice_cfg_time_radius;
  logic [5:0][3:0]  slice_cfg_core_threshold;
  logic [5:0][1:0]  slice_cfg_epoch;
  logic             slice_sweep_start;
  logic [5:0]       slice_sweep_busy;
  logic [5:0]       slice_scrub_pass;
  logic [5:0]       slice_cmd_valid;
  logic [5:0]       slice_cmd_rescan;
  logic [5:0]       slice_cmd_own;
  logic [5:0][5:0]  slice_cmd_index;
  logic [5:0][15:0] slice_cmd_tick;
  logic [5:0][1:0]  slice_cmd_epoch;
  logic [5:0][2:0]  slice_cmd_self_slot;
  logic [5:0]       slice_cmd_self_valid;
  logic [5:0][31:0] slice_cmd_hit;
  logic [5:0]       slice_cmd_issue;
  logic [5:0]       slice_lane_valid;
  logic [5:0][1:0]  slice_lane_nbr;
  logic [5:0][1:0]  slice_lane_core;
  logic [5:0][1:0]  slice_lane_prom;
  logic [5:0][1:0]  slice_lane_labeled;
  logic [5:0][9:0]  slice_lane_slot;
  logic [5:0][23:0] slice_lane_charge;
  logic [5:0][31:0] slice_lane_tick;
  logic [5:0][1:0]  slice_lane_self;
  logic [5:0][1:0]  slice_lane_evict;
  logic [5:0]       slice_own_ptr_valid;
  logic [5:0][2:0]  slice_own_ptr;
  logic             dec_valid;
  logic             dec_border;
  logic             dec_self;
  logic [4:0]       dec_slot;
  logic             dec_core;
  logic [3:0]       dec_count;

  // Nets that nothing reads until the scan chains are stitched, and two spine
  // outputs that the periphery does not need
  logic [5:0]  unused_slice_scan_out;
  logic [3:0]  unused_scan_in;
  logic        unused_close_time_valid;
  logic [1:0]  unused_epoch;

  assign unused_scan_in = scan_in;

  // Scan chains are stitched in the layout flow.
  assign scan_out = 4'd0;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  mobara_clock_mux u_clk_rx_mux (
    .clk_func  (rx_clk),
    .clk_test  (clk),
    .test_mode (test_mode),
    .clk_out   (clk_rx)
  );

  mobara_clock_mux u_clk_spi_mux (
    .clk_func  (spi_sclk),
    .clk_test  (clk),
    .test_mode (test_mode),
    .clk_out   (clk_spi)
  );

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  mobara_reset_sync u_rst_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .sync_rst_n (core_rst_n)
  );

  mobara_reset_sync u_rst_pipe (
    .clk        (clk),
    .rst_n      (core_rst_n && !cfg_pipe_reset),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .sync_rst_n (pipe_rst_n)
  );

  // FIFO read side: PIPE_RESET or RX_RESET
  mobara_reset_sync u_rst_fifo (
    .clk        (clk),
    .rst_n      (core_rst_n && !cfg_rx_hold),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .sync_rst_n (fifo_rst_n)
  );

  // Receive domain: cfg_rx_hold is a register, so it asserts the reset
  // without a glitch.
  mobara_reset_sync u_rst_rx (
    .clk        (clk_rx),
    .rst_n      (rst_n && !cfg_rx_hold),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .sync_rst_n (rx_rst_n)
  );

  // The drop toggle is reset by rst_n alone, so RX_RESET keeps the count.
  mobara_reset_sync u_rst_rx_event (
    .clk        (clk_rx),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .sync_rst_n (rx_event_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Receive path
  // ---------------------------------------------------------------------------

  mobara_rx_front u_rx (
    .clk         (clk_rx),
    .rst_n       (rx_rst_n),
    .event_rst_n (rx_event_rst_n),
    .rx_data     (rx_data),
    .rx_valid    (rx_valid),
    .rx_first    (rx_first),
    .fifo_write  (rx_fifo_write),
    .fifo_data   (rx_fifo_data),
    .fifo_full   (rx_fifo_full),
    .drop_toggle (drop_toggle)
  );

  mobara_input_fifo u_fifo (
    .wr_clk      (clk_rx),
    .wr_rst_n    (rx_rst_n),
    .wr_en       (rx_fifo_write),
    .wr_data     (rx_fifo_data),
    .wr_full     (rx_fifo_full),
    .rd_clk      (clk),
    .rd_rst_n    (fifo_rst_n),
    .rd_pop      (fifo_pop),
    .rd_data     (fifo_data),
    .rd_empty    (fifo_empty),
    .test_enable (scan_en)
  );

  // ---------------------------------------------------------------------------
  // Spine
  // ---------------------------------------------------------------------------

  mobara_spine u_spine (
    .clk                      (clk),
    .rst_n                    (pipe_rst_n),
    .test_mode                (test_mode),
    .test_enable              (scan_en),
    .cfg_enable               (cfg_enable),
    .cfg_channel_radius       (cfg_channel_radius),
    .cfg_time_radius          (cfg_time_radius),
    .cfg_core_threshold       (cfg_core_threshold),
    .cfg_energy_cut           (cfg_energy_cut),
    .cfg_idle_period          (cfg_idle_period),
    .fifo_empty               (fifo_empty),
    .fifo_data                (fifo_data),
    .fifo_pop                 (fifo_pop),
    .slice_cfg_time_radius    (slice_cfg_time_radius),
    .slice_cfg_core_threshold (slice_cfg_core_threshold),
    .slice_cfg_epoch          (slice_cfg_epoch),
    .slice_sweep_start        (slice_sweep_start),
    .slice_sweep_busy         (slice_sweep_busy),
    .slice_scrub_pass         (slice_scrub_pass),
    .slice_cmd_valid          (slice_cmd_valid),
    .slice_cmd_rescan         (slice_cmd_rescan),
    .slice_cmd_own            (slice_cmd_own),
    .slice_cmd_index          (slice_cmd_index),
    .slice_cmd_tick           (slice_cmd_tick),
    .slice_cmd_epoch          (slice_cmd_epoch),
    .slice_cmd_self_slot      (slice_cmd_self_slot),
    .slice_cmd_self_valid     (slice_cmd_self_valid),
    .slice_cmd_hit            (slice_cmd_hit),
    .slice_cmd_issue          (slice_cmd_issue),
    .slice_lane_valid         (slice_lane_valid),
    .slice_lane_nbr           (slice_lane_nbr),
    .slice_lane_core          (slice_lane_core),
    .slice_lane_prom          (slice_lane_prom),
    .slice_lane_labeled       (slice_lane_labeled),
    .slice_lane_slot          (slice_lane_slot),
    .slice_lane_charge        (slice_lane_charge),
    .slice_lane_tick          (slice_lane_tick),
    .slice_lane_self          (slice_lane_self),
    .slice_lane_evict         (slice_lane_evict),
    .slice_own_ptr_valid      (slice_own_ptr_valid),
    .slice_own_ptr            (slice_own_ptr),
    .dec_valid                (dec_valid),
    .dec_border               (dec_border),
    .dec_self                 (dec_self),
    .dec_slot                 (dec_slot),
    .dec_core                 (dec_core),
    .dec_count                (dec_count),
    .record_valid             (record_valid),
    .record_data              (record_data),
    .record_ready             (record_ready),
    .record_stamp             (record_stamp),
    .close_time               (close_time),
    .close_time_valid         (unused_close_time_valid),
    .event_accepted           (event_accepted),
    .event_discarded          (event_discarded),
    .event_promotions_valid   (event_promotions_valid),
    .event_promotions         (event_promotions),
    .event_table_full         (event_table_full),
    .busy                     (busy),
    .sweep_busy               (sweep_busy),
    .epoch                    (unused_epoch)
  );

  // ---------------------------------------------------------------------------
  // Slices
  // ---------------------------------------------------------------------------

  mobara_slice u_slice0 (
    .clk                (clk),
    .rst_n              (pipe_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (1'b0),
    .scan_out           (unused_slice_scan_out[0]),
    .cfg_time_radius    (slice_cfg_time_radius[0]),
    .cfg_core_threshold (slice_cfg_core_threshold[0]),
    .cfg_epoch          (slice_cfg_epoch[0]),
    .sweep_start        (slice_sweep_start),
    .sweep_busy         (slice_sweep_busy[0]),
    .scrub_pass         (slice_scrub_pass[0]),
    .cmd_valid          (slice_cmd_valid[0]),
    .cmd_rescan         (slice_cmd_rescan[0]),
    .cmd_own            (slice_cmd_own[0]),
    .cmd_index          (slice_cmd_index[0]),
    .cmd_tick           (slice_cmd_tick[0]),
    .cmd_epoch          (slice_cmd_epoch[0]),
    .cmd_self_slot      (slice_cmd_self_slot[0]),
    .cmd_self_valid     (slice_cmd_self_valid[0]),
    .cmd_hit            (slice_cmd_hit[0]),
    .cmd_issue          (slice_cmd_issue[0]),
    .lane_valid         (slice_lane_valid[0]),
    .lane_nbr           (slice_lane_nbr[0]),
    .lane_core          (slice_lane_core[0]),
    .lane_prom          (slice_lane_prom[0]),
    .lane_labeled       (slice_lane_labeled[0]),
    .lane_slot          (slice_lane_slot[0]),
    .lane_charge        (slice_lane_charge[0]),
    .lane_tick          (slice_lane_tick[0]),
    .lane_self          (slice_lane_self[0]),
    .lane_evict         (slice_lane_evict[0]),
    .own_ptr_valid      (slice_own_ptr_valid[0]),
    .own_ptr            (slice_own_ptr[0]),
    .dec_valid          (dec_valid),
    .dec_border         (dec_border),
    .dec_self           (dec_self),
    .dec_slot           (dec_slot),
    .dec_core           (dec_core),
    .dec_count          (dec_count),
    .bist_en            (bist_en),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_clear         (bist_clear),
    .bist_fail_window   (bist_fail_window[0]),
    .bist_fail_state    (bist_fail_state[0])
  );

  mobara_slice u_slice1 (
    .clk                (clk),
    .rst_n              (pipe_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (1'b0),
    .scan_out           (unused_slice_scan_out[1]),
    .cfg_time_radius    (slice_cfg_time_radius[1]),
    .cfg_core_threshold (slice_cfg_core_threshold[1]),
    .cfg_epoch          (slice_cfg_epoch[1]),
    .sweep_start        (slice_sweep_start),
    .sweep_busy         (slice_sweep_busy[1]),
    .scrub_pass         (slice_scrub_pass[1]),
    .cmd_valid          (slice_cmd_valid[1]),
    .cmd_rescan         (slice_cmd_rescan[1]),
    .cmd_own            (slice_cmd_own[1]),
    .cmd_index          (slice_cmd_index[1]),
    .cmd_tick           (slice_cmd_tick[1]),
    .cmd_epoch          (slice_cmd_epoch[1]),
    .cmd_self_slot      (slice_cmd_self_slot[1]),
    .cmd_self_valid     (slice_cmd_self_valid[1]),
    .cmd_hit            (slice_cmd_hit[1]),
    .cmd_issue          (slice_cmd_issue[1]),
    .lane_valid         (slice_lane_valid[1]),
    .lane_nbr           (slice_lane_nbr[1]),
    .lane_core          (slice_lane_core[1]),
    .lane_prom          (slice_lane_prom[1]),
    .lane_labeled       (slice_lane_labeled[1]),
    .lane_slot          (slice_lane_slot[1]),
    .lane_charge        (slice_lane_charge[1]),
    .lane_tick          (slice_lane_tick[1]),
    .lane_self          (slice_lane_self[1]),
    .lane_evict         (slice_lane_evict[1]),
    .own_ptr_valid      (slice_own_ptr_valid[1]),
    .own_ptr            (slice_own_ptr[1]),
    .dec_valid          (dec_valid),
    .dec_border         (dec_border),
    .dec_self           (dec_self),
    .dec_slot           (dec_slot),
    .dec_core           (dec_core),
    .dec_count          (dec_count),
    .bist_en            (bist_en),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_clear         (bist_clear),
    .bist_fail_window   (bist_fail_window[1]),
    .bist_fail_state    (bist_fail_state[1])
  );

  mobara_slice u_slice2 (
    .clk                (clk),
    .rst_n              (pipe_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (1'b0),
    .scan_out           (unused_slice_scan_out[2]),
    .cfg_time_radius    (slice_cfg_time_radius[2]),
    .cfg_core_threshold (slice_cfg_core_threshold[2]),
    .cfg_epoch          (slice_cfg_epoch[2]),
    .sweep_start        (slice_sweep_start),
    .sweep_busy         (slice_sweep_busy[2]),
    .scrub_pass         (slice_scrub_pass[2]),
    .cmd_valid          (slice_cmd_valid[2]),
    .cmd_rescan         (slice_cmd_rescan[2]),
    .cmd_own            (slice_cmd_own[2]),
    .cmd_index          (slice_cmd_index[2]),
    .cmd_tick           (slice_cmd_tick[2]),
    .cmd_epoch          (slice_cmd_epoch[2]),
    .cmd_self_slot      (slice_cmd_self_slot[2]),
    .cmd_self_valid     (slice_cmd_self_valid[2]),
    .cmd_hit            (slice_cmd_hit[2]),
    .cmd_issue          (slice_cmd_issue[2]),
    .lane_valid         (slice_lane_valid[2]),
    .lane_nbr           (slice_lane_nbr[2]),
    .lane_core          (slice_lane_core[2]),
    .lane_prom          (slice_lane_prom[2]),
    .lane_labeled       (slice_lane_labeled[2]),
    .lane_slot          (slice_lane_slot[2]),
    .lane_charge        (slice_lane_charge[2]),
    .lane_tick          (slice_lane_tick[2]),
    .lane_self          (slice_lane_self[2]),
    .lane_evict         (slice_lane_evict[2]),
    .own_ptr_valid      (slice_own_ptr_valid[2]),
    .own_ptr            (slice_own_ptr[2]),
    .dec_valid          (dec_valid),
    .dec_border         (dec_border),
    .dec_self           (dec_self),
    .dec_slot           (dec_slot),
    .dec_core           (dec_core),
    .dec_count          (dec_count),
    .bist_en            (bist_en),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_clear         (bist_clear),
    .bist_fail_window   (bist_fail_window[2]),
    .bist_fail_state    (bist_fail_state[2])
  );

  mobara_slice u_slice3 (
    .clk                (clk),
    .rst_n              (pipe_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (1'b0),
    .scan_out           (unused_slice_scan_out[3]),
    .cfg_time_radius    (slice_cfg_time_radius[3]),
    .cfg_core_threshold (slice_cfg_core_threshold[3]),
    .cfg_epoch          (slice_cfg_epoch[3]),
    .sweep_start        (slice_sweep_start),
    .sweep_busy         (slice_sweep_busy[3]),
    .scrub_pass         (slice_scrub_pass[3]),
    .cmd_valid          (slice_cmd_valid[3]),
    .cmd_rescan         (slice_cmd_rescan[3]),
    .cmd_own            (slice_cmd_own[3]),
    .cmd_index          (slice_cmd_index[3]),
    .cmd_tick           (slice_cmd_tick[3]),
    .cmd_epoch          (slice_cmd_epoch[3]),
    .cmd_self_slot      (slice_cmd_self_slot[3]),
    .cmd_self_valid     (slice_cmd_self_valid[3]),
    .cmd_hit            (slice_cmd_hit[3]),
    .cmd_issue          (slice_cmd_issue[3]),
    .lane_valid         (slice_lane_valid[3]),
    .lane_nbr           (slice_lane_nbr[3]),
    .lane_core          (slice_lane_core[3]),
    .lane_prom          (slice_lane_prom[3]),
    .lane_labeled       (slice_lane_labeled[3]),
    .lane_slot          (slice_lane_slot[3]),
    .lane_charge        (slice_lane_charge[3]),
    .lane_tick          (slice_lane_tick[3]),
    .lane_self          (slice_lane_self[3]),
    .lane_evict         (slice_lane_evict[3]),
    .own_ptr_valid      (slice_own_ptr_valid[3]),
    .own_ptr            (slice_own_ptr[3]),
    .dec_valid          (dec_valid),
    .dec_border         (dec_border),
    .dec_self           (dec_self),
    .dec_slot           (dec_slot),
    .dec_core           (dec_core),
    .dec_count          (dec_count),
    .bist_en            (bist_en),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_clear         (bist_clear),
    .bist_fail_window   (bist_fail_window[3]),
    .bist_fail_state    (bist_fail_state[3])
  );

  mobara_slice u_slice4 (
    .clk                (clk),
    .rst_n              (pipe_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (1'b0),
    .scan_out           (unused_slice_scan_out[4]),
    .cfg_time_radius    (slice_cfg_time_radius[4]),
    .cfg_core_threshold (slice_cfg_core_threshold[4]),
    .cfg_epoch          (slice_cfg_epoch[4]),
    .sweep_start        (slice_sweep_start),
    .sweep_busy         (slice_sweep_busy[4]),
    .scrub_pass         (slice_scrub_pass[4]),
    .cmd_valid          (slice_cmd_valid[4]),
    .cmd_rescan         (slice_cmd_rescan[4]),
    .cmd_own            (slice_cmd_own[4]),
    .cmd_index          (slice_cmd_index[4]),
    .cmd_tick           (slice_cmd_tick[4]),
    .cmd_epoch          (slice_cmd_epoch[4]),
    .cmd_self_slot      (slice_cmd_self_slot[4]),
    .cmd_self_valid     (slice_cmd_self_valid[4]),
    .cmd_hit            (slice_cmd_hit[4]),
    .cmd_issue          (slice_cmd_issue[4]),
    .lane_valid         (slice_lane_valid[4]),
    .lane_nbr           (slice_lane_nbr[4]),
    .lane_core          (slice_lane_core[4]),
    .lane_prom          (slice_lane_prom[4]),
    .lane_labeled       (slice_lane_labeled[4]),
    .lane_slot          (slice_lane_slot[4]),
    .lane_charge        (slice_lane_charge[4]),
    .lane_tick          (slice_lane_tick[4]),
    .lane_self          (slice_lane_self[4]),
    .lane_evict         (slice_lane_evict[4]),
    .own_ptr_valid      (slice_own_ptr_valid[4]),
    .own_ptr            (slice_own_ptr[4]),
    .dec_valid          (dec_valid),
    .dec_border         (dec_border),
    .dec_self           (dec_self),
    .dec_slot           (dec_slot),
    .dec_core           (dec_core),
    .dec_count          (dec_count),
    .bist_en            (bist_en),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_clear         (bist_clear),
    .bist_fail_window   (bist_fail_window[4]),
    .bist_fail_state    (bist_fail_state[4])
  );

  mobara_slice u_slice5 (
    .clk                (clk),
    .rst_n              (pipe_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (1'b0),
    .scan_out           (unused_slice_scan_out[5]),
    .cfg_time_radius    (slice_cfg_time_radius[5]),
    .cfg_core_threshold (slice_cfg_core_threshold[5]),
    .cfg_epoch          (slice_cfg_epoch[5]),
    .sweep_start        (slice_sweep_start),
    .sweep_busy         (slice_sweep_busy[5]),
    .scrub_pass         (slice_scrub_pass[5]),
    .cmd_valid          (slice_cmd_valid[5]),
    .cmd_rescan         (slice_cmd_rescan[5]),
    .cmd_own            (slice_cmd_own[5]),
    .cmd_index          (slice_cmd_index[5]),
    .cmd_tick           (slice_cmd_tick[5]),
    .cmd_epoch          (slice_cmd_epoch[5]),
    .cmd_self_slot      (slice_cmd_self_slot[5]),
    .cmd_self_valid     (slice_cmd_self_valid[5]),
    .cmd_hit            (slice_cmd_hit[5]),
    .cmd_issue          (slice_cmd_issue[5]),
    .lane_valid         (slice_lane_valid[5]),
    .lane_nbr           (slice_lane_nbr[5]),
    .lane_core          (slice_lane_core[5]),
    .lane_prom          (slice_lane_prom[5]),
    .lane_labeled       (slice_lane_labeled[5]),
    .lane_slot          (slice_lane_slot[5]),
    .lane_charge        (slice_lane_charge[5]),
    .lane_tick          (slice_lane_tick[5]),
    .lane_self          (slice_lane_self[5]),
    .lane_evict         (slice_lane_evict[5]),
    .own_ptr_valid      (slice_own_ptr_valid[5]),
    .own_ptr            (slice_own_ptr[5]),
    .dec_valid          (dec_valid),
    .dec_border         (dec_border),
    .dec_self           (dec_self),
    .dec_slot           (dec_slot),
    .dec_core           (dec_core),
    .dec_count          (dec_count),
    .bist_en            (bist_en),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_clear         (bist_clear),
    .bist_fail_window   (bist_fail_window[5]),
    .bist_fail_state    (bist_fail_state[5])
  );

  // ---------------------------------------------------------------------------
  // Records, transmitter and alarm
  // ---------------------------------------------------------------------------

  mobara_record_fifo u_records (
    .clk         (clk),
    .rst_n       (pipe_rst_n),
    .push_valid  (record_valid),
    .push_data   (record_data),
    .push_ready  (record_ready),
    .pop_valid   (tx_record_valid),
    .pop_data    (tx_record_data),
    .pop         (tx_record_pop),
    .test_enable (scan_en)
  );

  mobara_transmitter u_tx (
    .clk               (clk),
    .rst_n             (pipe_rst_n),
    .xoff_rst_n        (core_rst_n),
    .xoff              (xoff),
    .record_valid      (tx_record_valid),
    .record_data       (tx_record_data),
    .record_pop        (tx_record_pop),
    .tx_clk            (tx_clk),
    .tx_data           (tx_data),
    .tx_valid          (tx_valid),
    .tx_first          (tx_first),
    .event_record_sent (event_record_sent)
  );

  mobara_burst_alarm u_alarm (
    .clk                 (clk),
    .rst_n               (pipe_rst_n),
    .cfg_burst_window    (cfg_burst_window),
    .cfg_burst_threshold (cfg_burst_threshold),
    .record_entered      (record_valid && record_ready),
    .record_stamp        (record_stamp),
    .close_time          (close_time),
    .alarm               (alarm),
    .test_enable         (scan_en)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  mobara_spi_slave u_spi (
    .spi_clk        (clk_spi),
    .spi_rst_n      (rst_n),
    .test_mode      (test_mode),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  mobara_regfile u_regs (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .reg_write              (reg_write),
    .reg_address            (reg_address),
    .reg_write_data         (reg_write_data),
    .reg_read_data          (reg_read_data),
    .cfg_enable             (cfg_enable),
    .cfg_pipe_reset         (cfg_pipe_reset),
    .cfg_rx_hold            (cfg_rx_hold),
    .cfg_channel_radius     (cfg_channel_radius),
    .cfg_time_radius        (cfg_time_radius),
    .cfg_core_threshold     (cfg_core_threshold),
    .cfg_energy_cut         (cfg_energy_cut),
    .cfg_burst_window       (cfg_burst_window),
    .cfg_burst_threshold    (cfg_burst_threshold),
    .cfg_idle_period        (cfg_idle_period),
    .bist_start             (bist_start),
    .bist_busy              (bist_busy),
    .bist_done              (bist_done),
    .bist_result            (bist_result),
    .sweep_busy             (sweep_busy),
    .fifo_empty             (fifo_empty),
    .drop_toggle            (drop_toggle),
    .event_accepted         (event_accepted),
    .event_discarded        (event_discarded),
    .event_promotions_valid (event_promotions_valid),
    .event_promotions       (event_promotions),
    .event_table_full       (event_table_full),
    .event_record_sent      (event_record_sent),
    .busy                   (busy)
  );

  // ---------------------------------------------------------------------------
  // Memory test
  // ---------------------------------------------------------------------------

  mobara_bist_ctrl u_bist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .start       (bist_start),
    .busy        (bist_busy),
    .done        (bist_done),
    .result      (bist_result),
    .bist_en     (bist_en),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .fail_window (bist_fail_window),
    .fail_state  (bist_fail_state)
  );

endmodule
