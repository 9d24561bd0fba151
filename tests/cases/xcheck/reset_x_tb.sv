// ============================================================================
// reset_x_tb.sv : no unknown control output after reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD_NS = 7.5;
  localparam real RX_PERIOD_NS  = 10.0;
  localparam int  SETTLE_CYCLES = 300;
  localparam int  CHECK_CYCLES  = 200;
  localparam int  SLICES        = 6;
  localparam int  SLICE_BITS    = 22;

  // ---------------------------------------------------------------------------
  // Chip pins, functional mode with quiet inputs
  // ---------------------------------------------------------------------------

  logic       clk    = 1'b0;
  logic       rst_n  = 1'b0;
  logic       rx_clk = 1'b0;
  wire        tx_clk;
  wire  [7:0] tx_data;
  wire        tx_valid;
  wire        tx_first;
  wire        alarm;
  wire        spi_miso;
  wire  [3:0] scan_out;

  always #(CLK_PERIOD_NS / 2.0) clk = !clk;
  always #(RX_PERIOD_NS / 2.0) rx_clk = !rx_clk;

  mobara_chip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rx_clk    (rx_clk),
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
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Watched controls
  // ---------------------------------------------------------------------------

  localparam string CHIP_NAMES [5] = '{"tx_clk", "tx_valid", "tx_first", "alarm", "spi_miso"};

  localparam string SLICE_NAMES [SLICE_BITS] = '{
    "lane_valid", "own_ptr_valid", "sweep_busy",
    "u_window.u_macro.A_MEN", "u_window.u_macro.A_WEN", "u_window.u_macro.A_REN",
    "u_window.u_macro.A_BIST_EN", "u_window.u_macro.A_BIST_MEN", "u_window.u_macro.A_BIST_WEN",
    "u_window.u_macro.A_BIST_REN",
    "u_state.u_macro.A_MEN", "u_state.u_macro.A_REN", "u_state.u_macro.A_BIST_EN",
    "u_state.u_macro.A_BIST_MEN", "u_state.u_macro.A_BIST_REN",
    "u_state.u_macro.B_MEN", "u_state.u_macro.B_WEN", "u_state.u_macro.B_BIST_EN",
    "u_state.u_macro.B_BIST_MEN", "u_state.u_macro.B_BIST_WEN",
    "u_state.u_macro.A_WEN", "u_state.u_macro.B_REN"
  };

  `define SLICE_CONTROLS(index) { \
    dut.u_core.u_slice``index``.lane_valid, \
    dut.u_core.u_slice``index``.own_ptr_valid, \
    dut.u_core.u_slice``index``.sweep_busy, \
    dut.u_core.u_slice``index``.u_window.u_macro.A_MEN, \
    dut.u_core.u_slice``index``.u_window.u_macro.A_WEN, \
    dut.u_core.u_slice``index``.u_window.u_macro.A_REN, \
    dut.u_core.u_slice``index``.u_window.u_macro.A_BIST_EN, \
    dut.u_core.u_slice``index``.u_window.u_macro.A_BIST_MEN, \
    dut.u_core.u_slice``index``.u_window.u_macro.A_BIST_WEN, \
    dut.u_core.u_slice``index``.u_window.u_macro.A_BIST_REN, \
    dut.u_core.u_slice``index``.u_state.u_macro.A_MEN, \
    dut.u_core.u_slice``index``.u_state.u_macro.A_REN, \
    dut.u_core.u_slice``index``.u_state.u_macro.A_BIST_EN, \
    dut.u_core.u_slice``index``.u_state.u_macro.A_BIST_MEN, \
    dut.u_core.u_slice``index``.u_state.u_macro.A_BIST_REN, \
    dut.u_core.u_slice``index``.u_state.u_macro.B_MEN, \
    dut.u_core.u_slice``index``.u_state.u_macro.B_WEN, \
    dut.u_core.u_slice``index``.u_state.u_macro.B_BIST_EN, \
    dut.u_core.u_slice``index``.u_state.u_macro.B_BIST_MEN, \
    dut.u_core.u_slice``index``.u_state.u_macro.B_BIST_WEN, \
    dut.u_core.u_slice``index``.u_state.u_macro.A_WEN, \
    dut.u_core.u_slice``index``.u_state.u_macro.B_REN }

  // Bit SLICE_BITS-1 is the first name of the list.
  wire [4:0]            chip_controls;
  wire [SLICE_BITS-1:0] slice_controls [SLICES];

  assign chip_controls     = {tx_clk, tx_valid, tx_first, alarm, spi_miso};
  assign slice_controls[0] = `SLICE_CONTROLS(0);
  assign slice_controls[1] = `SLICE_CONTROLS(1);
  assign slice_controls[2] = `SLICE_CONTROLS(2);
  assign slice_controls[3] = `SLICE_CONTROLS(3);
  assign slice_controls[4] = `SLICE_CONTROLS(4);
  assign slice_controls[5] = `SLICE_CONTROLS(5);

  `undef SLICE_CONTROLS

  // ---------------------------------------------------------------------------
  // Reset, settle, then every cycle known
  // ---------------------------------------------------------------------------

  int  unknown [string];
  int  samples = 0;

  initial begin
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);

    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      samples++;
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        if ($isunknown(chip_controls[4 - bit_index])) begin
          unknown[CHIP_NAMES[bit_index]]++;
        end
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int bit_index = 0; bit_index < SLICE_BITS; bit_index++) begin
          if ($isunknown(slice_controls[slice][SLICE_BITS - 1 - bit_index])) begin
            unknown[$sformatf("u_slice%0d.%s", slice, SLICE_NAMES[bit_index])]++;
          end
        end
      end
    end

    $display("reset_x: %0d controls sampled in %0d cycles from cycle %0d after reset",
             5 + SLICES * SLICE_BITS, samples, SETTLE_CYCLES);
    foreach (unknown[name]) begin
      $error("reset_x: %s unknown in %0d of %0d cycles", name, unknown[name], samples);
    end
    if (unknown.num() == 0) begin
      $display("reset_x: every control is 0 or 1");
      $display("BENCH PASS");
    end else begin
      $display("reset_x: %0d controls unknown", unknown.num());
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
