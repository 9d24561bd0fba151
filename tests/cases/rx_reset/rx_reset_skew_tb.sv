// ============================================================================
// rx_reset_skew_tb.sv : receive reset through a skewed reset tree
// ============================================================================

`timescale 1ns/1ps

module rx_reset_skew_tb;

  import mobara_pkg::*;

  localparam real CLK_PERIOD_NS = 7.5;
  localparam real RX_PERIOD_NS  = 10.0;
  localparam real FIRST_RX_EDGE = 10.0;
  localparam real LEAD_NS       = 0.15;
  localparam int  HITS_BEFORE   = 6;
  localparam int  HITS_INTO     = 4;
  localparam int  HITS_AFTER    = 3;

  // Extra delay of the receive reset at the front and at the FIFO write side
  real front_delay_ns = 0.3;
  real fifo_delay_ns  = 0.0;

  int    error_count = 0;
  string first_error = "";

  function automatic void report_error(string text);
    if (error_count == 0)
      first_error = text;
    error_count++;
    $display("[%0.2f ns] error: %s", $realtime, text);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Every 30 ns a clk edge comes LEAD_NS ahead of an rx_clk edge, that of
  // every rx_clk edge whose number is a multiple of three.
  logic clk    = 1'b0;
  logic rx_clk = 1'b0;
  logic rst_n  = 1'b1;
  int   rx_edge = 0;

  initial begin
    #(FIRST_RX_EDGE - LEAD_NS);
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD_NS / 2.0);
      clk = 1'b0;
      #(CLK_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #(FIRST_RX_EDGE);
    forever begin
      rx_clk = 1'b1;
      #(RX_PERIOD_NS / 2.0);
      rx_clk = 1'b0;
      #(RX_PERIOD_NS / 2.0);
    end
  end

  always @(posedge rx_clk)
    rx_edge++;

  function automatic realtime edge_time(int number);
    return FIRST_RX_EDGE + RX_PERIOD_NS * real'(number);
  endfunction

  // ==========================================================================
  // Receive side, wired as in the core
  // ==========================================================================
  logic        core_rst_n;
  logic        fifo_rst_n;
  logic        rx_rst_n;
  logic        rx_event_rst_n;
  logic        front_rst_n;
  logic        write_rst_n;
  logic        cfg_rx_hold;
  logic [15:0] rx_data  = '0;
  logic        rx_valid = 1'b0;
  logic        rx_first = 1'b0;
  logic        rx_fifo_write;
  logic [40:0] rx_fifo_data;
  logic        rx_fifo_full;
  logic        drop_toggle;
  logic [40:0] fifo_data;
  logic        fifo_empty;

  logic        reg_write      = 1'b0;
  logic [6:0]  reg_address    = REG_HITS_DROPPED;
  logic [23:0] reg_write_data = '0;
  logic [31:0] reg_read_data;

  mobara_reset_sync u_rst_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .test_rst_n (rst_n),
    .sync_rst_n (core_rst_n)
  );

  mobara_reset_sync u_rst_fifo (
    .clk        (clk),
    .rst_n      (core_rst_n && !cfg_rx_hold),
    .test_mode  (1'b0),
    .test_rst_n (rst_n),
    .sync_rst_n (fifo_rst_n)
  );

  mobara_reset_sync u_rst_rx (
    .clk        (rx_clk),
    .rst_n      (rst_n && !cfg_rx_hold),
    .test_mode  (1'b0),
    .test_rst_n (rst_n),
    .sync_rst_n (rx_rst_n)
  );

  mobara_reset_sync u_rst_rx_event (
    .clk        (rx_clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .test_rst_n (rst_n),
    .sync_rst_n (rx_event_rst_n)
  );

  // Two branches of the receive reset tree, each with its own delay
  always @(rx_rst_n)
    front_rst_n <= #(front_delay_ns) rx_rst_n;

  always @(rx_rst_n)
    write_rst_n <= #(fifo_delay_ns) rx_rst_n;

  mobara_rx_front u_rx (
    .clk         (rx_clk),
    .rst_n       (front_rst_n),
    .event_rst_n (rx_event_rst_n),
    .rx_data     (rx_data),
    .rx_valid    (rx_valid),
    .rx_first    (rx_first),
    .fifo_write  (rx_fifo_write),
    .fifo_data   (rx_fifo_data),
    .fifo_full   (rx_fifo_full),
    .drop_toggle (drop_toggle)
  );

  // The read side takes a word in every clk cycle in which one is there.
  mobara_input_fifo u_fifo (
    .wr_clk      (rx_clk),
    .wr_rst_n    (write_rst_n),
    .wr_en       (rx_fifo_write),
    .wr_data     (rx_fifo_data),
    .wr_full     (rx_fifo_full),
    .rd_clk      (clk),
    .rd_rst_n    (fifo_rst_n),
    .rd_pop      (1'b1),
    .rd_data     (fifo_data),
    .rd_empty    (fifo_empty),
    .test_enable (1'b0)
  );

  mobara_regfile u_regs (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .reg_write              (reg_write),
    .reg_address            (reg_address),
    .reg_write_data         (reg_write_data),
    .reg_read_data          (reg_read_data),
    .cfg_enable             (),
    .cfg_pipe_reset         (),
    .cfg_rx_hold            (cfg_rx_hold),
    .cfg_channel_radius     (),
    .cfg_time_radius        (),
    .cfg_core_threshold     (),
    .cfg_energy_cut         (),
    .cfg_burst_window       (),
    .cfg_burst_threshold    (),
    .cfg_idle_period        (),
    .bist_start             (),
    .bist_busy              (1'b0),
    .bist_done              (1'b0),
    .bist_result            (12'd0),
    .sweep_busy             (1'b0),
    .fifo_empty             (fifo_empty),
    .drop_toggle            (drop_toggle),
    .event_accepted         (1'b0),
    .event_discarded        (1'b0),
    .event_promotions_valid (1'b0),
    .event_promotions       (6'd0),
    .event_table_full       (1'b0),
    .event_record_sent      (1'b0),
    .busy                   (1'b0)
  );

  // ==========================================================================
  // Watchers
  // ==========================================================================
  int      toggle_moves = 0;
  bit      watching     = 1'b0;
  realtime hold_rise    = -1.0;
  realtime reset_fall   = -1.0;

  always @(drop_toggle)
    if (watching)
      toggle_moves++;

  always @(posedge cfg_rx_hold)
    hold_rise = $realtime;

  always @(negedge rx_rst_n)
    reset_fall = $realtime;

  // Words taken from the FIFO, each looked up by its tick
  logic [40:0] sent [int];
  int          taken = 0;

  always @(posedge clk) begin
    int tick;
    if (fifo_rst_n === 1'b1 && fifo_empty === 1'b0) begin
      tick = int'(fifo_data[31:18]);
      if (!sent.exists(tick))
        report_error($sformatf("FIFO gives word %h, which was never sent or was taken twice", fifo_data));
      else if (sent[tick] !== fifo_data)
        report_error($sformatf("FIFO gives word %h for the hit %h", fifo_data, sent[tick]));
      else
        sent.delete(tick);
      taken++;
    end
  end

  // ==========================================================================
  // Beats and register writes
  // ==========================================================================
  int next_tick = 100;

  // Called at a falling rx_clk edge; the beat is taken at the next rising one.
  task automatic put_beat(bit first, logic [15:0] data);
    rx_valid = 1'b1;
    rx_first = first;
    rx_data  = data;
    @(negedge rx_clk);
    rx_valid = 1'b0;
    rx_first = 1'b0;
    rx_data  = '0;
  endtask

  task automatic put_hit(int wire_number, bit to_fifo = 1'b1);
    int          tick;
    logic [5:0]  tot;
    logic [11:0] charge;
    tick   = next_tick;
    next_tick++;
    tot    = 6'(tick * 7);
    charge = 12'(tick * 13 + 5);
    if (to_fifo)
      sent[tick] = {9'(wire_number), 14'(tick), charge, tot};
    put_beat(1'b1, {tot, 1'b0, 9'(wire_number)});
    put_beat(1'b0, {2'd0, 14'(tick)});
    put_beat(1'b0, {4'd0, charge});
  endtask

  // The register file takes the write at the clk edge at the given time.
  task automatic write_at(realtime clock_edge, logic [6:0] address, logic [23:0] data);
    #(clock_edge - 2.0 - $realtime);
    reg_write      = 1'b1;
    reg_address    = address;
    reg_write_data = data;
    #(4.0);
    reg_write      = 1'b0;
    reg_address    = REG_HITS_DROPPED;
    reg_write_data = '0;
  endtask

  task automatic write_now(logic [6:0] address, logic [23:0] data);
    @(posedge clk);
    #(2.0);
    write_at($realtime + CLK_PERIOD_NS - 2.0, address, data);
  endtask

  function automatic logic [31:0] hits_dropped();
    return reg_read_data;
  endfunction

  // ==========================================================================
  // Cases
  // ==========================================================================
  // Hits of wire 384 and of a beat 0 cut short are dropped and counted.
  task automatic genuine_drops();
    int moves;
    moves = toggle_moves;
    @(negedge rx_clk);
    put_beat(1'b1, 16'd5);
    put_hit(20);
    put_hit(WIRES, 1'b0);
    put_hit(21);
    repeat (20)
      @(negedge clk);
    $display("rx_reset_skew: genuine drops: drop_toggle moved %0d times, HITS_DROPPED %0d, %0d hits taken",
             toggle_moves - moves, hits_dropped(), taken);
    if (toggle_moves - moves != 2 || hits_dropped() != 2)
      report_error("genuine drops: a cut hit and a hit of wire 384 must each count once");
    if (taken != 2)
      report_error($sformatf("genuine drops: %0d hits taken, 2 sent whole", taken));
  endtask

  // Phase 0 puts the reset ahead of the edge that writes a hit, phase 1 ahead
  // of the edge that takes beat 1 and phase 2 ahead of the one that takes beat 2.
  task automatic reset_case(string name, logic [23:0] control, int phase);
    string       edge_name [3] = '{"writes a hit", "takes beat 1", "takes beat 2"};
    int          start_edge;
    int          reset_edge;
    int          moves;
    int          taken_start;
    int          taken_before;
    logic [31:0] dropped_start;
    realtime     reset_time;
    bit          due;

    moves         = toggle_moves;
    dropped_start = hits_dropped();
    taken_start   = taken;

    @(negedge rx_clk);
    while ((rx_edge + phase) % 3 != 0)
      @(negedge rx_clk);
    start_edge = rx_edge;
    reset_edge = start_edge + 3 * HITS_BEFORE + phase;
    reset_time = edge_time(reset_edge) - LEAD_NS;

    fork
      for (int i = 0; i < HITS_BEFORE + HITS_INTO; i++)
        put_hit(100 + i, i < HITS_BEFORE);
      begin
        write_at(reset_time, REG_CONTROL, control);
      end
      begin
        #(reset_time - 0.05 - $realtime);
        case (phase)
          0:       due = u_rx.complete === 1'b1;
          1:       due = u_rx.valid_q === 1'b1 && u_rx.first_q === 1'b1;
          default: due = u_rx.valid_q === 1'b1 && u_rx.first_q === 1'b0;
        endcase
        if (!due)
          report_error($sformatf("%s: the edge at %0.2f ns %s not", name, edge_time(reset_edge),
                                 edge_name[phase]));
      end
    join
    taken_before = taken - taken_start;

    if (hold_rise - reset_time > 0.0005 || reset_time - hold_rise > 0.0005 ||
        reset_fall - reset_time > 0.0005 || reset_time - reset_fall > 0.0005)
      report_error($sformatf("%s: hold rose at %0.3f ns and the receive reset fell at %0.3f ns, not at %0.3f ns",
                             name, hold_rise, reset_fall, reset_time));
    repeat (10)
      @(negedge clk);
    if (fifo_empty !== 1'b1)
      report_error($sformatf("%s: the FIFO is not empty in reset", name));

    write_now(REG_CONTROL, 24'd0);
    repeat (6)
      @(negedge rx_clk);
    for (int i = 0; i < HITS_AFTER; i++)
      put_hit(200 + i);
    repeat (20)
      @(negedge clk);

    $display("rx_reset_skew: %s: reset at %0.2f ns, %0.2f ns ahead of the rx_clk edge that %s: drop_toggle moved %0d times, HITS_DROPPED %0d -> %0d, %0d hits taken before, %0d after",
             name, reset_time, LEAD_NS, edge_name[phase], toggle_moves - moves, dropped_start,
             hits_dropped(), taken_before, taken - taken_start - taken_before);
    if (toggle_moves != moves || hits_dropped() != dropped_start)
      report_error($sformatf("%s: the reset counted a drop", name));
    if (taken_before < HITS_BEFORE - 2)
      report_error($sformatf("%s: %0d hits taken before the reset, %0d sent", name, taken_before, HITS_BEFORE));
    if (taken - taken_start - taken_before != HITS_AFTER)
      report_error($sformatf("%s: %0d hits taken after the release, %0d sent", name,
                             taken - taken_start - taken_before, HITS_AFTER));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    void'($value$plusargs("front_delay_ns=%f", front_delay_ns));
    void'($value$plusargs("fifo_delay_ns=%f", fifo_delay_ns));
    $display("rx_reset_skew: receive reset %0.2f ns late at the front, %0.2f ns late at the FIFO write side",
             front_delay_ns, fifo_delay_ns);

    // The reset falls after time 0, so that every asynchronous clear runs.
    #(1.0);
    rst_n = 1'b0;
    #(100.0);
    rst_n = 1'b1;
    repeat (10)
      @(negedge clk);
    watching = 1'b1;

    genuine_drops();
    reset_case("RX_RESET", 24'h4, 0);
    reset_case("PIPE_RESET", 24'h2, 0);
    reset_case("RX_RESET", 24'h4, 1);
    reset_case("RX_RESET", 24'h4, 2);

    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
    $finish;
  end

  initial begin
    #(20000.0);
    report_error("watchdog");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
