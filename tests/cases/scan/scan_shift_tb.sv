// ============================================================================
// scan_shift_tb.sv : pattern flush through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  MAX_CHAINS = 4;
  localparam real PERIOD_NS  = 40.0;
  localparam real STROBE_NS  = 10.0;

  // ---------------------------------------------------------------------------
  // Test pins
  // ---------------------------------------------------------------------------

  logic                  clk       = 1'b0;
  logic                  rst_n     = 1'b0;
  logic                  test_mode = 1'b1;
  logic                  scan_en   = 1'b1;
  logic [MAX_CHAINS-1:0] scan_in   = '0;
  wire  [MAX_CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2.0) clk = !clk;

  // ---------------------------------------------------------------------------
  // Netlist under test, every functional input held quiet
  // ---------------------------------------------------------------------------

`ifdef SCAN_CHIP
  wire       tx_clk;
  wire [7:0] tx_data;
  wire       tx_valid;
  wire       tx_first;
  wire       alarm;
  wire       spi_miso;

  mobara_chip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rx_clk    (1'b0),
    .rx_data   (16'd0),
    .rx_valid  (1'b0),
    .rx_first  (1'b0),
    .tx_clk    (tx_clk),
    .tx_data   (tx_data),
    .tx_valid  (tx_valid),
    .tx_first  (tx_first),
    .alarm     (alarm),
    .xoff      (1'b0),
    .spi_sclk  (1'b0),
    .spi_cs_n  (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  wire        sweep_busy;
  wire        lane_valid;
  wire [1:0]  lane_nbr;
  wire [1:0]  lane_core;
  wire [1:0]  lane_prom;
  wire [1:0]  lane_labeled;
  wire [9:0]  lane_slot;
  wire [23:0] lane_charge;
  wire [31:0] lane_tick;
  wire [1:0]  lane_self;
  wire [1:0]  lane_evict;
  wire        own_ptr_valid;
  wire [2:0]  own_ptr;
  wire        bist_fail_window;
  wire        bist_fail_state;

  mobara_slice dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[0]),
    .scan_out           (scan_out[0]),
    .cfg_time_radius    (8'd0),
    .cfg_core_threshold (4'd0),
    .cfg_epoch          (2'd0),
    .sweep_start        (1'b0),
    .sweep_busy         (sweep_busy),
    .cmd_valid          (1'b0),
    .cmd_rescan         (1'b0),
    .cmd_own            (1'b0),
    .cmd_index          (6'd0),
    .cmd_tick           (16'd0),
    .cmd_epoch          (2'd0),
    .cmd_self_slot      (3'd0),
    .cmd_self_valid     (1'b0),
    .cmd_hit            (32'd0),
    .cmd_issue          (1'b0),
    .lane_valid         (lane_valid),
    .lane_nbr           (lane_nbr),
    .lane_core          (lane_core),
    .lane_prom          (lane_prom),
    .lane_labeled       (lane_labeled),
    .lane_slot          (lane_slot),
    .lane_charge        (lane_charge),
    .lane_tick          (lane_tick),
    .lane_self          (lane_self),
    .lane_evict         (lane_evict),
    .own_ptr_valid      (own_ptr_valid),
    .own_ptr            (own_ptr),
    .dec_valid          (1'b0),
    .dec_border         (1'b0),
    .dec_self           (1'b0),
    .dec_slot           (5'd0),
    .dec_core           (1'b0),
    .dec_count          (4'd0),
    .bist_en            (1'b0),
    .bist_write         (1'b0),
    .bist_read          (1'b0),
    .bist_addr          (8'd0),
    .bist_data          (1'b0),
    .bist_clear         (1'b0),
    .bist_fail_window   (bist_fail_window),
    .bist_fail_state    (bist_fail_state)
  );

  assign scan_out[MAX_CHAINS-1:1] = '0;
`endif

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  // +chains=N     chains driven from scan_in[N-1:0]
  // +flops=F      scan flip-flops in the netlist, which the chains must hold together
  // +extra=E      bits that pass the whole chain, beyond its length
  // +falling=H    falling-edge flip-flops among them, each of which shifts in
  //               the same clock cycle as the rising-edge one after it
  // +lengthI=L    optional exact length of chain I

  int chains = 1;
  int flops  = 0;
  int extra  = 100;
  int falling = 0;
  int seed   = 1;
  int cycles;
  int expected [MAX_CHAINS];

  bit   pattern [MAX_CHAINS][$];
  logic sample  [MAX_CHAINS][$];

  int measured [MAX_CHAINS];
  int total    = 0;
  int failures = 0;

  // ---------------------------------------------------------------------------
  // Delay of one chain
  // ---------------------------------------------------------------------------

  // The smallest lag at which every sample from then on repeats the pattern,
  // with at least the extra bits compared. A random pattern of that many bits
  // matches a wrong lag with negligible probability.
  function automatic int chain_delay(int chain);
    bit match;
    for (int lag = 1; lag <= cycles - extra; lag++) begin
      match = 1'b1;
      for (int k = lag; k < cycles && match; k++) begin
        if (sample[chain][k] !== logic'(pattern[chain][k - lag])) begin
          match = 1'b0;
        end
      end
      if (match) begin
        return lag;
      end
    end
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("chains=%d", chains));
    void'($value$plusargs("flops=%d", flops));
    void'($value$plusargs("extra=%d", extra));
    void'($value$plusargs("falling=%d", falling));
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < MAX_CHAINS; chain++) begin
      expected[chain] = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), expected[chain]));
    end

    if (chains < 1 || chains > MAX_CHAINS || flops < 1) begin
      $error("scan: give +chains=1..%0d and +flops=N (got %0d and %0d)", MAX_CHAINS, chains, flops);
      $finish;
    end

    // Every chain is at most all the flip-flops long.
    cycles = flops + extra;
    void'($urandom(seed));
    for (int chain = 0; chain < chains; chain++) begin
      for (int k = 0; k < cycles; k++) begin
        pattern[chain].push_back(1'($urandom_range(1, 0)));
      end
    end

    // reset, then shift mode only
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Sample k is taken after k rising edges of the pattern, and bit k is
    // then driven for the next edge. Both happen STROBE_NS before a rising
    // edge, as on a tester, because a chain may end on a falling-edge
    // flip-flop.
    @(posedge clk);
    #(PERIOD_NS - STROBE_NS);
    for (int k = 0; k < cycles; k++) begin
      for (int chain = 0; chain < chains; chain++) begin
        sample[chain].push_back(scan_out[chain]);
        scan_in[chain] = pattern[chain][k];
      end
      #(PERIOD_NS);
    end

    // ------------------------------------------------------------- results
    for (int chain = 0; chain < chains; chain++) begin
      measured[chain] = chain_delay(chain);
      if (measured[chain] < 0) begin
        $error("scan: chain %0d (scan_in[%0d] to scan_out[%0d]) repeats the pattern at no delay",
               chain, chain, chain);
        failures++;
      end else begin
        $display("scan: chain %0d from scan_in[%0d] to scan_out[%0d], delay %0d cycles, %0d bits compared",
                 chain, chain, chain, measured[chain], cycles - measured[chain]);
        total += measured[chain];
        if (expected[chain] != 0 && measured[chain] != expected[chain]) begin
          $error("scan: chain %0d is %0d flip-flops long, expected %0d",
                 chain, measured[chain], expected[chain]);
          failures++;
        end
      end
    end

    $display("scan: %0d cycles of delay in %0d chains, for %0d flip-flops in the netlist, %0d on the falling edge",
             total, chains, flops, falling);
    if (total + falling != flops) begin
      $error("scan: the chains hold %0d flip-flops, the netlist %0d", total + falling, flops);
      failures++;
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
