// ============================================================================
// mobara_chip_tb.sv : self-checking chip testbench against the model
// ============================================================================
`timescale 1ns/1ps

// ============================================================================
// Chip testbench
// ============================================================================
module mobara_chip_tb;

  import mobara_model_pkg::*;

  // ==========================================================================
  // Pins and device
  // ==========================================================================
  logic        clk;
  logic        rst_n;
  logic        rx_clk;
  logic [15:0] rx_data;
  logic        rx_valid;
  logic        rx_first;
  wire         tx_clk;
  wire  [7:0]  tx_data;
  wire         tx_valid;
  wire         tx_first;
  wire         alarm;
  logic        xoff;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  wire         spi_miso;
  logic        test_mode;
  logic        scan_en;
  logic  [3:0] scan_in;
  wire   [3:0] scan_out;

  mobara_chip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rx_clk    (rx_clk),
    .rx_data   (rx_data),
    .rx_valid  (rx_valid),
    .rx_first  (rx_first),
    .tx_clk    (tx_clk),
    .tx_data   (tx_data),
    .tx_valid  (tx_valid),
    .tx_first  (tx_first),
    .alarm     (alarm),
    .xoff      (xoff),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam real RX_PERIOD     = 10.0;
  localparam real RX_PHASE      = 3.37;
  localparam real SPI_HALF      = 50.0;
  localparam int  FIFO_ROOM     = 12;
  localparam int  WRAP          = 16384;

  typedef struct {
    int wire_number;
    int tick;
    int charge;
    int order;
  } hit_t;

  real         clk_period = 7.5;
  string       test_name  = "workload";
  bit          self_test  = 1'b0;
  mobara_model model;

  int          error_count = 0;
  string       first_error = "";

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    clk = 1'b0;
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The receive clock starts at a fractional offset, so its edges sweep the core clock.
  initial begin
    rx_clk = 1'b0;
    #(RX_PHASE);
    forever #(RX_PERIOD / 2.0) rx_clk = ~rx_clk;
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================
  function automatic void report_error(string text);
    if (error_count == 0)
      first_error = text;
    error_count++;
    if (error_count <= 40)
      $display("[%0.1f ns] error: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  task automatic finish_run();
    if (error_count == 0 && self_test)
      $display("SELFTEST PASS %s (the device was not checked)", test_name);
    else if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
    $finish;
  endtask

  function automatic string record_text(logic [63:0] record);
    return $sformatf("{energy %0d hits %0d wires %0d..%0d first %0d span %0d}",
                     record[63:48], record[47:40], record[39:31], record[30:22],
                     record[21:8], record[7:0]);
  endfunction

  function automatic logic [63:0] make_record(int energy, int hits, int low, int high,
                                              int first, int span);
    return {16'(energy), 8'(hits), 9'(low), 9'(high), 14'(first), 8'(span)};
  endfunction

  // ==========================================================================
  // Scenario random numbers
  // ==========================================================================
  // Own generator, so a reseeded $urandom in gate runs keeps every scenario.
  int unsigned random_state = 32'h2545_F491;
  int unsigned junk_state   = 32'h9E37_79B9;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void seed_random(int unsigned seed);
    random_state = seed;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  function automatic int unsigned next_junk();
    junk_state ^= junk_state << 13;
    junk_state ^= junk_state >> 17;
    junk_state ^= junk_state << 5;
    return junk_state;
  endfunction

  // ==========================================================================
  // Receive side
  // ==========================================================================
  // Queue entries are {idle, first, data}; an idle entry leaves rx_valid low.
  logic [17:0] beat_queue[$];
  realtime     done_times[$];
  realtime     busy_until  = 0.0;
  int          hits_sent   = 0;
  bit          rx_armed    = 1'b0;
  bit          rx_on_clk   = 1'b0;   // beats driven from clk in test mode

  always @(negedge rx_clk) begin
    logic [17:0]  beat;
    int unsigned  junk;
    if (rx_armed && !rx_on_clk && beat_queue.size() > 0) begin
      beat = beat_queue.pop_front();
      if (beat[17]) begin
        junk     = next_junk();
        rx_valid = 1'b0;
        rx_first = junk[3];
        rx_data  = junk[31:16];
      end else begin
        rx_valid = 1'b1;
        rx_first = beat[16];
        rx_data  = beat[15:0];
      end
    end else if (!rx_on_clk) begin
      junk     = next_junk();
      rx_valid = 1'b0;
      rx_first = junk[3];
      rx_data  = junk[31:16];
    end
  end

  function automatic int occupancy();
    while (done_times.size() > 0 && done_times[0] <= $realtime)
      void'(done_times.pop_front());
    return done_times.size();
  endfunction

  function automatic void push_beats(int wire_number, int tick, int charge, int tot);
    int unsigned junk;
    junk = next_junk();
    beat_queue.push_back({1'b0, 1'b1, 6'(tot), junk[0], 9'(wire_number)});
    beat_queue.push_back({1'b0, 1'b0, junk[2:1], 14'(tick)});
    beat_queue.push_back({1'b0, 1'b0, junk[6:3], 12'(charge)});
  endfunction

  // Service estimate of the spine, used only to keep the input FIFO from overflowing
  function automatic void book_service(int promotions, int merges);
    realtime start;
    start = $realtime + (beat_queue.size() / 3.0) * 3.0 * RX_PERIOD + 80.0;
    if (start < busy_until)
      start = busy_until;
    busy_until = start + (7 + 4 * promotions + merges) * clk_period;
    done_times.push_back(busy_until);
  endfunction

  task automatic send_hit(int wire_number, int tick, int charge, bit to_model = 1'b1,
                          bit throttle = 1'b1);
    int tot;
    int promotions;
    int merges;
    tot        = random_range(0, 63);
    promotions = 0;
    merges     = 0;
    if (throttle && !self_test)
      while (occupancy() >= FIFO_ROOM)
        @(negedge rx_clk);
    if (to_model) begin
      model.push_hit(wire_number, tick % WRAP, charge, tot);
      promotions = model.last_promotions;
      merges     = model.last_merges;
    end
    hits_sent++;
    if (self_test)
      return;
    push_beats(wire_number, tick % WRAP, charge, tot);
    book_service(promotions, merges);
  endtask

  task automatic send_list(ref hit_t list[$]);
    foreach (list[i])
      send_hit(list[i].wire_number, list[i].tick, list[i].charge);
  endtask


  task automatic send_beat(bit first, logic [15:0] data);
    if (!self_test)
      beat_queue.push_back({1'b0, first, data});
  endtask

  task automatic send_idle(int cycles);
    if (!self_test)
      repeat (cycles)
        beat_queue.push_back({1'b1, 17'd0});
  endtask

  task automatic wait_beats_sent();
    if (!self_test)
      wait (beat_queue.size() == 0);
  endtask

  // Four hits and three idle beats last 150 ns, the service time of four new hits, so
  // a FIFO that holds a few hits keeps its level and the probes follow without a gap.
  int paced_hits = 0;

  task automatic send_paced(int wire_number, int tick, int charge);
    send_hit(wire_number, tick, charge, 1'b1, 1'b0);
    paced_hits++;
    if (paced_hits % 4 == 0)
      send_idle(3);
  endtask

  // The same pace with three beats (four cycles) for each promotion of the hit.
  // A burst hit goes at the full receive rate, to leave some hits in the FIFO.
  task automatic send_sustained(int wire_number, int tick, int charge, bit burst = 1'b0);
    send_hit(wire_number, tick, charge, 1'b1, 1'b0);
    if (burst)
      return;
    paced_hits++;
    if (paced_hits % 4 == 0)
      send_idle(3);
    send_idle(3 * model.last_promotions + model.last_merges);
  endtask

  // Rated source. A hit goes once a clusterer at five cycles per hit and four per
  // promotion would have taken the hit FIFO_ROOM places before it, so at that rate
  // the input FIFO never holds more than FIFO_ROOM hits.
  realtime rated_takes[$];
  int      rated_cycles = 5;

  task automatic send_rated(int wire_number, int tick, int charge);
    realtime take;
    int      count;
    count = rated_takes.size();
    if (count >= FIFO_ROOM && !self_test)
      while ($realtime < rated_takes[count - FIFO_ROOM])
        @(negedge rx_clk);
    if (count == 0)
      take = $realtime + 80.0;
    else
      take = rated_takes[count - 1] + rated_cycles * clk_period;
    send_hit(wire_number, tick, charge, 1'b1, 1'b0);
    rated_takes.push_back(take);
    rated_cycles = 5 + 4 * model.last_promotions;
  endtask

  // Background traffic for the runs that act while hits flow
  hit_t scenario[$];
  hit_t background_list[$];
  bit   background_stop = 1'b0;
  bit   background_done = 1'b1;
  int   background_sent = 0;

  task automatic send_scenario();
    send_list(scenario);
    scenario.delete();
  endtask

  task automatic background_send();
    background_done = 1'b0;
    background_sent = 0;
    foreach (background_list[i]) begin
      if (background_stop)
        break;
      send_hit(background_list[i].wire_number, background_list[i].tick,
               background_list[i].charge);
      background_sent++;
    end
    background_done = 1'b1;
  endtask

  task automatic start_background();
    background_list = scenario;
    scenario.delete();
    background_stop = 1'b0;
    background_done = 1'b0;
    fork
      background_send();
    join_none
  endtask

  // ==========================================================================
  // Transmit side
  // ==========================================================================
  logic [63:0] dut_records[$];
  logic [63:0] record_shift    = '0;
  int          record_bytes    = 0;
  bit          in_record       = 1'b0;
  bit          tx_armed        = 1'b0;
  bit          tx_cut_allowed  = 1'b0;
  int          records_cut     = 0;
  int          records_total   = 0;
  int          record_starts   = 0;
  realtime     xoff_rise       = 0.0;
  int          starts_after_xoff = 0;
  realtime     last_tx_rise    = 0.0;
  event        record_started;

  always @(negedge tx_clk) begin
    if (tx_armed) begin
      if (tx_valid === 1'b1) begin
        if (tx_first === 1'b1) begin
          if (in_record) begin
            if (tx_cut_allowed)
              records_cut++;
            else
              report_error($sformatf("tx_first after %0d bytes of a record", record_bytes));
          end
          // seen one core cycle after its launch; at most one start within four cycles of xoff
          if (xoff === 1'b1) begin
            starts_after_xoff++;
            if (starts_after_xoff > 1 || $realtime - clk_period - xoff_rise > 4.5 * clk_period)
              report_error($sformatf("record started %0.1f ns after xoff rose", $realtime - clk_period - xoff_rise));
          end
          record_shift = {56'd0, tx_data};
          record_bytes = 1;
          in_record    = 1'b1;
          record_starts++;
          ->record_started;
        end else if (in_record) begin
          record_shift = {record_shift[55:0], tx_data};
          record_bytes++;
          if (record_bytes == 8) begin
            dut_records.push_back(record_shift);
            records_total++;
            in_record = 1'b0;
          end
        end else begin
          report_error("tx_valid without tx_first outside a record");
        end
      end else if (tx_valid === 1'b0) begin
        if (tx_first !== 1'b0 || tx_data !== 8'd0)
          report_error($sformatf("tx_first %b tx_data %h while tx_valid is low", tx_first, tx_data));
        if (in_record) begin
          if (tx_cut_allowed)
            records_cut++;
          else
            report_error($sformatf("record paused after %0d bytes", record_bytes));
          in_record = 1'b0;
        end
      end else begin
        report_error("tx_valid is unknown");
      end
    end
  end

  // The forwarded clock runs at half the core clock while the transmitter is out of reset.
  always @(posedge tx_clk) begin
    realtime interval;
    interval = $realtime - last_tx_rise;
    if (tx_armed && !tx_cut_allowed && last_tx_rise > 0.0 &&
        interval < 3.0 * clk_period && (interval < 1.99 * clk_period || interval > 2.01 * clk_period))
      report_error($sformatf("tx_clk period %0.3f ns", interval));
    last_tx_rise = $realtime;
  end

  always @(posedge xoff) begin
    xoff_rise         = $realtime;
    starts_after_xoff = 0;
  end

  task automatic decoder_flush();
    if (in_record)
      records_cut++;
    in_record    = 1'b0;
    record_bytes = 0;
  endtask

  // ==========================================================================
  // Timing exceptions inside one clock, held by assertion
  // ==========================================================================
  // The transmit outputs are timed from the clk edge on which the divider
  // raises tx_clk (setup 0, hold -1 in clk cycles). That holds only if they
  // change on no other clk edge: a change of tx_data, tx_valid or tx_first
  // between two clk edges must come with a rising tx_clk.
  logic [9:0] tx_pins_before  = '0;
  logic       tx_clk_before   = 1'b0;
  int         tx_exception_misses = 0;

  always @(posedge clk) begin
    if (tx_armed && !tx_cut_allowed && !self_test &&
        {tx_data, tx_valid, tx_first} !== tx_pins_before &&
        !(tx_clk === 1'b1 && tx_clk_before === 1'b0)) begin
      tx_exception_misses++;
      report_error($sformatf("transmit outputs changed from %h to %h without a rising tx_clk",
                             tx_pins_before, {tx_data, tx_valid, tx_first}));
    end
    tx_pins_before = {tx_data, tx_valid, tx_first};
    tx_clk_before  = tx_clk;
  end

  // spi_cs_n is timed to the falling-edge register one spi_sclk cycle late
  // (setup multicycle 2), which holds only if spi_sclk is low when spi_cs_n
  // falls and stays still for the input delay after it, so that the first
  // edge of a frame is a rising one.
  realtime spi_select_time = -1.0e9;
  bit      spi_bad_mode    = 1'b0;   // bad input: a frame that starts with sclk high

  // Both checks skip time 0, where the starting values of the pins settle in any order.
  always @(negedge spi_cs_n) begin
    if ($realtime > 0.0) begin
      spi_select_time = $realtime;
      if (spi_sclk !== 1'b0)
        report_error("spi_cs_n fell while spi_sclk was high");
    end
  end

  always @(spi_sclk) begin
    if ($realtime > 0.0 && spi_cs_n === 1'b0 && $realtime - spi_select_time < 10.0)
      report_error($sformatf("spi_sclk moved %0.1f ns after spi_cs_n fell", $realtime - spi_select_time));
  end

  // ==========================================================================
  // SPI master (mode 0)
  // ==========================================================================
  realtime spi_last_edge = 0.0;

  task automatic spi_transfer(input bit read, input logic [6:0] address, input logic [31:0] data,
                              output logic [31:0] result, input real cs_delay = 50.0,
                              input real gap = 100.0, input int extra = 0);
    logic [47:0] frame;
    int          length;
    length = read ? 48 : 40;
    frame  = read ? {1'b1, address, 8'h00, 32'h0} : {1'b0, address, data, 8'h00};
    result = '0;
    if (spi_miso !== 1'b0 && !self_test)
      report_error("spi_miso not 0 before a frame");
    if (spi_bad_mode)
      spi_sclk = 1'b1;
    spi_cs_n = 1'b0;
    for (int i = 0; i < length; i++) begin
      spi_mosi = frame[47 - i];
      #(SPI_HALF);
      if (read && i >= 16)
        result = {result[30:0], spi_miso};
      else if (spi_miso !== 1'b0 && !self_test)
        report_error($sformatf("spi_miso %b at bit %0d of a frame to 0x%02h", spi_miso, i, address));
      spi_sclk = 1'b1;
      spi_last_edge = $realtime;
      if (i < length - 1) begin
        #(SPI_HALF);
        spi_sclk = 1'b0;
      end
    end

    // edges after the last one of the frame, which the slave ignores
    for (int i = 0; i < extra; i++) begin
      #(SPI_HALF);
      spi_sclk = 1'b0;
      spi_mosi = ~spi_mosi;
      #(SPI_HALF);
      spi_sclk = 1'b1;
    end
    if (cs_delay < SPI_HALF) begin
      #(cs_delay);
      spi_cs_n = 1'b1;
      #(SPI_HALF - cs_delay);
      spi_sclk = 1'b0;
    end else begin
      #(SPI_HALF);
      spi_sclk = 1'b0;
      #(cs_delay - SPI_HALF);
      spi_cs_n = 1'b1;
    end
    spi_mosi = 1'b0;
    #(gap);
  endtask

  // Register write: the model follows every write that the device takes
  task automatic spi_write(logic [6:0] address, logic [31:0] data, real cs_delay = 50.0,
                           real gap = 100.0);
    logic [31:0] unused;
    if (!self_test)
      spi_transfer(1'b0, address, data, unused, cs_delay, gap);
    model.write_register(address, data);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data,
                          input real gap = 100.0);
    if (self_test) begin
      data = model.expected_register(address);
      if (address == REG_STATUS)
        data[3] = 1'b1;
      return;
    end
    spi_transfer(1'b1, address, 32'd0, data, 50.0, gap);
  endtask

  // Frame cut after some rising edges; spi_cs_n stays low for the caller
  task automatic spi_partial(logic [6:0] address, logic [31:0] data, int edges, bit read = 1'b0);
    logic [47:0] frame;
    frame    = {read, address, read ? 8'h00 : data[31:24], read ? 32'h0 : {data[23:0], 8'h00}};
    spi_cs_n = 1'b0;
    for (int i = 0; i < edges; i++) begin
      spi_mosi = frame[47 - i];
      #(SPI_HALF);
      spi_sclk = 1'b1;
      #(SPI_HALF);
      spi_sclk = 1'b0;
    end
  endtask

  task automatic expect_register(string where, logic [6:0] address, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    logic [31:0] expected;
    spi_read(address, value);
    expected = model.expected_register(address);
    if ((value & mask) !== (expected & mask))
      report_error($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                             where, address, value, expected, mask));
  endtask

  // ==========================================================================
  // Control of the clusterer
  // ==========================================================================
  logic [6:0] counter_address[6] = '{REG_HITS_ACCEPTED, REG_HITS_DROPPED, REG_PROMOTIONS,
                                     REG_TABLE_FULL, REG_RECORDS_SENT, REG_BUSY_CYCLES};
  string      counter_name[6]    = '{"HITS_ACCEPTED", "HITS_DROPPED", "PROMOTIONS",
                                     "TABLE_FULL", "RECORDS_SENT", "BUSY_CYCLES"};
  longint     counter_base[6]    = '{0, 0, 0, 0, 0, 0};

  task automatic chip_reset(real low_ns = 200.0);
    tx_cut_allowed = 1'b1;
    rst_n = 1'b0;
    #(low_ns);
    decoder_flush();
    model.chip_reset();
    foreach (counter_base[i])
      counter_base[i] = 0;
    rst_n = 1'b1;
    #(20.0 * clk_period);
    check_outputs_known("after reset");
    tx_cut_allowed = 1'b0;
  endtask

  task automatic check_outputs_known(string where);
    if ($isunknown({tx_clk, tx_data, tx_valid, tx_first, alarm, spi_miso}) && !self_test)
      report_error($sformatf("%s: unknown output (tx_clk %b tx_data %h tx_valid %b tx_first %b alarm %b spi_miso %b)",
                             where, tx_clk, tx_data, tx_valid, tx_first, alarm, spi_miso));
  endtask

  task automatic wait_sweep(string where);
    logic [31:0] status;
    if (self_test)
      return;
    for (int i = 0; i < 20; i++) begin
      spi_read(REG_STATUS, status);
      if (!status[2])
        return;
    end
    report_error($sformatf("%s: STATUS.sweep_busy stays high", where));
  endtask

  task automatic clusterer_enable(string where = "enable");
    spi_write(REG_CONTROL, 32'd1);
    wait_sweep(where);
  endtask

  task automatic clusterer_disable();
    spi_write(REG_CONTROL, 32'd0);
  endtask

  task automatic configure(int channel, int time_window, int threshold, int cut = 0,
                           int burst_ticks = 1024, int burst_count = 0, int idle = 0);
    if (model.enabled)
      report_error("bench: configure while enabled");
    if (model.channel_radius != channel || channel == 3)
      spi_write(REG_CHANNEL_RADIUS, 32'(channel));
    if (model.time_radius != time_window)
      spi_write(REG_TIME_RADIUS, 32'(time_window));
    if (model.core_threshold != threshold)
      spi_write(REG_CORE_THRESHOLD, 32'(threshold));
    if (model.energy_cut != cut)
      spi_write(REG_ENERGY_CUT, 32'(cut));
    if (model.burst_window != burst_ticks)
      spi_write(REG_BURST_WINDOW, 32'(burst_ticks));
    if (model.burst_threshold != burst_count)
      spi_write(REG_BURST_THRESHOLD, 32'(burst_count));
    if (model.idle_period != idle)
      spi_write(REG_IDLE_PERIOD, 32'(idle));
  endtask

  // Wait until every hit sent has been taken and worked off
  task automatic drain(string where = "drain");
    logic [31:0] status;
    bit          empty;
    if (self_test)
      return;
    wait (beat_queue.size() == 0);
    while ($realtime < busy_until)
      #(4.0 * clk_period);
    #(300.0);
    empty = 1'b0;
    for (int i = 0; i < 20 && !empty; i++) begin
      spi_read(REG_STATUS, status);
      empty = status[3];
    end
    if (!empty)
      report_error($sformatf("%s: STATUS.fifo_empty stays low", where));
    #(1000.0);
  endtask

  // A held step can keep the input FIFO full for two scrub passes
  task automatic wait_fifo_empty(string where, real timeout_ns);
    logic [31:0] status;
    realtime     limit;
    if (self_test)
      return;
    wait (beat_queue.size() == 0);
    limit  = $realtime + timeout_ns;
    status = '0;
    while (!status[3] && $realtime < limit) begin
      #(1000.0);
      spi_read(REG_STATUS, status);
    end
    if (!status[3])
      report_error($sformatf("%s: STATUS.fifo_empty stays low for %0.0f ns", where, timeout_ns));
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================
  logic [63:0] directed_records[$];
  string       directed_names[$];

  task automatic expect_record(string what, logic [63:0] record);
    directed_records.push_back(record);
    directed_names.push_back(what);
  endtask

  function automatic int find_record(logic [63:0] list[$], logic [63:0] record);
    foreach (list[i])
      if (list[i] == record)
        return i;
    return -1;
  endfunction

  // The model must itself give the records worked out by hand for the directed cases.
  function automatic void check_directed(string where);
    logic [63:0] pool[$];
    int          index;
    pool = model.records;
    foreach (directed_records[i]) begin
      index = find_record(pool, directed_records[i]);
      if (index < 0)
        report_error($sformatf("%s: model lacks the %s record %s", where, directed_names[i],
                               record_text(directed_records[i])));
      else
        pool.delete(index);
    end
    directed_records.delete();
    directed_names.delete();
  endfunction

  // A directed record that the device itself must send, beside the model's
  task automatic expect_seen(string where, logic [63:0] record);
    wait_records(model.records.size(), 20000.0);
    if (!self_test && find_record(dut_records, record) < 0)
      report_error($sformatf("%s: no record %s among the %0d sent", where, record_text(record),
                             dut_records.size()));
  endtask

  task automatic wait_records(int expected, real timeout_ns);
    realtime limit;
    if (self_test)
      return;
    limit = $realtime + timeout_ns;
    while (dut_records.size() < expected && $realtime < limit)
      #(100.0);
    #(1500.0);
  endtask

  // Records compared as sorted multisets, since their order is free
  task automatic check_records(string where, bit subset = 1'b0);
    logic [63:0] expected[$];
    logic [63:0] seen[$];
    logic [63:0] missing[$];
    logic [63:0] extra[$];
    int          e;
    int          s;
    check_directed(where);
    if (subset)
      wait_records(0, 0.0);
    else
      wait_records(model.records.size(), 20000.0 + 200.0 * model.records.size());
    expected = model.records;
    seen     = self_test ? model.records : dut_records;
    expected.sort();
    seen.sort();
    e = 0;
    s = 0;
    while (e < expected.size() || s < seen.size()) begin
      if (s >= seen.size() || (e < expected.size() && expected[e] < seen[s])) begin
        missing.push_back(expected[e]);
        e++;
      end else if (e >= expected.size() || seen[s] < expected[e]) begin
        extra.push_back(seen[s]);
        s++;
      end else begin
        e++;
        s++;
      end
    end
    if (extra.size() > 0 || (!subset && missing.size() > 0)) begin
      report_error($sformatf("%s: records differ, %0d expected, %0d seen, %0d missing, %0d unexpected",
                             where, expected.size(), seen.size(), subset ? 0 : missing.size(),
                             extra.size()));
      if (!subset)
        foreach (missing[i])
          if (i < 6)
            $display("    missing    %s", record_text(missing[i]));
      foreach (extra[i])
        if (i < 6)
          $display("    unexpected %s", record_text(extra[i]));
    end
    note($sformatf("%s: %0d records expected, %0d seen", where, expected.size(), seen.size()));
    model.records.delete();
    dut_records.delete();
  endtask

  // Only records that close at the same close time may leave in either order.
  task automatic check_close_order(string where, logic [63:0] earlier_record,
                                   logic [63:0] later_record);
    logic [63:0] seen[$];
    int          earlier_index;
    int          later_index;
    wait_records(model.records.size(), 20000.0);
    seen          = self_test ? model.records : dut_records;
    earlier_index = find_record(seen, earlier_record);
    later_index   = find_record(seen, later_record);
    if (earlier_index < 0 || later_index < earlier_index)
      report_error($sformatf("%s: record %s seen at %0d, %s at %0d", where,
                             record_text(earlier_record), earlier_index,
                             record_text(later_record), later_index));
  endtask

  function automatic longint model_counter(int index);
    case (index)
      0:       return model.accepted;
      1:       return model.dropped;
      2:       return model.promotions;
      3:       return model.table_full;
      4:       return model.records_sent;
      default: return model.busy_cycles;
    endcase
  endfunction

  logic [31:0] counter_value[6];

  task automatic read_counters();
    foreach (counter_address[i])
      spi_read(counter_address[i], counter_value[i]);
  endtask

  task automatic check_counters(string where, logic [5:0] skip = 6'b000000);
    logic [31:0] expected;
    if (self_test) begin
      note($sformatf("%s: model counters accepted %0d dropped %0d promotions %0d table_full %0d records %0d busy %0d",
                     where, model.accepted, model.dropped, model.promotions, model.table_full,
                     model.records_sent, model.busy_cycles));
      return;
    end
    read_counters();
    foreach (counter_address[i]) begin
      expected = 32'(counter_base[i] + model_counter(i));
      if (skip[i])
        continue;
      if (counter_value[i] !== expected)
        report_error($sformatf("%s: %s reads %0d, expected %0d", where, counter_name[i],
                               counter_value[i], expected));
    end
  endtask

  // Counters seen now become the base for the model's own counts
  task automatic rebase_counters();
    if (!self_test)
      read_counters();
    foreach (counter_base[i])
      counter_base[i] = self_test ? 0 : longint'(counter_value[i]);
    model.clear_counters();
  endtask

  task automatic check_alarm(string where);
    if (!self_test && alarm !== model.alarm_expected())
      report_error($sformatf("%s: alarm %b, expected %b (count %0d of threshold %0d)", where,
                             alarm, model.alarm_expected(), model.alarm_count(),
                             model.effective_burst_threshold()));
  endtask

  // Alarm held low through a case
  bit alarm_held_low = 1'b0;

  always @(posedge alarm)
    if (alarm_held_low && !self_test)
      report_error("alarm rose while the burst count stays below the threshold");

  task automatic check_free_cases(string where, bit must_be_clean);
    void'(model.check_free_cases());
    note($sformatf("%s: free cases a %0d b %0d d %0d, most promotions in one probe %0d", where,
                   model.free_case_a, model.free_case_b, model.free_case_d, model.max_promotions));
    if (must_be_clean && (model.free_case_a != 0 || model.free_case_b != 0))
      report_error($sformatf("%s: scenario reaches a case whose order is free", where));
    model.clear_free_cases();
  endtask

  // Drain, close every cluster by disabling, and compare all
  task automatic checkpoint(string where, bit exact = 1'b1);
    drain(where);
    clusterer_disable();
    check_records(where, 1'b0);
    check_counters(where, exact ? 6'b000000 : 6'b010000);
    check_free_cases(where, exact);
    check_alarm(where);
  endtask

  // ==========================================================================
  // Hit generators
  // ==========================================================================

  function automatic void add(int wire_number, int tick, int charge);
    hit_t hit;
    hit.wire_number = wire_number;
    hit.tick        = tick;
    hit.charge      = charge;
    hit.order       = scenario.size();
    scenario.push_back(hit);
  endfunction

  function automatic void sort_scenario();
    scenario.sort(h) with (longint'(h.tick) * 64'd1000000 + longint'(h.order));
  endfunction

  // Tracks in eight bands of 48 wires, two hits per wire, clusters well apart
  function automatic int make_tracks(int hits, int start_tick, int time_window,
                                     int slope_max = 3, int charge_max = 2000);
    int band_next[8];
    int band;
    int length;
    int slope;
    int first_wire;
    int gap;
    int tick;
    int last_tick;
    scenario.delete();
    foreach (band_next[b])
      band_next[b] = start_tick + random_range(0, 40);
    last_tick = start_tick;
    while (scenario.size() < hits) begin
      band = 0;
      foreach (band_next[b])
        if (band_next[b] < band_next[band])
          band = b;
      length     = random_range(1, 38);
      slope      = random_range(1, slope_max);
      first_wire = band * 48 + 3 + random_range(0, 40 - length);
      gap        = (random_range(0, 3) == 0 && length > 4) ? random_range(1, length - 2) : -1;
      tick       = band_next[band];
      for (int i = 0; i < length; i++) begin
        int wire_number;
        wire_number = (band % 2 == 0) ? first_wire + i : first_wire + length - 1 - i;
        tick        = band_next[band] + slope * i;
        if (i != gap) begin
          int second_tick;
          int charge;
          charge = random_range(50, charge_max);
          add(wire_number, tick, charge);
          second_tick = tick + random_range(0, 2);
          charge      = random_range(50, charge_max);
          add(wire_number, second_tick, charge);
        end
      end
      band_next[band] = tick + 2 + 3 * time_window + random_range(1, 30);
      if (tick + 2 > last_tick)
        last_tick = tick + 2;
    end
    sort_scenario();
    return last_tick;
  endfunction

  // Random shower in a box, at most eight hits per wire so that no ring slot is reused
  function automatic void make_shower(int hits, int low_wire, int high_wire, int first_tick,
                                      int ticks, bit append = 1'b0);
    int per_wire[WIRES];
    int wire_number;
    int target;
    if (!append)
      scenario.delete();
    target = scenario.size() + hits;
    foreach (per_wire[w])
      per_wire[w] = 0;
    while (scenario.size() < target) begin
      wire_number = random_range(low_wire, high_wire);
      if (per_wire[wire_number] < RING_SLOTS) begin
        int tick;
        int charge;
        per_wire[wire_number]++;
        tick   = first_tick + random_range(0, ticks - 1);
        charge = random_range(20, 4095);
        add(wire_number, tick, charge);
      end
    end
    sort_scenario();
  endfunction

  // Isolated hits on wires 64 to 383, eight ticks apart
  function automatic void add_background(int first_tick, int last_tick);
    for (int tick = first_tick; tick <= last_tick; tick += 8)
      add(64 + (tick / 8 * 97) % 320, tick, 20 + (tick / 8) % 1000);
  endfunction

  // Two wires over two ticks: with threshold 3 the last hit promotes the other three
  function automatic void add_square(int wire_number, int tick, int charge, int span = 1);
    add(wire_number, tick, charge);
    add(wire_number + 1, tick, charge + 1);
    add(wire_number, tick + span, charge + 2);
    add(wire_number + 1, tick + span, charge + 3);
  endfunction

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  task automatic run_workload();
    logic [31:0] start_counts[6];
    logic [31:0] previous_accepted;
    logic [31:0] previous_busy;
    logic [31:0] value;
    longint      hits;
    longint      busy;
    longint      promotions;
    real         figure;
    int          last;

    configure(1, 16, 3, 1500);
    clusterer_enable();

    // warm-up across a tick wrap
    last = make_tracks(300, 16000, 16);
    send_scenario();
    drain("workload warm-up");
    check_counters("workload warm-up");
    start_counts = counter_value;

    // steady state, counters read while they count
    void'(make_tracks(2400, last + 100, 16));
    start_background();
    previous_accepted = start_counts[0];
    previous_busy     = start_counts[5];
    for (int i = 0; i < 4 && !self_test; i++) begin
      #(8000.0);
      spi_read(REG_HITS_ACCEPTED, value);
      if (value < previous_accepted || 64'(value) > counter_base[0] + model.accepted)
        report_error($sformatf("HITS_ACCEPTED read while counting: %0d after %0d, at most %0d",
                               value, previous_accepted, model.accepted));
      previous_accepted = value;
      spi_read(REG_BUSY_CYCLES, value);
      if (value < previous_busy || 64'(value) > counter_base[5] + model.busy_cycles)
        report_error($sformatf("BUSY_CYCLES read while counting: %0d after %0d, at most %0d",
                               value, previous_busy, model.busy_cycles));
      previous_busy = value;
    end
    wait (background_done);
    drain("workload");
    check_counters("workload");

    hits       = longint'(counter_value[0]) - longint'(start_counts[0]);
    busy       = longint'(counter_value[5]) - longint'(start_counts[5]);
    promotions = longint'(counter_value[2]) - longint'(start_counts[2]);
    if (self_test) begin
      hits       = model.accepted - longint'(start_counts[0]);
      busy       = model.busy_cycles - longint'(start_counts[5]);
      promotions = model.promotions - longint'(start_counts[2]);
    end
    figure = (hits > 0) ? real'(busy - 4 * promotions) / real'(hits) : 0.0;
    note($sformatf("workload: %0d hits, %0d promotions, %0d busy cycles", hits, promotions, busy));
    $display("FIGURE cycles_per_hit %0.3f", figure);
    if (hits < 2000)
      report_error($sformatf("workload: only %0d hits accepted in steady state", hits));

    checkpoint("workload");
  endtask

  // ==========================================================================
  // Run: clusters
  // ==========================================================================
  task automatic run_clusters();
    int base;

    // border hits at both ends, and two clusters merged by a core hit
    configure(1, 10, 2);
    clusterer_enable();
    add(40, 195, 111);
    add(41, 205, 222);
    add(41, 206, 333);
    add(42, 206, 444);
    add(43, 216, 555);
    expect_record("border hits", make_record(1665, 5, 40, 43, 195, 21));
    add(60, 300, 100);
    add(61, 300, 100);
    add(64, 300, 100);
    add(65, 300, 100);
    add(60, 301, 100);
    add(64, 301, 100);
    add(62, 303, 100);
    add(63, 304, 100);
    expect_record("merge", make_record(800, 8, 60, 65, 300, 4));
    send_scenario();
    checkpoint("border hits and a merge");

    // back-to-back rescans from four promoting probes in a row, wires 0 and 383
    configure(2, 5, 3);
    clusterer_enable();
    for (int t = 0; t < 3; t++)
      for (int g = 0; g < 4; g++) begin
        add(50 + 100 * g, 1000 + t, 100 + g);
        add(54 + 100 * g, 1000 + t, 200 + g);
      end
    for (int g = 0; g < 4; g++) begin
      add(52 + 100 * g, 1003, 1000);
      expect_record("six promotions", make_record(1900 + 6 * g, 7, 50 + 100 * g, 54 + 100 * g, 1000, 3));
    end
    sort_scenario();
    for (int i = 0; i < 3; i++) begin
      add(i, 2000, 10 + i);
      add(383 - i, 2000, 20 + i);
    end
    add(0, 2001, 13);
    add(1, 2001, 14);
    add(383, 2001, 23);
    add(382, 2001, 24);
    expect_record("wires 0 to 2", make_record(60, 5, 0, 2, 2000, 1));
    expect_record("wires 381 to 383", make_record(110, 5, 381, 383, 2000, 1));
    send_scenario();
    checkpoint("back-to-back rescans and edge wires");

    // a cluster across the tick wrap, promoted 255 ticks back
    configure(2, 255, 3);
    clusterer_enable();
    add(100, 16300, 7);
    add(101, 16310, 7);
    add(100, 16320, 7);
    add(101, WRAP + 171, 7);
    expect_record("across the wrap", make_record(28, 4, 100, 101, 16300, 255));
    send_scenario();
    checkpoint("tick wrap");

    // saturation on a long track, and an alias freed while its root stays open
    configure(1, 16, 3);
    clusterer_enable();
    base = 3000;
    for (int i = 0; i < 151; i++) begin
      add(10 + i, base + 2 * i, 3000);
      add(10 + i, base + 2 * i + 1, 3001);
    end
    expect_record("saturated track", make_record(65535, 255, 10, 160, base, 255));
    base = 5000;
    add(200, base, 100);
    add(201, base, 100);
    add(200, base + 1, 100);
    add(201, base + 1, 100);
    add(205, base + 3, 200);
    add(206, base + 3, 200);
    add(205, base + 4, 200);
    add(206, base + 4, 200);
    add(202, base + 6, 100);
    add(203, base + 8, 100);
    add(204, base + 10, 100);
    add(203, base + 11, 100);
    for (int i = 0; i < 30; i++) begin
      add(199 - i / 2, base + 14 + 2 * i, 100);
      add(199 - i / 2, base + 15 + 2 * i, 100);
    end
    add(300, base + 60, 300);
    add(301, base + 60, 300);
    add(300, base + 61, 300);
    add(301, base + 61, 300);
    expect_record("cluster on a reused slot", make_record(1200, 4, 300, 301, base + 60, 1));
    sort_scenario();
    send_scenario();
    checkpoint("saturation and alias");

    // Hits two wires off the center are promoted and only their rescans reach the hit
    // one wire further out; the centers lie on banks 4 and 5, whose outer columns
    // wrap around to slices 0 and 1.
    configure(2, 5, 3);
    clusterer_enable();
    for (int g = 0; g < 3; g++) begin
      int center;
      int promoted;
      center   = (g == 0) ? 52 : 155;
      promoted = center + ((g == 1) ? 1 : 2);
      base     = 8000 + 100 * g;
      add(center + 3, base, 40);
      add(promoted, base, 41);
      add(promoted, base, 42);
      add(center, base + 1, 43);
      expect_record("reached by a rescan two wires out", make_record(166, 4, center, center + 3, base, 1));
    end
    send_scenario();
    checkpoint("rescans at the outer columns");

    // A core hit in ring slot 4, followed at once by a probe that decides nothing,
    // must keep its label and core bit for the hit that joins it later.
    configure(1, 10, 3);
    clusterer_enable();
    for (int s = 0; s < 6; s++) begin
      int wire_number;
      wire_number = 50 + 31 * s;
      base        = 9000 + 300 * s;
      for (int i = 0; i < 4; i++)
        add(wire_number, base - 100 + 20 * i, 5);
      add(wire_number + 1, base - 2, 10);
      add(wire_number + 1, base - 1, 11);
      add(wire_number + 1, base, 12);
      add(wire_number, base, 13);
      add(380 - s, base, 5);
      add(wire_number - 1, base + 10, 14);
      expect_record("joined to a hit in slot 4", make_record(60, 5, wire_number - 1, wire_number + 1, base - 2, 12));
    end
    send_scenario();
    checkpoint("label of ring slot 4");

    // An alias stays open while another cluster closes, and a later hit labeled
    // through the alias joins its root. Two clusters that stay open put the alias
    // in slot 4 and its root in slot 3.
    configure(2, 5, 1);
    clusterer_enable();
    base = 12000;
    add(200, base, 50);
    add(201, base, 60);
    add(250, base + 6, 7);
    add(251, base + 6, 8);
    add(330, base + 6, 9);
    add(331, base + 6, 10);
    expect_record("open beside an alias", make_record(15, 2, 250, 251, base + 6, 0));
    expect_record("open beside an alias", make_record(19, 2, 330, 331, base + 6, 0));
    add(10, base + 6, 1);
    add(10, base + 7, 2);
    add(14, base + 7, 3);
    add(14, base + 8, 4);
    add(12, base + 9, 5);
    add(300, base + 11, 70);
    expect_record("closed beside an alias", make_record(110, 2, 200, 201, base, 0));
    send_scenario();
    drain("alias kept open");
    add(15, base + 12, 6);
    expect_record("joined through an alias", make_record(21, 6, 10, 15, base + 6, 6));
    send_scenario();
    checkpoint("alias kept open");

    // A core hit in ring slot 4 of a wire of slice 2 takes a new slot just as the
    // close of the cluster in slot 0 frees that slot. The hit keeps the new slot as
    // its own label, so the next hit on its wire, which joins through it alone, ends
    // in the same record. The hit on wire 80 moves the close time past the cluster on
    // wires 20 to 22, and the hit after it joins a cluster in the first group and
    // stands alone in the second, so the close falls at two phases of the decision.
    configure(1, 4, 2);
    clusterer_enable();
    for (int g = 0; g < 2; g++) begin
      int shift;
      shift = 120 * g;
      base  = 14000 + 1000 * g;
      for (int i = 0; i < 4; i++)
        add(50 + shift, base - 100 + 10 * i, 5);
      add(20 + shift, base, 30);
      add(22 + shift, base, 31);
      add(21 + shift, base, 32);
      add(100 + shift, base + 8, 40);
      add(102 + shift, base + 8, 41);
      add(101 + shift, base + 8, 42);
      add(49 + shift, base + 8, 50);
      add(51 + shift, base + 8, 51);
      add(80 + shift, base + 9, 60);
      add((g == 0) ? 100 + shift : 90 + shift, base + 9, 61);
      add(50 + shift, base + 9, 52);
      add(50 + shift, base + 13, 53);
      expect_record("closed before the decision merge", make_record(93, 3, 20 + shift, 22 + shift, base, 0));
      expect_record("joined through ring slot 4", make_record(206, 4, 49 + shift, 51 + shift, base + 8, 5));
    end
    expect_record("joined by a core hit", make_record(184, 4, 100, 102, 14008, 1));
    expect_record("left alone", make_record(123, 3, 220, 222, 15008, 0));
    send_scenario();
    checkpoint("slot freed beside a decision");

    // A border hit in ring slot 4 of wire 60 is labeled by the core hit on wire 61,
    // whose wire 62 neighbors are out of its reach. The next core hit on wire 61 must
    // find it labeled, or it would add its charge a second time. Slots 6 and 7 of
    // wire 60 stay empty, so they differ from slot 4 in the same word pair.
    configure(1, 2, 3);
    clusterer_enable();
    base = 1000;
    for (int i = 0; i < 4; i++)
      add(60, base - 100 + 10 * i, 1);
    add(60, base, 10);
    add(62, base, 20);
    add(62, base, 30);
    add(61, base, 40);
    add(61, base, 50);
    expect_record("border hit labeled once", make_record(150, 5, 60, 62, base, 0));
    send_scenario();
    checkpoint("border hit in ring slot 4");
  endtask

  // ==========================================================================
  // Run: review (cases of the design review)
  // ==========================================================================
  task automatic run_review();
    int base;
    int received;
    int trunk_end;

    // track promoting hits in consecutive probes
    configure(1, 10, 2);
    clusterer_enable();
    add(10, 100, 100);
    add(11, 101, 200);
    add(12, 102, 300);
    add(13, 103, 400);
    expect_record("track of consecutive promotions", make_record(1000, 4, 10, 13, 100, 3));
    send_scenario();
    checkpoint("track");

    // border hit between two clusters promoted 255 ticks later
    configure(2, 255, 3);
    clusterer_enable();
    add(300, 600, 50);
    add(301, 600, 50);
    add(302, 600, 50);
    add(300, 601, 50);
    expect_record("early cluster", make_record(200, 4, 300, 302, 600, 1));
    add(46, 990, 10);
    add(47, 992, 10);
    add(48, 994, 10);
    add(49, 996, 10);
    add(50, 999, 10);
    add(50, 1000, 10);
    add(56, 1240, 20);
    add(55, 1242, 20);
    add(57, 1244, 20);
    add(56, 1246, 20);
    add(54, 1250, 20);
    add(52, 1255, 30);
    add(52, 1510, 40);
    add(52, 1511, 1);
    expect_record("bridge", make_record(230, 13, 46, 57, 990, 255));
    send_scenario();
    checkpoint("bridge");

    // shower: probes promoting six hits in a row, then dense random showers
    configure(2, 5, 3);
    clusterer_enable();
    for (int r = 0; r < 3; r++) begin
      for (int t = 0; t < 3; t++)
        for (int g = 0; g < 4; g++) begin
          add(50 + 100 * g + r, 1000 + 100 * r + t, 100 + g);
          add(54 + 100 * g + r, 1000 + 100 * r + t, 200 + g);
        end
      for (int g = 0; g < 4; g++)
        add(52 + 100 * g + r, 1003 + 100 * r, 1000);
    end
    sort_scenario();
    send_scenario();
    checkpoint("shower of six-fold promotions");

    configure(2, 8, 3);
    clusterer_enable();
    seed_random(32'h5EED_0003);
    make_shower(200, 100, 130, 20000, 80);
    make_shower(200, 200, 230, 20010, 80, 1'b1);
    send_scenario();
    checkpoint("shower threshold 3");

    configure(2, 12, 7);
    clusterer_enable();
    seed_random(32'h5EED_0007);
    make_shower(230, 200, 230, 30000, 80);
    send_scenario();
    checkpoint("shower threshold 7");

    // full ring on wire 50: the replaced hit is not compared with the new one
    configure(1, 100, 10);
    clusterer_enable();
    for (int g = 0; g < 3; g++) begin
      base = 1000 + 300 * g;
      for (int i = 0; i < 8; i++)
        add(50 + 100 * g, base + i, 100 + i);
      add(51 + 100 * g, base + 8, 200);
      add(51 + 100 * g, base + 9, 200);
      add(50 + 100 * g, base + 10, 300);
    end
    expect_record("full ring", make_record(1428, 10, 50, 51, 1001, 9));
    send_scenario();
    checkpoint("full ring");

    // a hit in ring slot 7 promoted by a probe 200 ticks later
    configure(1, 255, 9);
    clusterer_enable();
    for (int i = 0; i < 8; i++)
      add(50, 3000 + i, 10 + i);
    add(51, 3100, 100);
    add(51, 3207, 200);
    expect_record("ring slot 7", make_record(108 + 300, 10, 50, 51, 3000, 207));
    send_scenario();
    checkpoint("ring slot 7");

    // promoted by one new hit and replaced by the next before its rescan
    configure(1, 50, 15);
    clusterer_enable();
    for (int g = 0; g < 3; g++) begin
      base = 2000 + 500 * g;
      add(100 + 100 * g, base, 50);
      for (int i = 1; i <= 7; i++)
        add(100 + 100 * g, base + i, 50 + i);
      for (int i = 8; i <= 14; i++)
        add(99 + 100 * g + 2 * (i % 2), base + i, 50 + i);
      add(101 + 100 * g, base + 15, 90);
      add(100 + 100 * g, base + 16, 91);
    end
    send_scenario();
    drain("replacement before rescan");
    clusterer_disable();
    wait_records(model.records.size(), 20000.0);
    received = self_test ? model.records.size() : dut_records.size();
    note($sformatf("replacement before rescan: %0d records seen, %0d in sequential order",
                   received, model.records.size()));
    if (model.free_case_b == 0)
      report_error("bench: no replacement before rescan was reached");
    check_counters("replacement before rescan", 6'b010000);
    if (!self_test && 64'(counter_value[4]) != counter_base[4] + longint'(records_total))
      report_error($sformatf("replacement before rescan: RECORDS_SENT %0d, %0d records seen",
                             counter_value[4], records_total));
    check_free_cases("replacement before rescan", 1'b0);
    model.records.delete();
    dut_records.delete();
    spi_write(REG_RECORDS_SENT, 32'd0);
    records_total   = 0;
    counter_base[4] = 0;

    // The new hit that replaces a promoted hit is alone in time, so both orders give
    // one record. First the replaced hit is labeled by the core hit that promoted it,
    // then it is promoted by a hit that is not core and starts the cluster in its rescan.
    configure(1, 10, 8);
    clusterer_enable();
    for (int g = 0; g < 3; g++) begin
      base = 1000 + 100 * g;
      for (int i = 0; i < 8; i++)
        add(100 + 100 * g, base + i, 100 + i);
      add(101 + 100 * g, base + 8, 200);
      add(100 + 100 * g, base + 19, 900 + g);
      expect_record("labeled, then replaced", make_record(1028, 9, 100 + 100 * g, 101 + 100 * g, base, 8));
    end

    // the same in ring slot 6, whose rescan is followed at once by that of slot 7
    for (int g = 0; g < 3; g++) begin
      base = 3000 + 100 * g;
      for (int i = 0; i < 6; i++)
        add(120 + 100 * g, base - 40 + i, 5);
      for (int i = 0; i < 8; i++)
        add(120 + 100 * g, base + i, 100 + i);
      add(121 + 100 * g, base + 8, 200);
      add(120 + 100 * g, base + 19, 900 + g);
      expect_record("labeled in slot 6, then replaced", make_record(1028, 9, 120 + 100 * g, 121 + 100 * g, base, 8));
    end
    send_scenario();
    if (model.free_case_b != 6)
      report_error($sformatf("bench: %0d promoted hits replaced before their rescans, 6 planned", model.free_case_b));
    checkpoint("labeled hit replaced before its rescan", 1'b0);

    // Odd groups start one new hit later, so the replaced hits are copied into
    // both rescan entries that new hits take in turn.
    configure(1, 10, 10);
    clusterer_enable();
    for (int g = 0; g < 4; g++) begin
      int wire_number;
      wire_number = 50 + 100 * ((g + 1) % 4);
      base        = 2000 + 100 * g;
      if (g % 2 == 1)
        add(380, base - 50, 5);
      add(wire_number - 1, base, 10);
      add(wire_number - 1, base, 11);
      add(wire_number, base, 300 + 50 * g);
      for (int i = 1; i < 8; i++)
        add(wire_number, base + i, 20 + i);
      add(wire_number + 1, base + 10, 40);
      add(wire_number, base + 21, 999);
      expect_record("unlabeled, then replaced", make_record(529 + 50 * g, 11, wire_number - 1, wire_number + 1, base, 10));
    end
    send_scenario();
    if (model.free_case_b != 4)
      report_error($sformatf("bench: %0d promoted hits replaced before their rescans, 4 planned", model.free_case_b));
    checkpoint("unlabeled hit replaced before its rescan", 1'b0);

    // short branches merging into a long track, then a cluster 200 wires away
    configure(1, 16, 3);
    clusterer_enable();
    base      = 6000;
    trunk_end = base + 60 * (2 * CLUSTER_SLOTS) + 40;
    for (int t = base; t <= trunk_end; t += 3)
      add(100 + (t / 3) % 2, t, 40);
    for (int b = 0; b < 2 * CLUSTER_SLOTS; b++) begin
      add(104, base + 30 + 60 * b, 20);
      add(105, base + 30 + 60 * b, 20);
      add(104, base + 31 + 60 * b, 20);
      add(105, base + 31 + 60 * b, 20);
      add(102, base + 32 + 60 * b, 20);
      add(103, base + 32 + 60 * b, 20);
      add(102, base + 33 + 60 * b, 20);
      add(103, base + 33 + 60 * b, 20);
    end
    add(300, trunk_end - 10, 500);
    add(301, trunk_end - 10, 500);
    add(300, trunk_end - 9, 500);
    add(301, trunk_end - 9, 500);
    expect_record("cluster 200 wires away", make_record(2000, 4, 300, 301, trunk_end - 10, 1));
    sort_scenario();
    send_scenario();
    if (model.table_full != 0)
      report_error("bench: merging branches should never fill the table");
    checkpoint("merging branches");

    run_replaced();
  endtask

  // ==========================================================================
  // Run: replaced (a neighbor of a rescan replaced before the rescan runs)
  // ==========================================================================
  // In each case new hit N (on wire 12 or 14) promotes P, and N+1, taken while
  // N is in flight, replaces X, the oldest hit of its wire, before the rescan
  // of P runs. N itself never reaches X.
  task automatic run_replaced();
    // X is unlabeled and the rescan of P labels it
    configure(1, 20, 9);
    clusterer_enable();
    add(10, 100, 1000);
    add(11, 101, 1);
    for (int t = 102; t <= 108; t++)
      add(10, t, 1);
    add(12, 110, 1);
    add(10, 111, 1);
    add(200, 400, 1);
    expect_record("replaced neighbor", make_record(1010, 11, 10, 12, 100, 11));
    send_scenario();
    checkpoint("replaced neighbor");

    // the same with P two wires from N and X four wires from N
    configure(2, 20, 9);
    clusterer_enable();
    add(10, 100, 1000);
    add(12, 101, 1);
    for (int t = 102; t <= 108; t++)
      add(10, t, 1);
    add(14, 110, 1);
    add(10, 111, 1);
    add(200, 400, 1);
    expect_record("replaced neighbor four wires away", make_record(1010, 11, 10, 14, 100, 11));
    send_scenario();
    checkpoint("replaced neighbor four wires away");

    // two promoted hits reach X, and the second rescan finds it labeled by the first
    configure(1, 20, 10);
    clusterer_enable();
    add(10, 100, 1000);
    add(11, 101, 1);
    add(11, 101, 2);
    for (int t = 102; t <= 108; t++)
      add(10, t, 1);
    add(12, 110, 1);
    add(10, 111, 1);
    add(200, 400, 1);
    expect_record("replaced neighbor of two rescans", make_record(1012, 12, 10, 12, 100, 11));
    send_scenario();
    checkpoint("replaced neighbor of two rescans");

    // X lies beyond the time radius of P, and no rescan takes it
    configure(1, 20, 8);
    clusterer_enable();
    add(10, 70, 1000);
    add(11, 101, 1);
    for (int t = 102; t <= 108; t++)
      add(10, t, 1);
    add(12, 110, 1);
    add(10, 111, 1);
    add(200, 400, 1);
    expect_record("replaced hit out of time", make_record(10, 10, 10, 12, 101, 10));
    send_scenario();
    checkpoint("replaced hit out of time");

    // X on wire 14 lies beyond the channel radius of P, and no rescan takes it
    configure(1, 20, 8);
    clusterer_enable();
    add(14, 100, 1000);
    for (int i = 1; i < 8; i++)
      add(14, 100 + i, 2);
    add(11, 101, 1);
    for (int t = 102; t <= 108; t++)
      add(10, t, 1);
    add(12, 110, 1);
    add(14, 111, 1);
    add(200, 400, 1);
    expect_record("replaced hit out of reach", make_record(9, 9, 10, 12, 101, 9));
    expect_record("replaced hit's wire", make_record(15, 8, 14, 14, 101, 10));
    sort_scenario();
    send_scenario();
    checkpoint("replaced hit out of reach");

    // X is core in its own cluster, and the rescan of P merges it into that of P
    configure(1, 20, 10);
    clusterer_enable();
    for (int t = 60; t <= 67; t++)
      add(13, t, 10);
    add(12, 62, 10);
    add(12, 63, 10);
    add(12, 79, 10);
    for (int i = 0; i < 3; i++)
      add(9, 80, 100);
    add(11, 99, 1000);
    add(10, 100, 2000);
    for (int t = 101; t <= 107; t++)
      add(10, t, 100);
    add(12, 110, 1);
    add(10, 111, 1);
    add(200, 400, 1);
    expect_record("replaced core neighbor", make_record(4112, 25, 9, 13, 60, 51));
    sort_scenario();
    send_scenario();
    checkpoint("replaced core neighbor");

    run_replaced_late();
  endtask

  // In the cases below the port is idle after N+1, so the last rescan of N
  // takes the probe slot right after N+1, and N+1 reports the replaced hit in
  // the lane cycle of its ring word, which may come after that issue. The
  // ring pointers are 0 after the sweep, so 2w old hits on wire 10, far in
  // time from the rest, put the replaced hit into ring word w.
  task automatic run_replaced_late();
    logic [63:0] seen[$];
    logic [63:0] sequential;
    logic [63:0] case_b;
    for (int word = 0; word < 4; word++) begin
      // X, a neighbor of P alone, is labeled by the rescan of P
      configure(1, 20, 9);
      clusterer_enable();
      for (int i = 0; i < 2 * word; i++)
        add(10, 100 + i, 1);
      add(10, 400, 1000);
      add(11, 401, 1);
      for (int t = 402; t <= 408; t++)
        add(10, t, 1);
      add(12, 410, 1);
      add(10, 411, 1);
      expect_record($sformatf("replaced neighbor, ring word %0d, last rescan first", word),
                    make_record(1010, 11, 10, 12, 400, 11));
      send_scenario();
      send_idle(46);
      add(200, 700, 1);
      send_scenario();
      checkpoint($sformatf("replaced neighbor, ring word %0d, last rescan first", word));

      // P, promoted by N alone, is replaced by N+1 and centers the rescan.
      // Specification 6.5 case b frees this rescan, so the record is that of
      // the sequential order or that of a rescan that also labels N+1.
      configure(1, 20, 10);
      clusterer_enable();
      for (int i = 0; i < 2 * word; i++)
        add(10, 100 + i, 1);
      add(11, 380, 1);
      add(11, 381, 1);
      add(10, 400, 1000);
      for (int t = 408; t <= 414; t++)
        add(10, t, 1);
      add(11, 420, 1);
      add(10, 421, 1);
      send_scenario();
      send_idle(46);
      add(9, 440, 3000);
      add(200, 700, 1);
      send_scenario();
      sequential = make_record(1010, 11, 10, 11, 380, 40);
      case_b     = make_record(1011, 12, 10, 11, 380, 41);
      if (find_record(model.records, sequential) < 0 || model.records.size() != 1)
        report_error($sformatf("bench: replaced center, ring word %0d: model gives %0d records, not the sequential one",
                               word, model.records.size()));
      drain($sformatf("replaced center, ring word %0d", word));
      clusterer_disable();
      wait_records(1, 20000.0);
      seen = self_test ? model.records : dut_records;
      if (seen.size() != 1 || (seen[0] != sequential && seen[0] != case_b))
        report_error($sformatf("replaced center, ring word %0d: %0d records, first %s, expected one, %s or %s",
                               word, seen.size(), (seen.size() > 0) ? record_text(seen[0]) : "none",
                               record_text(sequential), record_text(case_b)));
      note($sformatf("replaced center, ring word %0d: %0d records seen, first %s", word, seen.size(),
                     (seen.size() > 0) ? record_text(seen[0]) : "none"));
      if (model.free_case_b != 1)
        report_error($sformatf("bench: replaced center, ring word %0d: %0d promoted hits replaced before their rescans, 1 planned",
                               word, model.free_case_b));
      check_counters($sformatf("replaced center, ring word %0d", word), 6'b010000);
      check_free_cases($sformatf("replaced center, ring word %0d", word), 1'b0);
      model.records.delete();
      dut_records.delete();
      rebase_counters();
      check_alarm($sformatf("replaced center, ring word %0d", word));
    end
  endtask

  // ==========================================================================
  // Run: config
  // ==========================================================================
  task automatic run_config();
    logic [31:0] value;
    logic [6:0]  reset_list[16] = '{REG_ID, REG_CONTROL, REG_CHANNEL_RADIUS, REG_TIME_RADIUS,
                                    REG_CORE_THRESHOLD, REG_ENERGY_CUT, REG_BURST_WINDOW,
                                    REG_BURST_THRESHOLD, REG_IDLE_PERIOD, REG_BIST_CONTROL,
                                    REG_HITS_ACCEPTED, REG_HITS_DROPPED, REG_PROMOTIONS,
                                    REG_TABLE_FULL, REG_RECORDS_SENT, REG_BUSY_CYCLES};
    logic [6:0]  width_list[12] = '{REG_ID, REG_CONTROL, REG_CHANNEL_RADIUS, REG_TIME_RADIUS,
                                    REG_CORE_THRESHOLD, REG_ENERGY_CUT, REG_BURST_WINDOW,
                                    REG_BURST_THRESHOLD, REG_IDLE_PERIOD, 7'h0C, 7'h16, 7'h7F};

    // reset values
    foreach (reset_list[i])
      expect_register("reset", reset_list[i]);
    spi_read(REG_STATUS, value);
    if (!self_test && value !== 32'h0000_0008)
      report_error($sformatf("reset: STATUS reads 0x%08h, expected 0x00000008", value));
    spi_read(REG_BIST_RESULT, value);
    if (!self_test && value !== 32'd0)
      report_error($sformatf("reset: BIST_RESULT reads 0x%08h", value));

    // field widths, unmapped addresses, read-only registers
    spi_write(REG_ENERGY_CUT, 32'hFFFF_FFFF);
    spi_write(REG_TIME_RADIUS, 32'h0000_01AB);
    spi_write(REG_CHANNEL_RADIUS, 32'd3);
    spi_write(REG_CORE_THRESHOLD, 32'h0000_001F);
    spi_write(REG_BURST_WINDOW, 32'hFFFF_1234);
    spi_write(REG_BURST_THRESHOLD, 32'h0000_00FF);
    spi_write(REG_IDLE_PERIOD, 32'hFFFF_FFFF);
    spi_write(REG_CONTROL, 32'hFFFF_FFF8);
    spi_write(REG_ID, 32'h0000_0000);
    spi_write(7'h0C, 32'hFFFF_FFFF);
    spi_write(7'h7F, 32'hFFFF_FFFF);
    foreach (width_list[i])
      expect_register("field widths", width_list[i]);
    spi_write(REG_CHANNEL_RADIUS, 32'd0);
    expect_register("channel radius 0", REG_CHANNEL_RADIUS);

    // a written threshold of 0 acts as 1
    configure(1, 10, 0, 0, 1024, 0, 0);
    clusterer_enable();
    for (int i = 0; i < 10; i++) begin
      add(20 + 30 * i, 500 + 5 * i, 100 + i);
      add(20 + 30 * i, 501 + 5 * i, 200 + i);
    end
    sort_scenario();
    send_scenario();
    checkpoint("threshold 0");

    // radius and threshold writes while hits flow are ignored and flagged
    configure(1, 10, 3);
    clusterer_enable();
    void'(make_tracks(250, 2000, 10));
    start_background();
    #(2000.0);
    spi_write(REG_TIME_RADIUS, 32'd255);
    spi_write(REG_CHANNEL_RADIUS, 32'd2);
    spi_write(REG_CORE_THRESHOLD, 32'd1);
    spi_write(REG_BIST_CONTROL, 32'd1);
    expect_register("radius written while enabled", REG_TIME_RADIUS);
    expect_register("radius written while enabled", REG_CHANNEL_RADIUS);
    expect_register("threshold written while enabled", REG_CORE_THRESHOLD);
    expect_register("refusals flagged", REG_STATUS, 32'h3);
    expect_register("memory test refused", REG_BIST_CONTROL, 32'h0000_0301);
    wait (background_done);
    checkpoint("radius written during traffic");
    spi_write(REG_STATUS, 32'h1);
    expect_register("config_refused cleared", REG_STATUS, 32'h3);
    spi_write(REG_STATUS, 32'h2);
    expect_register("bist_refused cleared", REG_STATUS, 32'h3);
    spi_write(REG_HITS_ACCEPTED, 32'h1234_5678);
    spi_write(REG_BUSY_CYCLES, 32'h0);
    expect_register("counter cleared by a write", REG_HITS_ACCEPTED);
    expect_register("counter cleared by a write", REG_BUSY_CYCLES);
    expect_register("other counter kept", REG_PROMOTIONS);

    // disable, radius change and enable while isolated hits flow
    configure(1, 10, 3);
    clusterer_enable();
    add(20, 1000, 100);
    add(21, 1000, 100);
    add(20, 1001, 100);
    add(21, 1001, 100);
    expect_record("cluster before the radius change", make_record(400, 4, 20, 21, 1000, 1));
    send_scenario();
    drain("before the radius change");
    fork
      begin
        for (int w = 130; w <= 310; w += 3) begin
          send_hit(w, 1002, 9, 1'b0);
          if (!self_test)
            #(200.0);
        end
      end
    join_none
    #(1000.0);
    clusterer_disable();
    spi_write(REG_TIME_RADIUS, 32'd255);
    clusterer_enable();
    if (!self_test)
      #(12000.0);
    drain("after the radius change");
    check_records("closed by the disable");
    rebase_counters();
    add(340, 1240, 300);
    add(341, 1240, 300);
    add(340, 1241, 300);
    add(341, 1241, 300);
    add(20, 1250, 50);
    add(21, 1251, 50);
    add(20, 1252, 50);
    expect_record("cluster after the radius change", make_record(1200, 4, 340, 341, 1240, 1));
    send_scenario();
    checkpoint("after the radius change");
  endtask

  // ==========================================================================
  // Run: spi
  // ==========================================================================
  task automatic run_spi();
    logic [31:0] value;
    logic [31:0] previous_accepted;
    logic [31:0] previous_busy;
    logic [31:0] unused;

    // back-to-back reads, and a read right after a write
    for (int i = 0; i < 3; i++) begin
      spi_read(REG_ID, value);
      if (!self_test && value !== CHIP_ID)
        report_error($sformatf("back-to-back read %0d of ID: 0x%08h", i, value));
      spi_read(REG_TIME_RADIUS, value);
      if (!self_test && value !== 32'd16)
        report_error($sformatf("back-to-back read %0d of TIME_RADIUS: 0x%08h", i, value));
      spi_read(REG_BURST_WINDOW, value);
      if (!self_test && value !== 32'd1024)
        report_error($sformatf("back-to-back read %0d of BURST_WINDOW: 0x%08h", i, value));
    end
    for (int i = 0; i < 3; i++) begin
      spi_write(REG_IDLE_PERIOD, 32'h00A5_5A00 + 32'(i));
      expect_register("read right after a write", REG_IDLE_PERIOD);
    end

    // spi_cs_n rising 10 ns after the last edge, at several phases of clk
    for (int i = 0; i < 6; i++) begin
      #(1.3 * i);
      spi_write(REG_ENERGY_CUT, 32'h0000_0A50 + 32'(i), 10.0);
      expect_register("spi_cs_n 10 ns after the last edge", REG_ENERGY_CUT);
    end

    // frames cut by spi_cs_n, and edges after the last one
    if (!self_test) begin
      spi_partial(REG_ENERGY_CUT, 32'h0000_1111, 30);
      #(SPI_HALF);
      spi_cs_n = 1'b1;
      #(200.0);
      spi_partial(REG_ENERGY_CUT, 32'h0000_2222, 39);
      #(SPI_HALF);
      spi_cs_n = 1'b1;
      #(200.0);
      spi_partial(REG_ID, 32'd0, 12, 1'b1);
      #(SPI_HALF);
      spi_cs_n = 1'b1;
      #(200.0);
    end
    expect_register("frames cut by spi_cs_n", REG_ENERGY_CUT);
    if (!self_test)
      spi_transfer(1'b0, REG_BURST_WINDOW, 32'h0000_0777, unused, 50.0, 100.0, 6);
    model.write_register(REG_BURST_WINDOW, 32'h0000_0777);
    expect_register("edges after the last one", REG_BURST_WINDOW);

    // counter reads while hits flow
    configure(1, 16, 3);
    clusterer_enable();
    void'(make_tracks(600, 500, 16));
    start_background();
    previous_accepted = 0;
    previous_busy     = 0;
    for (int i = 0; i < 5 && !self_test; i++) begin
      spi_read(REG_HITS_ACCEPTED, value);
      if (value < previous_accepted || 64'(value) > counter_base[0] + model.accepted)
        report_error($sformatf("HITS_ACCEPTED read while counting: %0d after %0d, at most %0d",
                               value, previous_accepted, model.accepted));
      previous_accepted = value;
      spi_read(REG_BUSY_CYCLES, value);
      if (value < previous_busy || 64'(value) > counter_base[5] + model.busy_cycles)
        report_error($sformatf("BUSY_CYCLES read while counting: %0d after %0d, at most %0d",
                               value, previous_busy, model.busy_cycles));
      previous_busy = value;
    end
    if (!self_test && previous_accepted == 0)
      report_error("HITS_ACCEPTED did not move while hits flowed");
    wait (background_done);
    checkpoint("counters read while counting");

    // a frame cut by rst_n, and a frame right after it
    if (!self_test)
      spi_partial(REG_ENERGY_CUT, 32'h0000_3333, 20);
    tx_cut_allowed = 1'b1;
    rst_n = 1'b0;
    #(300.0);
    spi_cs_n = 1'b1;
    #(300.0);
    decoder_flush();
    model.chip_reset();
    foreach (counter_base[i])
      counter_base[i] = 0;
    rst_n = 1'b1;
    #(1.0);
    spi_read(REG_ENERGY_CUT, value);
    if (!self_test && value !== 32'd0)
      report_error($sformatf("frame cut by rst_n: ENERGY_CUT reads 0x%08h", value));
    spi_write(REG_ENERGY_CUT, 32'h0000_4321);
    expect_register("write after rst_n", REG_ENERGY_CUT);
    tx_cut_allowed = 1'b0;
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================
  task automatic check_quiet_outputs(string where, bit transmitter_reset);
    if (!self_test && (tx_valid !== 1'b0 || tx_first !== 1'b0 || tx_data !== 8'd0 || alarm !== 1'b0 ||
                       (transmitter_reset && tx_clk !== 1'b0)))
      report_error($sformatf("%s: outputs active in reset (tx_clk %b tx_valid %b tx_first %b tx_data %h alarm %b)",
                             where, tx_clk, tx_valid, tx_first, tx_data, alarm));
  endtask

  task automatic wait_record_start();
    if (self_test)
      return;
    fork
      @(record_started);
      #(30000.0);
    join_any
    repeat (2)
      @(negedge tx_clk);
  endtask

  task automatic send_junk_hits(int count);
    for (int i = 0; i < count; i++) begin
      int wire_number;
      int tick;
      wire_number = random_range(0, 383);
      tick        = random_range(0, WRAP - 1);
      send_hit(wire_number, tick, 5, 1'b0, 1'b0);
    end
  endtask

  // Beat 0 of the hit is sampled at the third rising edge of rx_clk after the given time.
  task automatic send_hit_third_edge(realtime after, int wire_number, int tick, int charge);
    if (!self_test) begin
      wait (beat_queue.size() == 0);
      while ($realtime < after)
        #(0.1);
      repeat (2)
        @(posedge rx_clk);
    end
    send_hit(wire_number, tick, charge, 1'b1, 1'b0);
  endtask

  // Counters frozen while the receive side is in reset; they then become the base
  task automatic check_frozen_counters(string where);
    logic [31:0] during[6];
    if (!self_test) begin
      read_counters();
      during = counter_value;
      send_junk_hits(20);
      wait_beats_sent();
      #(500.0);
      read_counters();
      foreach (during[i])
        if (counter_value[i] !== during[i])
          report_error($sformatf("%s: %s moves from %0d to %0d in reset", where, counter_name[i],
                                 during[i], counter_value[i]));
    end
    foreach (counter_base[i])
      counter_base[i] = self_test ? 0 : longint'(counter_value[i]);
    model.clear_counters();
  endtask

  task automatic run_resets();
    logic [31:0] unused;
    logic [31:0] kept[6];
    realtime     released;
    int          written;
    logic [6:0]  after_list[9] = '{REG_ENERGY_CUT, REG_ID, REG_CONTROL, REG_TIME_RADIUS,
                                   REG_HITS_ACCEPTED, REG_HITS_DROPPED, REG_PROMOTIONS,
                                   REG_RECORDS_SENT, REG_BUSY_CYCLES};

    // ---------------------------------------------------------------- rst_n
    configure(1, 16, 3);
    clusterer_enable();
    void'(make_tracks(400, 500, 16));
    start_background();
    if (!self_test)
      wait (background_sent >= 150 || background_done);
    if (!self_test)
      spi_partial(REG_ENERGY_CUT, 32'h0000_4444, 20);
    wait_record_start();
    background_stop = 1'b1;
    wait (background_done);
    tx_cut_allowed = 1'b1;
    rst_n = 1'b0;
    beat_queue.delete();
    done_times.delete();
    busy_until = 0.0;
    #(100.0);
    check_quiet_outputs("rst_n low", 1'b1);
    spi_cs_n = 1'b1;
    #(200.0);
    if (!self_test)
      spi_transfer(1'b0, REG_ENERGY_CUT, 32'h0000_5555, unused);
    send_junk_hits(20);
    wait_beats_sent();
    #(500.0);
    check_quiet_outputs("rst_n low", 1'b1);
    decoder_flush();
    check_records("records before rst_n", 1'b1);
    model.chip_reset();
    foreach (counter_base[i])
      counter_base[i] = 0;

    // a frame and a hit right after rst_n rises; the hit is dropped, since enable is 0
    rst_n = 1'b1;
    released = $realtime;
    fork
      send_hit_third_edge(released, 30, 77, 5);
    join_none
    #(2.0);
    spi_write(REG_ENERGY_CUT, 32'h0000_0123);
    tx_cut_allowed = 1'b0;
    foreach (after_list[i])
      expect_register("after rst_n", after_list[i]);
    expect_register("after rst_n", REG_STATUS, 32'h3);
    check_outputs_known("after rst_n");

    configure(1, 16, 3);
    clusterer_enable();
    void'(make_tracks(150, 2000, 16));
    send_scenario();
    checkpoint("after rst_n");

    // ---------------------------------------------------------------- PIPE_RESET
    clusterer_enable();
    void'(make_tracks(400, 6000, 16));
    start_background();
    if (!self_test)
      wait (background_sent >= 150 || background_done);
    wait_record_start();
    tx_cut_allowed = 1'b1;
    if (!self_test)
      spi_transfer(1'b0, REG_CONTROL, 32'd3, unused);
    background_stop = 1'b1;
    wait (background_done);
    wait_beats_sent();
    #(300.0);
    decoder_flush();
    check_records("records before PIPE_RESET", 1'b1);
    model.write_register(REG_CONTROL, 32'd3);
    check_quiet_outputs("PIPE_RESET", 1'b1);
    kept = counter_value;
    check_frozen_counters("PIPE_RESET");
    if (!self_test && counter_value[0] < kept[0])
      report_error($sformatf("PIPE_RESET: HITS_ACCEPTED fell from %0d to %0d", kept[0], counter_value[0]));
    check_quiet_outputs("PIPE_RESET", 1'b1);
    expect_register("PIPE_RESET", REG_CONTROL);

    // hits from the first accepted beat after the write that ends the reset
    if (!self_test)
      spi_transfer(1'b0, REG_CONTROL, 32'd1, unused, 50.0, 0.0);
    model.write_register(REG_CONTROL, 32'd1);
    released = spi_last_edge + 10.0 * clk_period;
    send_hit_third_edge(released, 150, 5000, 700);
    send_hit(151, 5001, 800);
    send_hit(151, 5002, 900);
    send_hit(150, 5003, 1000);
    tx_cut_allowed = 1'b0;
    expect_record("hits right after PIPE_RESET", make_record(3400, 4, 150, 151, 5000, 3));
    wait_sweep("after PIPE_RESET");
    void'(make_tracks(150, 6000, 16));
    send_scenario();
    checkpoint("after PIPE_RESET");

    // ---------------------------------------------------------------- RX_RESET
    clusterer_enable();
    send_hit(10, 10000, 5);
    send_hit(13, 100, 5);
    send_hit(16, 12000, 5);
    send_hit(19, 50, 5);
    add(100, 5000, 100);
    add(101, 5000, 100);
    add(100, 5001, 100);
    add(101, 5002, 100);
    add(100, 5003, 100);
    send_scenario();
    drain("before RX_RESET");

    // isolated hits at the same tick stream in while the reset is set
    fork
      begin
        for (int w = 110; w < WIRES; w += 3) begin
          send_hit(w, 5003, 9, 1'b0);
          if (!self_test)
            #(100.0);
        end
      end
    join_none
    #(1500.0);
    spi_write(REG_CONTROL, 32'd5);
    #(1000.0);
    check_frozen_counters("RX_RESET");
    spi_read(REG_STATUS, unused);
    if (!self_test && unused[3] !== 1'b1)
      report_error("RX_RESET: input FIFO not empty in reset");

    // a hit at the first accepted beat joins the cluster from before the reset
    if (!self_test)
      spi_transfer(1'b0, REG_CONTROL, 32'd1, unused, 50.0, 0.0);
    model.write_register(REG_CONTROL, 32'd1);
    released = spi_last_edge + 10.0 * clk_period;
    send_hit_third_edge(released, 102, 5010, 300);
    send_hit(102, 5011, 300);
    expect_record("cluster across RX_RESET", make_record(1100, 7, 100, 102, 5000, 11));
    void'(make_tracks(150, 6000, 16));
    send_scenario();
    checkpoint("after RX_RESET");

    // ---------------------------------------------------------------- RX_RESET with a waiting head
    // Isolated hits arrive faster than they are served, so a head hit waits for its
    // slot when RX_RESET flushes the FIFO. The hits taken are the first ones sent, as
    // many as HITS_ACCEPTED counts, and each then gets a partner on its own wire. The
    // hit that lands in FIFO entry 0, where the flush leaves the read side, is on a
    // wire of bank 1 and every other one on a wire of bank 0, so the word at the
    // FIFO's output after the flush names another slice than the head. The stream
    // starts 10 ns later against the write in each trial.
    configure(0, 50, 1);
    clusterer_enable();
    spi_write(REG_CONTROL, 32'd5);
    spi_write(REG_CONTROL, 32'd1);
    written = 0;
    for (int trial = 0; trial < 12; trial++) begin
      hit_t        stream[$];
      hit_t        hit;
      logic [31:0] accepted_start;
      logic [31:0] accepted_end;
      int          base;
      int          taken;
      int          bank_zero;
      int          bank_one;

      clusterer_disable();
      clusterer_enable("RX_RESET with a waiting head");
      base      = 8000 + 200 * trial;
      bank_zero = 0;
      bank_one  = 0;
      for (int j = 0; j < 40; j++) begin
        if ((written + j) % 16 == 0) begin
          hit.wire_number = 1 + 6 * bank_one;
          bank_one++;
        end else begin
          hit.wire_number = 6 * bank_zero;
          bank_zero++;
        end
        hit.tick   = base + j;
        hit.charge = 10 + j;
        hit.order  = j;
        stream.push_back(hit);
      end
      spi_read(REG_HITS_ACCEPTED, accepted_start);
      fork
        spi_write(REG_CONTROL, 32'd5);
        begin
          #(3100.0 + 10.0 * trial);
          foreach (stream[j])
            send_hit(stream[j].wire_number, stream[j].tick, stream[j].charge, 1'b0, 1'b0);
        end
      join
      wait_beats_sent();
      #(500.0);
      spi_read(REG_HITS_ACCEPTED, accepted_end);
      taken = self_test ? 30 : int'(accepted_end - accepted_start);
      if (taken < 1 || taken >= stream.size())
        report_error($sformatf("RX_RESET with a waiting head: %0d of %0d hits taken", taken, stream.size()));
      for (int j = 0; j < taken && j < stream.size(); j++)
        model.push_hit(stream[j].wire_number, stream[j].tick, stream[j].charge);
      if (!self_test)
        spi_transfer(1'b0, REG_CONTROL, 32'd1, unused, 50.0, 0.0);
      model.write_register(REG_CONTROL, 32'd1);
      #(20.0 * clk_period);
      written = 0;
      for (int j = 0; j < taken && j < stream.size(); j++) begin
        send_hit(stream[j].wire_number, base + 40 + j, 100 + j);
        written++;
      end
      drain("RX_RESET with a waiting head");
    end
    checkpoint("RX_RESET with a waiting head");

    // ---------------------------------------------------------------- resets in full-rate traffic
    // Hits arrive back to back while RX_RESET, then PIPE_RESET, takes effect.
    // The stream starts 10 ns later against the write in each of the three
    // trials of a reset, so that the reset meets each beat of a hit. The hits
    // cut off are lost without being counted, and HITS_DROPPED keeps its value.
    // The hits taken before RX_RESET stay in the spine, so the model gets them.
    // PIPE_RESET loses them with their clusters, and no record may leave.
    for (int trial = 0; trial < 6; trial++) begin
      hit_t        stream[$];
      hit_t        hit;
      logic [31:0] control;
      logic [31:0] accepted_start;
      logic [31:0] accepted_end;
      logic [31:0] dropped_start;
      logic [31:0] dropped_end;
      string       where;
      int          taken;
      bit          pipe;

      pipe    = trial >= 3;
      control = pipe ? 32'd3 : 32'd5;
      where   = $sformatf("%s in full-rate traffic, trial %0d", pipe ? "PIPE_RESET" : "RX_RESET", trial % 3);
      if (trial == 3)
        checkpoint("RX_RESET in full-rate traffic");
      if (pipe)
        clusterer_enable(where);
      else begin
        clusterer_disable();
        clusterer_enable(where);
      end

      for (int j = 0; j < 40; j++) begin
        hit.wire_number = 200 + 3 * j;
        hit.tick        = 11000 + 100 * trial + j;
        hit.charge      = 30 + j;
        hit.order       = j;
        stream.push_back(hit);
      end
      spi_read(REG_HITS_ACCEPTED, accepted_start);
      spi_read(REG_HITS_DROPPED, dropped_start);
      fork
        spi_write(REG_CONTROL, control);
        begin
          #(3100.0 + 10.0 * (trial % 3));
          foreach (stream[j])
            send_hit(stream[j].wire_number, stream[j].tick, stream[j].charge, 1'b0, 1'b0);
        end
      join
      wait_beats_sent();
      #(500.0);
      spi_read(REG_HITS_ACCEPTED, accepted_end);
      spi_read(REG_HITS_DROPPED, dropped_end);
      taken = self_test ? 30 : int'(accepted_end - accepted_start);
      note($sformatf("%s: %0d of %0d hits taken, HITS_DROPPED %0d before and %0d after", where, taken,
                     stream.size(), dropped_start, dropped_end));
      if (dropped_end !== dropped_start)
        report_error($sformatf("%s: HITS_DROPPED moves from %0d to %0d", where, dropped_start, dropped_end));
      if (taken < 1 || taken >= stream.size())
        report_error($sformatf("%s: %0d of %0d hits taken", where, taken, stream.size()));

      if (pipe) begin
        check_records(where, 1'b1);
        check_frozen_counters(where);
      end else begin
        for (int j = 0; j < taken && j < stream.size(); j++)
          model.push_hit(stream[j].wire_number, stream[j].tick, stream[j].charge);
      end
      if (!self_test)
        spi_transfer(1'b0, REG_CONTROL, 32'd1, unused, 50.0, 0.0);
      model.write_register(REG_CONTROL, 32'd1);
      if (pipe)
        wait_sweep(where);
      drain(where);
    end
    checkpoint("PIPE_RESET in full-rate traffic");

    // ---------------------------------------------------------------- rst_n in test mode
    // In test mode clk_rx is clk and rst_n releases every domain directly, so the
    // first beat is taken at the first clk edge after rst_n rises. rst_n and the
    // beats change at falling clk edges, half a period from the capturing edge.
    tx_cut_allowed = 1'b1;
    if (!self_test) begin
      rx_on_clk = 1'b1;
      @(negedge clk);
      test_mode = 1'b1;
      rx_valid  = 1'b0;
      repeat (4)
        @(negedge clk);
      rst_n = 1'b0;
      repeat (4)
        @(negedge clk);
      decoder_flush();
      rst_n = 1'b1;
      for (int i = 0; i < 2; i++) begin
        rx_valid = 1'b1;
        rx_first = 1'b1;
        rx_data  = {6'd9, 1'b0, 9'(60 + 7 * i)};
        @(negedge clk);
        rx_first = 1'b0;
        rx_data  = {2'd0, 14'(700 + i)};
        @(negedge clk);
        rx_data  = 16'(40 + i);
        @(negedge clk);
      end
      rx_valid = 1'b0;

      // back to functional clocking once the frame logic, clocked by clk, has
      // finished the empty frame it takes while spi_cs_n is ignored
      repeat (100)
        @(negedge clk);
      test_mode = 1'b0;
      rx_on_clk = 1'b0;
      #(20.0 * clk_period);
    end
    model.chip_reset();
    foreach (counter_base[i])
      counter_base[i] = 0;
    for (int i = 0; i < 2; i++)
      model.push_hit(60 + 7 * i, 700 + i, 40 + i, 9);
    check_counters("hits at the first clk edge after rst_n in test mode");
    check_outputs_known("after test mode");
    tx_cut_allowed = 1'b0;
  endtask

  // ==========================================================================
  // Run: idle
  // ==========================================================================
  task automatic run_idle();
    int idle;
    int base;
    int seen;

    // Burst alarm across an idle close. The first hit after the timer moves the
    // close time on by more than 32,768 ticks, so the first stamp is out of the
    // window and the count stays 1 of 2. An age read as signed would count it.
    // Each record is closed by the timer, which then stays disarmed, because
    // a firing that the model does not see would move the epochs apart.
    idle = 1000;
    configure(0, 4, 1, 0, 1024, 2, idle);
    clusterer_enable();
    alarm_held_low = 1'b1;
    send_hit(40, 6000, 30);
    send_hit(40, 6001, 31);
    drain("first stamp");
    #(2.5 * idle * clk_period);
    model.idle_fire();
    expect_record("closed by the idle timer", make_record(61, 2, 40, 40, 6000, 1));
    check_records("first stamp");
    check_alarm("first stamp");

    send_hit(60, 6100, 40);
    send_hit(60, 6101, 41);
    drain("close time moved on");
    check_alarm("close time moved on");
    #(2.5 * idle * clk_period);
    model.idle_fire();
    expect_record("closed by the next idle timer", make_record(81, 2, 60, 60, 6100, 1));
    check_records("second stamp");
    check_alarm("second stamp");
    if (model.alarm_count() != 1)
      report_error($sformatf("bench: %0d recent stamps after the idle close, 1 worked out",
                             model.alarm_count()));
    checkpoint("burst alarm across an idle close");
    alarm_held_low = 1'b0;

    // every slot open, closed by the idle timer while xoff holds the output
    idle = 3000;
    configure(0, 4, 1, 0, 1024, 0, idle);
    clusterer_enable();
    base = 3000;
    for (int i = 0; i < CLUSTER_SLOTS; i++)
      add(5 + 20 * i, base, 100 + i);
    for (int i = 0; i < CLUSTER_SLOTS; i++)
      add(5 + 20 * i, base + 1, 200 + i);
    send_scenario();
    drain("before the silence");
    xoff = 1'b1;
    seen = records_total;
    #(2.5 * idle * clk_period);
    model.idle_fire();
    #(10000.0);
    if (records_total != seen)
      report_error($sformatf("idle: %0d records sent while xoff was high", records_total - seen));
    xoff = 1'b0;
    check_records("records at the idle timer with xoff held");
    check_alarm("after the idle timer");

    // hits near the old ticks start new clusters, and a shorter silence closes nothing
    for (int i = 0; i < CLUSTER_SLOTS; i++)
      add(5 + 20 * i, base + 3, 300 + i);
    for (int i = 0; i < CLUSTER_SLOTS; i++)
      add(5 + 20 * i, base + 4, 400 + i);
    send_scenario();
    drain("after the silence");
    seen = records_total;
    #(0.5 * idle * clk_period);
    if (records_total != seen)
      report_error("idle: records closed by a silence shorter than the idle period");
    for (int i = 0; i < 4; i++)
      add(5 + 20 * i, base + 6, 500 + i);
    send_scenario();
    checkpoint("after the silence");
    configure(0, 4, 1, 0, 1024, 0, 0);
  endtask

  // ==========================================================================
  // Run: scrub
  // ==========================================================================
  task automatic run_scrub();
    int base;
    int quiet_beats;

    // three scrub passes without traffic, 1,024 cycles each
    quiet_beats = int'(3.0 * 1024.0 * clk_period / RX_PERIOD);
    configure(1, 16, 3);
    clusterer_enable();

    // Stale hits stay on wires whose words are written by probes of their neighbours;
    // four epochs later the epoch bits match again, and only the scrubber keeps them dead.
    for (int i = 0; i < 4; i++)
      send_hit(200 + 3 * i, 5000, 500);
    for (int epoch = 1; epoch <= 4; epoch++) begin
      send_hit(20, 100, 10);
      if (epoch == 2 || epoch == 4)
        for (int t = 1; t <= 3; t++)
          for (int i = 0; i < 4; i++)
            send_hit(200 + 3 * i, 5000 + t, 60 + epoch);
      for (int j = 0; j < 32; j++)
        send_hit(201 + 3 * (j % 4), 8000 + 40 * j, 20);
      send_hit(30, 12000, 10);
      if (!self_test)
        #(20000.0);
    end
    if (model.records.size() != 0)
      report_error("bench: stale hits should form no cluster");
    checkpoint("stale hits");

    // Hits written over stale ring slots of slice 0 while its scrubber walks the same
    // words. The epoch moves on by two, and a step waits for whole scrub passes
    // after the one before, so the stream pauses for them after the first step. A
    // paced stream on wire 0 then holds the scrubber at index 0 up to the second
    // step. Each index then gets six hits over stale slots 2 to 7, which hold the
    // scrubber at word 0, a hit over slot 0, four hits elsewhere and a partner at the
    // tick of slot 0. A scrub write of word 0 that is not dropped after the probe has
    // written the word would clear the hit in slot 0 and lose its record.
    configure(0, 0, 1);
    clusterer_enable();
    for (int index = 1; index <= 40; index++)
      for (int slot = 0; slot < 10; slot++)
        send_hit(6 * index, 1000 + 10 * index + slot, 10);
    drain("stale slots");
    send_hit(0, 10, 5, 1'b1, 1'b0);
    send_idle(quiet_beats);
    paced_hits = 0;
    for (int i = 0; i < 10; i++)
      send_hit(0, 11 + i, 5, 1'b1, 1'b0);
    for (int i = 10; i < 300; i++)
      send_paced(0, 11 + i, 5);
    send_paced(0, 5, 5);
    for (int index = 1; index <= 40; index++) begin
      base = 20 + 8 * index;
      for (int slot = 2; slot < 8; slot++)
        send_paced(6 * index, base + slot - 2, 7);
      send_paced(6 * index, base + 6, 100 + index);
      for (int other = 0; other < 4; other++)
        send_paced(360 + 6 * other, base + 6, 5);
      send_paced(6 * index, base + 6, 200);

      // time of the rescan
      send_idle(3);
      expect_record("hit over a stale slot", make_record(300 + index, 2, 6 * index, 6 * index, base + 6, 0));
    end
    checkpoint("hits over stale slots");

    // Fourteen hits on each wire of slice 3 up to index 56 leave ring slots 6 and 7
    // stale after two wraps, and the scrubber clears them as it walks. A hit over
    // slot 6 of each index from 46 on is then alone in time, so that its writes of
    // words 2 and 3 fall in cycles in which port A is free. The hits step through the
    // indices a little faster than the scrubber, so that one of them meets it at
    // word 3, and a scrub write of word 3 read before the probe wrote it would clear
    // that hit and lose its record. The two steps are three whole passes apart, so
    // the second is not held and finds the scrubber at the word of the first.
    configure(0, 0, 1);
    clusterer_enable();
    for (int index = 1; index <= 56; index++)
      for (int slot = 0; slot < 14; slot++)
        send_hit(6 * index + 3, 1000 + 14 * index + slot, 10);
    drain("stale slots 6 and 7");
    send_hit(381, 10, 5, 1'b1, 1'b0);
    send_idle(quiet_beats);
    send_hit(381, 5, 5, 1'b1, 1'b0);
    for (int index = 46; index <= 56; index++) begin
      base = 20 + 4 * index;
      send_hit(6 * index + 3, base, 100 + index, 1'b1, 1'b0);
      send_idle(12);
      send_hit(6 * index + 3, base, 200, 1'b1, 1'b0);
      expect_record("hit over stale slot 6",
                    make_record(300 + index, 2, 6 * index + 3, 6 * index + 3, base, 0));
    end
    checkpoint("hits over stale slot 6");
  endtask

  // ==========================================================================
  // Run: alias
  // ==========================================================================
  // A hit stored in epoch e is live again in epoch e + 4 unless the scrubber has
  // visited its word while the epoch was e + 2 or e + 3. Three steps in a row
  // leave it no time for that, unless each step waits for whole passes.
  // The five epoch cases share one run, each from a reset, since the bench
  // has room for one more run.
  task automatic run_epoch();
    run_alias();
    chip_reset();
    run_wraps();
    chip_reset();
    run_wraps_hold();
    chip_reset();
    run_idle_hold();
    chip_reset();
    run_partial();
    chip_reset();
    run_extents();
  endtask

  task automatic run_alias();
    int bait_wire;

    configure(1, 4, 3);
    clusterer_enable();

    // twelve isolated baits at tick 8000, two in each slice, in ring slots 0 to 5
    for (int k = 0; k < 12; k++) begin
      bait_wire = 10 + 31 * k;
      for (int slot = 0; slot < k % 6; slot++)
        add(bait_wire, 6000 + 100 * slot + k, 5);
      add(bait_wire, 8000, 300 + k);
    end
    sort_scenario();
    send_scenario();
    drain("alias baits");

    // four steps in consecutive hits
    send_hit(380, 7000, 5, 1'b1, 1'b0);
    send_hit(374, 6000, 5, 1'b1, 1'b0);
    send_hit(368, 5000, 5, 1'b1, 1'b0);
    send_hit(362, 4000, 5, 1'b1, 1'b0);
    wait_fifo_empty("alias steps", 100000.0);

    // A square beside each bait at its tick, 65,536 ticks later. A bait taken as a
    // neighbor joins the record and takes one promotion away.
    for (int k = 0; k < 12; k++) begin
      bait_wire = 10 + 31 * k;
      add_square(bait_wire + 1, 8000, 20 + 10 * k);
      expect_record("square beside a bait four epochs old",
                    make_record(4 * (20 + 10 * k) + 6, 4, bait_wire + 1, bait_wire + 2, 8000, 1));
    end
    sort_scenario();
    send_scenario();
    checkpoint("alias");
  endtask

  // ==========================================================================
  // Run: wraps
  // ==========================================================================
  // Three wraps about 10,000 cycles apart at the sustained rate. No step waits,
  // so no hit may be dropped.
  task automatic run_wraps();
    int hits;

    configure(1, 4, 3);
    clusterer_enable();
    scenario.delete();
    add_background(15000, 50550);
    for (int tick = 15250; tick < 50500; tick += 500)
      add_square(2 + (tick / 500 * 13) % 56, tick, 100 + (tick / 500) % 200);
    for (int wrap = 1; wrap <= 3; wrap++) begin
      add_square(58, wrap * WRAP - 1, 600 + wrap, 2);
      expect_record("square across a wrap", make_record(4 * (600 + wrap) + 6, 4, 58, 59, WRAP - 1, 2));
    end
    sort_scenario();
    hits       = scenario.size();
    paced_hits = 0;
    foreach (scenario[i])
      send_sustained(scenario[i].wire_number, scenario[i].tick, scenario[i].charge, i < 20);
    scenario.delete();
    note($sformatf("wraps: %0d hits across three wraps", hits));
    checkpoint("wraps");
  endtask

  // ==========================================================================
  // Run: wraps_hold
  // ==========================================================================
  // Four wraps within ten hits of a stream at the sustained rate. The second,
  // third and fourth steps wait for whole passes, and the FIFO drops hits of the
  // stream behind them. Every hit up to the fourth step fits in the FIFO behind
  // the second, and the hits after it are isolated and lie in one epoch, so the
  // drops change no record and no epoch.
  task automatic run_wraps_hold();
    int     bait_wire[6] = '{2, 9, 16, 23, 30, 37};
    longint accepted;
    longint dropped;
    longint promotions;
    longint busy;

    configure(1, 4, 3);
    clusterer_enable();

    // stream in epoch 0 with a bait in each slice at tick 12500
    scenario.delete();
    add_background(12000, 16376);
    for (int tick = 12250; tick < 16300; tick += 500)
      add_square(44 + (tick / 500 * 5) % 14, tick, 100 + tick / 500);
    foreach (bait_wire[k])
      add(bait_wire[k], 12500, 300 + k);

    // wraps
    add(100, WRAP + 100, 20);
    add(200, WRAP + 108, 20);
    add(300, WRAP + 116, 20);
    add(110, 2 * WRAP + 50, 20);
    add(210, 2 * WRAP + 58, 20);
    add(310, 2 * WRAP + 66, 20);
    add(120, 3 * WRAP + 20, 20);
    add(220, 3 * WRAP + 28, 20);
    add(320, 3 * WRAP + 36, 20);
    add(130, 4 * WRAP + 10, 20);
    add_background(4 * WRAP + 18, 4 * WRAP + 4800);
    sort_scenario();
    paced_hits = 0;
    foreach (scenario[i])
      send_sustained(scenario[i].wire_number, scenario[i].tick, scenario[i].charge, i < 20);
    scenario.delete();

    // squares beside the baits four epochs on, once no step is held
    wait_fifo_empty("wraps_hold", 200000.0);
    foreach (bait_wire[k]) begin
      add_square(bait_wire[k] + 1, 4 * WRAP + 12500, 400 + 10 * k);
      expect_record("square beside a bait four epochs old",
                    make_record(4 * (400 + 10 * k) + 6, 4, bait_wire[k] + 1, bait_wire[k] + 2, 12500, 1));
    end
    sort_scenario();
    send_scenario();

    // The model takes every hit, so the counts of taken and dropped hits are
    // checked by their sum and by BUSY_CYCLES.
    drain("wraps_hold");
    clusterer_disable();
    check_records("wraps_hold");
    check_counters("wraps_hold", 6'b100011);
    if (!self_test) begin
      accepted   = longint'(counter_value[0]) - counter_base[0];
      dropped    = longint'(counter_value[1]) - counter_base[1];
      promotions = longint'(counter_value[2]) - counter_base[2];
      busy       = longint'(counter_value[5]) - counter_base[5];
      note($sformatf("wraps_hold: %0d hits sent, %0d accepted, %0d dropped", model.accepted + model.dropped,
                     accepted, dropped));
      if (dropped == 0)
        report_error("wraps_hold: no hit was dropped behind a held step");
      if (accepted + dropped != model.accepted + model.dropped)
        report_error($sformatf("wraps_hold: accepted %0d + dropped %0d differs from %0d sent",
                               accepted, dropped, model.accepted + model.dropped));
      if (busy != 5 * accepted + 4 * promotions)
        report_error($sformatf("wraps_hold: BUSY_CYCLES %0d for %0d hits and %0d promotions",
                               busy, accepted, promotions));
    end
    check_free_cases("wraps_hold", 1'b1);
    check_alarm("wraps_hold");
    rebase_counters();
  endtask

  // ==========================================================================
  // Run: idle_hold
  // ==========================================================================
  // A second step within one pass is held for longer than the idle period. The
  // timer must wait, or it would close the square before the held hit joins it.
  task automatic run_idle_hold();
    int          idle;
    longint      taken;
    logic [31:0] value;

    idle = 200;
    configure(1, 8, 3, 0, 1024, 0, idle);
    clusterer_enable();

    // first step, a square, then a second step whose hits join the square
    send_hit(300, 16000, 5, 1'b1, 1'b0);
    send_hit(306, 10, 6, 1'b1, 1'b0);
    send_hit(100, 16380, 10, 1'b1, 1'b0);
    send_hit(101, 16380, 11, 1'b1, 1'b0);
    send_hit(100, 16381, 12, 1'b1, 1'b0);
    send_hit(101, 16381, 13, 1'b1, 1'b0);
    taken = model.accepted;
    send_hit(100, 1, 14, 1'b1, 1'b0);
    send_hit(101, 2, 15, 1'b1, 1'b0);
    send_hit(100, 3, 16, 1'b1, 1'b0);

    // HITS_ACCEPTED is taken about 250 cycles after the first step, well within the hold
    wait_beats_sent();
    spi_read(REG_HITS_ACCEPTED, value);
    if (!self_test && 64'(value) != counter_base[0] + taken)
      report_error($sformatf("idle_hold: HITS_ACCEPTED %0d during the hold, expected %0d",
                             value, counter_base[0] + taken));

    drain("idle_hold");
    #(2.5 * idle * clk_period);
    model.idle_fire();
    expect_record("joined across a held step", make_record(91, 7, 100, 101, 16380, 7));
    check_records("closed by the idle timer after the hold");
    checkpoint("idle_hold");
    configure(1, 8, 3, 0, 1024, 0, 0);
  endtask

  // ==========================================================================
  // Run: partial
  // ==========================================================================
  // A step waits for a whole pass begun after the step before, not for the
  // next wrap. The hits sent behind the enable write are taken as the sweep
  // ends, when every walk starts at word 0, so the second step waits about
  // 2,048 cycles with no traffic, and a wrap alone would let it go at about
  // 1,024. A square sent at about 1,560 cycles finds the FIFO full behind the
  // held step and must be dropped, and it makes a record if the step has gone.
  task automatic run_partial();
    int fillers;

    configure(1, 16, 3);
    spi_write(REG_CONTROL, 32'd1);

    // a square in epoch 0, then two steps queued behind the sweep
    add_square(100, 9000, 50);
    expect_record("square before the steps", make_record(4 * 50 + 6, 4, 100, 101, 9000, 1));
    foreach (scenario[i])
      send_hit(scenario[i].wire_number, scenario[i].tick, scenario[i].charge, 1'b1, 1'b0);
    scenario.delete();
    send_hit(200, 100, 60, 1'b1, 1'b0);
    send_hit(210, 50, 61, 1'b1, 1'b0);

    // The FIFO holds 16 hits, the held step and the first 15 isolated hits.
    #(400.0 * clk_period);
    fillers = 18;
    for (int i = 0; i < fillers; i++)
      send_hit(40 + 17 * i, 1000 + 20 * i, 70 + i, i < 15, 1'b0);
    model.add_dropped(fillers - 15);

    // square halfway between the wrap and the end of the whole pass
    #(1400.0 * clk_period);
    send_hit(30, 2000, 90, 1'b0, 1'b0);
    send_hit(31, 2000, 91, 1'b0, 1'b0);
    send_hit(30, 2001, 92, 1'b0, 1'b0);
    send_hit(31, 2001, 93, 1'b0, 1'b0);
    model.add_dropped(4);
    checkpoint("partial");
  endtask

  // ==========================================================================
  // Run: extents
  // ==========================================================================
  // A cluster longer than 32,767 ticks keeps the tick of its earliest hit, and a
  // root whose last tick lies more than 32,767 ticks past the close limit of a
  // stopped close time stays open for the hit that joins it.
  task automatic run_extents();
    logic [63:0] long_record;
    logic [63:0] late_record;
    int          tick;

    // 420 hits on wire 100, 100 ticks apart across two wraps
    configure(0, 255, 1);
    clusterer_enable();
    for (int i = 0; i < 420; i++) begin
      tick = 1000 + 100 * i;
      send_hit(100, tick, 100);
      if (tick % WRAP < 100)
        wait_fifo_empty("long cluster step", 100000.0);
    end
    long_record = make_record(42000, 255, 100, 100, 1000, 255);
    expect_record("cluster of 41,900 ticks", long_record);
    drain("long cluster");
    clusterer_disable();
    expect_seen("long cluster", long_record);
    check_records("long cluster");
    check_counters("long cluster");
    check_free_cases("long cluster", 1'b1);

    // Under xoff eight pairs fill the record FIFO and the ninth waits to close, so
    // the close time stops at the hit that steps the epoch. The late pair is taken
    // two epochs on, 32,766 ticks past that hit.
    configure(1, 255, 1);
    clusterer_enable();
    xoff = 1'b1;
    for (int pair = 1; pair <= 9; pair++) begin
      send_hit(10 * pair, 1000 * pair, 10 * pair);
      send_hit(10 * pair + 1, 1000 * pair, 10 * pair + 1);
      expect_record("pair", make_record(20 * pair + 1, 2, 10 * pair, 10 * pair + 1, 1000 * pair, 0));
    end
    send_hit(150, 0, 5);
    send_hit(300, WRAP - 1, 7);
    send_hit(200, WRAP - 2, 100);
    send_hit(201, WRAP - 2, 200);
    wait_fifo_empty("late pair", 100000.0);
    #(3000.0);
    if (!self_test && dut_records.size() != 0)
      report_error($sformatf("late pair: %0d records sent while xoff was high", dut_records.size()));
    xoff = 1'b0;
    wait_records(9, 20000.0);
    send_hit(202, WRAP - 2, 400);
    late_record = make_record(700, 3, 200, 202, WRAP - 2, 0);
    expect_record("late pair joined after the close time moved on", late_record);
    drain("late pair");
    clusterer_disable();
    expect_seen("late pair", late_record);
    check_records("late pair");
    check_counters("late pair");
    check_free_cases("late pair", 1'b1);
    check_alarm("extents");
  endtask

  // ==========================================================================
  // Run: output (table full, xoff, burst alarm)
  // ==========================================================================
  task automatic run_output();
    int base;
    int seen;
    int pairs;

    // more clusters open at once than the table holds
    configure(0, 4, 1, 0, 40, 3);
    clusterer_enable();
    base  = 1000;
    pairs = CLUSTER_SLOTS + 6;
    for (int i = 0; i < pairs; i++)
      add(5 + 12 * i, base, 100 + i);
    for (int i = 0; i < pairs; i++)
      add(5 + 12 * i, base + 1, 200 + i);
    send_scenario();
    drain("table full");
    if (model.table_full != 12)
      report_error($sformatf("bench: model counts %0d table-full events, 12 worked out", model.table_full));
    check_counters("table full");
    send_hit(380, base + 100, 1);
    drain("table full closes");
    check_records("table full closes");
    check_alarm("after a burst of records");
    check_free_cases("table full", 1'b1);

    // xoff raised in the middle of records
    base = 2000;
    for (int i = 0; i < 12; i++)
      add(7 + 30 * i, base, 300 + i);
    for (int i = 0; i < 12; i++)
      add(7 + 30 * i, base + 1, 400 + i);
    send_scenario();
    drain("xoff");
    send_hit(381, base + 100, 1);
    for (int pause = 0; pause < 3 && !self_test; pause++) begin
      fork
        @(record_started);
        #(20000.0);
      join_any
      repeat (3)
        @(negedge tx_clk);
      xoff = 1'b1;
      seen = records_total;
      #(3000.0);
      if (records_total - seen > 1)
        report_error($sformatf("xoff: %0d records completed while xoff was high", records_total - seen));
      if (in_record)
        report_error("xoff: a record is left unfinished");
      xoff = 1'b0;
      repeat (20)
        @(negedge tx_clk);
    end
    drain("xoff closes");
    check_records("xoff");
    check_counters("xoff");

    // While xoff is high, eight clusters fill the record FIFO and the cluster on
    // wire 300, which took slot 1 beside them and stays open a little longer, then
    // closes behind them and waits. The cluster on wire 200 closes at a later close
    // time and must leave after it although it takes the lower slot 0, while the
    // hits on wire 250 keep the table writing meanwhile.
    base = 4000;
    add(10, base, 500);
    add(300, base, 700);
    for (int i = 1; i < 8; i++)
      add(10 + 30 * i, base, 500 + i);
    add(10, base + 1, 600);
    add(300, base + 1, 701);
    for (int i = 1; i < 8; i++)
      add(10 + 30 * i, base + 1, 600 + i);
    add(300, base + 5, 702);
    add(340, base + 10, 5);
    add(345, base + 14, 5);
    add(200, base + 30, 800);
    add(200, base + 31, 801);
    for (int i = 0; i < 6; i++)
      add(250, base + 40 + i, 10 + i);
    expect_record("closed behind a full FIFO", make_record(2103, 3, 300, 300, base, 5));
    expect_record("closed later in a lower slot", make_record(1601, 2, 200, 200, base + 30, 1));
    xoff = 1'b1;
    send_scenario();
    wait_beats_sent();
    #(6000.0);
    xoff = 1'b0;
    send_hit(381, base + 100, 1);
    drain("close order");
    check_close_order("close order", make_record(2103, 3, 300, 300, base, 5),
                      make_record(1601, 2, 200, 200, base + 30, 1));
    check_records("close order");
    check_counters("close order");

    // burst alarm against its window
    base = 10000;
    for (int k = 0; k < 8; k++) begin
      send_hit(100 + 3 * k, base + 10 * k, 50);
      send_hit(100 + 3 * k, base + 10 * k + 1, 50);
      drain("alarm step");
      check_alarm($sformatf("alarm step %0d", k));
    end
    send_hit(200, base + 300, 50);
    send_hit(200, base + 301, 50);
    drain("alarm gap");
    check_alarm("alarm after a gap");
    if (model.alarm_expected())
      report_error("bench: alarm expected off after the gap");

    // threshold above 16 acts as 16
    spi_write(REG_BURST_THRESHOLD, 32'd20);
    spi_write(REG_BURST_WINDOW, 32'd400);
    base = 12000;
    for (int k = 0; k < 17; k++) begin
      send_hit(5 + 3 * k, base + 10 * k, 50);
      send_hit(5 + 3 * k, base + 10 * k + 1, 50);
      if (k == 15 || k == 16) begin
        drain("alarm saturates");
        check_alarm($sformatf("sixteen stamps, step %0d", k));
      end
    end
    if (!model.alarm_expected())
      report_error("bench: alarm expected on with sixteen stamps");
    checkpoint("output");

    // The bench has no room for another run, so the closes that wait share this one.
    chip_reset();
    run_close_wait();
  endtask

  // ==========================================================================
  // Run: close_wait (closes waiting for the record FIFO at the rated rate)
  // ==========================================================================
  // Roots that wait for room in the record FIFO must not stop the intake. Each
  // stream goes at the rated rate with twelve hits ahead, so a clusterer that
  // stalls overflows the input FIFO and splits the cluster on wire 200. In pass 0
  // one take makes twelve clusters closable and four of them wait. In pass 1 xoff
  // is held over ten clusters that close five ticks apart, until the 21st hit on
  // wire 200. Pass 2 adds a cluster on wire 100 that holds slot 0 and closes one
  // close time after cluster 8, which waits in a higher slot, and holds xoff to
  // the end. A last hit ages every stamp out of the burst window, so the alarm
  // must stay low while the four roots then waiting enter. In pass 3 xoff is held
  // over 27 clusters, so sixteen waiting roots of sixteen close times hold every
  // slot and the last three clusters meet a full table.
  task automatic run_close_wait();
    logic [63:0] track;
    logic [63:0] lower_slot;
    logic [63:0] closed[$];
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    logic [31:0] full_before;
    logic [31:0] full_after;
    int          base;
    int          tick;
    int          track_hits;
    bit          in_order;

    configure(0, 2, 1, 0);
    for (int pass = 0; pass < 3; pass++) begin
      if (pass == 2)
        configure(0, 2, 1, 0, 3, 1);
      clusterer_enable();
      spi_read(REG_HITS_DROPPED, dropped_before);
      rated_takes.delete();
      closed.delete();
      base = 1000 + 2000 * pass;

      // two-hit clusters, then the long one
      for (int k = 0; k < (pass == 0 ? 12 : 10); k++) begin
        tick = (pass == 0) ? base + 50 : base + 5 * k;
        add(10 + 3 * k, tick, 100 + 10 * pass + k);
        add(10 + 3 * k, tick, 200 + 10 * pass + k);
        closed.push_back(make_record(300 + 20 * pass + 2 * k, 2, 10 + 3 * k, 10 + 3 * k, tick, 0));
      end
      if (pass == 2)
        for (int j = 0; j < 24; j++)
          add(100, base - 4 + 2 * j, 5);
      for (int i = 0; i < 40; i++)
        add(200, base + 53 + i, 1);
      add(300, base + 150, 1);
      if (pass == 2)
        add(301, base + 200, 1);
      sort_scenario();
      track      = make_record(40, 40, 200, 200, base + 53, 39);
      lower_slot = make_record(120, 24, 100, 100, base - 4, 46);
      expect_record("one cluster on wire 200", track);
      if (pass == 2)
        expect_record("a later close in slot 0", lower_slot);

      xoff       = pass != 0;
      track_hits = 0;
      foreach (scenario[i]) begin
        send_rated(scenario[i].wire_number, scenario[i].tick, scenario[i].charge);
        if (scenario[i].wire_number == 200)
          track_hits++;
        if (track_hits == 21 && pass == 1)
          xoff = 1'b0;
      end
      scenario.delete();
      drain("close wait");
      if (pass == 2) begin
        alarm_held_low = 1'b1;
        xoff           = 1'b0;
      end

      // no drop, and records in close-time order
      if (!self_test) begin
        spi_read(REG_HITS_DROPPED, dropped_after);
        if (dropped_after != dropped_before)
          report_error($sformatf("close wait, pass %0d: %0d hits dropped at the rated rate",
                                 pass, dropped_after - dropped_before));
      end
      if (pass != 0)
        for (int k = 1; k < closed.size(); k++)
          check_close_order($sformatf("close wait, pass %0d, close time %0d", pass, k),
                            closed[k - 1], closed[k]);
      if (pass == 2)
        check_close_order("close wait, lower slot", closed[8], lower_slot);
      foreach (closed[k])
        check_close_order($sformatf("close wait, pass %0d, cluster %0d", pass, k), closed[k], track);
      checkpoint($sformatf("close wait, pass %0d", pass));
      alarm_held_low = 1'b0;
    end

    // Every slot waiting. The reference model frees a slot at its close, so this
    // pass is checked on its own, and the model paces the source only.
    clusterer_enable();
    spi_read(REG_HITS_DROPPED, dropped_before);
    spi_read(REG_TABLE_FULL, full_before);
    rated_takes.delete();
    closed.delete();
    base = 8000;
    xoff = 1'b1;
    for (int k = 0; k < 27; k++) begin
      send_rated(10 + 3 * k, base + 5 * k, 10 + k);
      send_rated(10 + 3 * k, base + 5 * k, 40 + k);
      if (k < 24)
        closed.push_back(make_record(50 + 2 * k, 2, 10 + 3 * k, 10 + 3 * k, base + 5 * k, 0));
    end
    send_rated(300, base + 300, 1);
    drain("every slot waiting");
    xoff = 1'b0;
    wait_records(closed.size(), 20000.0);
    if (!self_test) begin
      spi_read(REG_HITS_DROPPED, dropped_after);
      spi_read(REG_TABLE_FULL, full_after);
      if (dropped_after != dropped_before)
        report_error($sformatf("every slot waiting: %0d hits dropped", dropped_after - dropped_before));
      if (full_after == full_before)
        report_error("every slot waiting: no table-full event");
      in_order = dut_records.size() == closed.size();
      foreach (closed[k])
        if (in_order && dut_records[k] != closed[k])
          in_order = 1'b0;
      if (!in_order)
        report_error($sformatf("every slot waiting: %0d records seen, %0d expected in close order",
                               dut_records.size(), closed.size()));
      note($sformatf("every slot waiting: %0d records, %0d table-full events", dut_records.size(),
                     full_after - full_before));
    end
    clusterer_disable();
    #(2000.0);
    model.records.delete();
    dut_records.delete();
    rebase_counters();
  endtask

  // ==========================================================================
  // Run: alarm (pin against the count, and its delay after a register write)
  // ==========================================================================
  realtime alarm_change_time = 0.0;
  int      alarm_changes     = 0;

  always @(alarm) begin
    alarm_change_time = $realtime;
    alarm_changes++;
  end

  // The pin must settle to the model's value within 12 clk cycles of edge 40
  // of the write, with exactly one change when the value moves and none when
  // it stays.
  task automatic alarm_write(logic [6:0] address, int value, ref real worst);
    int  changes;
    bit  pin_before;
    real delay;
    pin_before = alarm;
    changes    = alarm_changes;
    spi_write(address, 32'(value));
    #(20.0 * clk_period);
    if (self_test)
      return;
    check_alarm($sformatf("alarm write 0x%02h %0d", address, value));
    changes = alarm_changes - changes;
    if (pin_before === model.alarm_expected()) begin
      if (changes != 0)
        report_error($sformatf("alarm write 0x%02h %0d: %0d changes of a pin that should hold",
                               address, value, changes));
      return;
    end
    delay = (alarm_change_time - spi_last_edge) / clk_period;
    note($sformatf("alarm write 0x%02h %0d: count %0d, alarm %b, %0.1f cycles after edge 40",
                   address, value, model.alarm_count(), alarm, delay));
    if (changes != 1)
      report_error($sformatf("alarm write 0x%02h %0d: %0d changes of the pin", address, value, changes));
    if (delay > 12.0)
      report_error($sformatf("alarm write 0x%02h %0d: pin followed %0.1f cycles after edge 40, at most 12",
                             address, value, delay));
    if (delay > worst)
      worst = delay;
  endtask

  task automatic run_alarm();
    int  wire_number;
    int  tick;
    int  most;
    int  changes;
    real worst;

    // Pairs 30 ticks apart, each closed by the next and the last by a lone hit,
    // so at most two stamps are younger than the window of 50 and the threshold
    // of 3 is never reached.
    configure(0, 2, 1, 0, 50, 3);
    clusterer_enable();
    alarm_held_low = 1'b1;
    changes        = alarm_changes;
    most           = 0;
    for (int k = 0; k < 30; k++) begin
      wire_number = 10 + 12 * k;
      tick        = 1000 + 30 * k;
      send_hit(wire_number, tick, 100 + k);
      send_hit(wire_number, tick, 200 + k);
      expect_record("alarm pair", make_record(300 + 2 * k, 2, wire_number, wire_number, tick, 0));
      #(150.0 * clk_period);
      if (model.alarm_count() > most)
        most = model.alarm_count();
    end
    send_hit(381, 1900, 7);
    drain("alarm pairs");
    if (most != 2)
      report_error($sformatf("bench: model counts at most %0d recent stamps, 2 worked out", most));
    note($sformatf("alarm pairs: %0d changes of the pin in 30 steps", alarm_changes - changes));
    if (alarm_changes != changes)
      report_error($sformatf("alarm pairs: the pin changed %0d times", alarm_changes - changes));
    checkpoint("alarm pairs");
    alarm_held_low = 1'b0;

    // Sixteen stamps 10 ticks apart, the last made by a lone hit, and a second
    // lone hit that sets the close time 20 ticks after it: ages 20 to 170.
    configure(0, 2, 1, 0, 50, 8);
    clusterer_enable();
    for (int k = 0; k < 16; k++) begin
      wire_number = 10 + 12 * k;
      tick        = 3000 + 10 * k;
      send_hit(wire_number, tick, 400 + k);
      send_hit(wire_number, tick, 500 + k);
      expect_record("alarm stamp", make_record(900 + 2 * k, 2, wire_number, wire_number, tick, 0));
    end
    send_hit(380, 3160, 7);
    send_hit(382, 3180, 9);
    drain("alarm stamps");
    if (model.stamps.size() != 16 || model.alarm_count() != 3)
      report_error($sformatf("bench: model holds %0d stamps with %0d recent, 16 and 3 worked out",
                             model.stamps.size(), model.alarm_count()));
    check_alarm("alarm stamps");

    // Windows of 95 and 85 take the count to 8 and 7, against the threshold of 8.
    // Each write starts at another phase of clk.
    worst = 0.0;
    for (int k = 0; k < 8; k++) begin
      #(1.3 * k);
      alarm_write(REG_BURST_WINDOW, (k % 2 == 0) ? 95 : 85, worst);
    end
    if (model.alarm_count() != 7)
      report_error($sformatf("bench: model counts %0d recent stamps at the window of 85, 7 worked out",
                             model.alarm_count()));
    alarm_write(REG_BURST_WINDOW, 85, worst);
    alarm_write(REG_BURST_WINDOW, 95, worst);
    alarm_write(REG_BURST_THRESHOLD, 9, worst);
    alarm_write(REG_BURST_THRESHOLD, 8, worst);
    note($sformatf("alarm writes: the pin followed at most %0.1f cycles after edge 40", worst));
    checkpoint("alarm window");

    // Sixteen stamps whose ticks are 1, 2 or 3 modulo 4, and for each stamp the
    // windows that put the window's start one or two ticks on either side of it.
    // The threshold is the model's count where the stamp is inside the window
    // and one above it where it is outside, so a start that is off by one or two
    // ticks at any stamp moves the pin.
    configure(0, 2, 1, 0, 400, 16);
    clusterer_enable();
    tick = 5001;
    for (int k = 0; k < 16; k++) begin
      wire_number = 10 + 12 * k;
      send_hit(wire_number, tick, 600 + k);
      send_hit(wire_number, tick, 700 + k);
      expect_record("alarm edge stamp", make_record(1300 + 2 * k, 2, wire_number, wire_number, tick, 0));
      tick = tick + ((k % 3 == 2) ? 6 : 9);
    end
    send_hit(380, tick + 1, 7);
    send_hit(382, tick + 21, 9);
    drain("alarm edge stamps");
    if (model.stamps.size() != 16)
      report_error($sformatf("bench: model holds %0d stamps, 16 worked out", model.stamps.size()));
    foreach (model.stamps[i]) begin
      int age;
      age = int'(16'(model.close_time - model.stamps[i]));
      if (model.stamps[i] % 4 == 0)
        report_error($sformatf("bench: stamp %0d is a multiple of 4", model.stamps[i]));
      for (int window = age - 1; window <= age + 2; window++) begin
        alarm_write(REG_BURST_WINDOW, window, worst);
        alarm_write(REG_BURST_THRESHOLD, (window > age) ? model.alarm_count() : model.alarm_count() + 1, worst);
      end
    end
    note($sformatf("alarm window edges: the pin followed at most %0.1f cycles after edge 40", worst));
    checkpoint("alarm window edges");
  endtask

  // ==========================================================================
  // Run: overflow
  // ==========================================================================
  task automatic run_overflow();
    logic [31:0] accepted;
    logic [31:0] dropped;
    int          sent;
    int          drops;

    configure(1, 16, 3);
    clusterer_enable();
    rebase_counters();

    // isolated hits back to back at the full receive rate
    sent = 0;
    for (int i = 0; i < 400; i++) begin
      send_hit((i * 7) % WIRES, 100 + 20 * i, 100, 1'b0, 1'b0);
      sent++;
    end
    wait_beats_sent();
    #(4000.0);
    drain("overflow");
    if (!self_test) begin
      spi_read(REG_HITS_ACCEPTED, accepted);
      spi_read(REG_HITS_DROPPED, dropped);
      note($sformatf("overflow: %0d sent, %0d accepted, %0d dropped", sent, accepted, dropped));
      if (64'(accepted) + 64'(dropped) != counter_base[0] + counter_base[1] + 64'(sent))
        report_error($sformatf("overflow: accepted %0d + dropped %0d differs from %0d sent",
                               64'(accepted) - counter_base[0], 64'(dropped) - counter_base[1], sent));
      if (64'(dropped) == counter_base[1])
        report_error("overflow: no hit was dropped");
    end
    rebase_counters();
    if (!self_test && 64'(counter_value[5]) != 5 * 64'(counter_value[0]))
      report_error($sformatf("overflow: BUSY_CYCLES %0d for %0d hits", counter_value[5], counter_value[0]));

    // partial hits, beats 0 back to back, wires out of range and stray beats
    drops = 0;
    for (int i = 0; i < 6; i++) begin
      send_beat(1'b1, 16'(20 + i));
      if (i % 2 == 1)
        send_beat(1'b0, 16'(9000));
      send_idle(2);
      send_hit(20 + 5 * i, 9000 + 40 * i, 77);
      send_idle(4);
      drops++;
    end
    for (int i = 0; i < 4; i++) begin
      send_beat(1'b1, 16'(40 + i));
      drops++;
    end
    send_hit(60, 9300, 78);
    send_idle(4);
    for (int i = 0; i < 3; i++) begin
      send_beat(1'b1, {6'd5, 1'b0, 9'(384 + 64 * i - (i == 2 ? 1 : 0))});
      send_beat(1'b0, 16'(9300));
      send_beat(1'b0, 16'(55));
      send_idle(4);
      drops++;
    end
    for (int i = 0; i < 5; i++) begin
      send_beat(1'b0, 16'h1234);
      send_idle(1);
      send_beat(1'b0, 16'h0321);
      send_idle(3);
    end
    send_hit(300, 9400, 66);
    model.add_dropped(drops);
    wait_beats_sent();
    drain("malformed beats");
    check_counters("malformed beats");

    // hits taken while disabled are dropped
    clusterer_disable();
    for (int i = 0; i < 10; i++)
      send_hit(10 + 10 * i, 9500 + 30 * i, 40);
    wait_beats_sent();
    #(3000.0);
    check_counters("while disabled");

    clusterer_enable();
    void'(make_tracks(150, 12000, 16));
    send_scenario();
    checkpoint("after overflow");
  endtask

  // ==========================================================================
  // Run: bist
  // ==========================================================================
  // Start the memory test, wait for done and read BIST_RESULT
  task automatic memory_test(string where, output logic [31:0] result);
    logic [31:0] value;
    bit          done;

    spi_write(REG_BIST_CONTROL, 32'd1);
    spi_read(REG_BIST_CONTROL, value);
    if (!self_test && value[9:8] !== 2'b01)
      report_error($sformatf("%s: BIST_CONTROL reads 0x%08h just after start", where, value));
    if (!self_test && value[0] !== 1'b0)
      report_error($sformatf("%s: start does not read 0", where));
    done = self_test;
    for (int i = 0; i < 60 && !done; i++) begin
      #(5000.0);
      spi_read(REG_BIST_CONTROL, value);
      done = value[9] && !value[8];
    end
    if (!done)
      report_error($sformatf("%s: done never set", where));
    spi_read(REG_BIST_RESULT, result);
    show_result(where, result);
  endtask

  // One line for each macro's result bit as read over SPI
  task automatic show_result(string where, logic [31:0] result);
    string text;

    text = "";
    for (int macro = 0; macro < 12; macro++)
      text = {text, $sformatf(" %0d:%s", macro, result[macro] ? "fail" : "pass")};
    note($sformatf("%s: BIST_RESULT 0x%08h,%s", where, result, text));
  endtask

  task automatic run_bist();
    logic [31:0] value;

    clusterer_enable();
    spi_write(REG_BIST_CONTROL, 32'd1);
    expect_register("memory test while enabled", REG_STATUS, 32'h3);
    expect_register("memory test while enabled", REG_BIST_CONTROL, 32'h0000_0301);
    clusterer_disable();
    spi_write(REG_STATUS, 32'h2);

    memory_test("memory test", value);
    if (!self_test && value !== 32'd0)
      report_error($sformatf("memory test: BIST_RESULT 0x%08h, failed macros", value));
    expect_register("after the memory test", REG_STATUS, 32'h3);

    // the sweep at enable clears what the march left in the state banks
    configure(1, 16, 3);
    clusterer_enable("enable after the memory test");
    void'(make_tracks(200, 100, 16));
    send_scenario();
    checkpoint("after the memory test");
  endtask

`ifdef MOBARA_MACRO_FAULTS
  // ==========================================================================
  // Run: bist_fault
  // ==========================================================================
  // One stuck read-data bit in each macro in turn, stuck at 0 in even and at 1
  // in odd macro numbers. +bist_macro=N tests macro N alone.
  task automatic run_bist_fault();
    logic [31:0] value;
    logic [31:0] expected;
    string       where;
    int          first;
    int          last;

    first = 0;
    last  = mobara_fault_pkg::MACROS - 1;
    if ($value$plusargs("bist_macro=%d", first))
      last = first;
    if (first < 0 || last >= mobara_fault_pkg::MACROS) begin
      report_error($sformatf("bench: no macro %0d", first));
      return;
    end

    // every macro must carry exactly one probe
    if (mobara_fault_pkg::strays != 0)
      report_error($sformatf("bench: %0d fault probes outside the slices", mobara_fault_pkg::strays));
    foreach (mobara_fault_pkg::probes[macro])
      if (mobara_fault_pkg::probes[macro] != 1)
        report_error($sformatf("bench: %0d fault probes in macro %0d",
                               mobara_fault_pkg::probes[macro], macro));

    for (int macro = first; macro <= last; macro++) begin
      where    = $sformatf("memory test, macro %0d stuck at %0d", macro, macro % 2);
      expected = 32'd1 << macro;
      mobara_fault_pkg::stuck_value = 1'(macro % 2);
      mobara_fault_pkg::selected    = macro;
      memory_test(where, value);
      if (!self_test && value !== expected)
        report_error($sformatf("%s: BIST_RESULT 0x%08h, expected 0x%08h", where, value, expected));
    end

    // the next start clears the flags of the last failed macro
    mobara_fault_pkg::selected = -1;
    memory_test("memory test after the faults", value);
    if (!self_test && value !== 32'd0)
      report_error($sformatf("memory test after the faults: BIST_RESULT 0x%08h", value));
    expect_register("after the memory tests", REG_STATUS, 32'h3);
  endtask

`endif

  // ==========================================================================
  // Main
  // ==========================================================================
  real watchdog_ns;

  // The reset pin and the select start released and fall 1 ns later. A
  // simulator runs an asynchronous clear only on its falling edge, so a
  // register whose clock is idle (spi_miso) would otherwise keep its power-up
  // value where the clear was low from the first step.
  initial begin
    rst_n     = 1'b1;
    rx_valid  = 1'b0;
    rx_first  = 1'b0;
    rx_data   = 16'd0;
    xoff      = 1'b0;
    spi_sclk  = 1'b0;
    spi_cs_n  = 1'b0;
    spi_mosi  = 1'b0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = 4'd0;
    #1.0;
    rst_n     = 1'b0;
    spi_cs_n  = 1'b1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", clk_period));
    self_test = $test$plusargs("selftest");
    spi_bad_mode = $test$plusargs("bad_spi_mode");
    watchdog_ns = 4.0e6;
    model = new();
    fork
      begin
        #(watchdog_ns);
        report_error($sformatf("watchdog after %0.0f ns in run %s", watchdog_ns, test_name));
        finish_run();
      end
    join_none

    #(100.0);
    chip_reset();
    rx_armed = 1'b1;
    tx_armed = 1'b1;
    case (test_name)
      "workload":   run_workload();
      "clusters":   run_clusters();
      "review":     run_review();
      "replaced":   run_replaced();
      "config":     run_config();
      "spi":        run_spi();
      "resets":     run_resets();
      "idle":       run_idle();
      "scrub":      run_scrub();
      "epoch":      run_epoch();
      "alias":      run_alias();
      "wraps":      run_wraps();
      "wraps_hold": run_wraps_hold();
      "idle_hold":  run_idle_hold();
      "partial":    run_partial();
      "extents":    run_extents();
      // The alarm cases follow the output run from a reset, because sign-off
      // takes at most twelve runs.
      "output": begin
        run_output();
        chip_reset();
        run_alarm();
      end
      "alarm":      run_alarm();
      "close_wait": run_close_wait();
      "overflow":   run_overflow();
      "bist":       run_bist();
`ifdef MOBARA_MACRO_FAULTS
      "bist_fault": run_bist_fault();
`endif
      default:      report_error($sformatf("unknown run %s", test_name));
    endcase
    check_outputs_known("end");
    if (records_cut != 0 && test_name != "resets")
      report_error($sformatf("%0d records cut", records_cut));
    finish_run();
  end

endmodule
