// ============================================================================
// bist_fault_tb.sv : memory test over SPI, result per macro
// ============================================================================

`timescale 1ns/1ps

module bist_fault_tb;

  import mobara_pkg::*;

  localparam real CLK_PERIOD_NS    = 7.5;
  localparam real RX_PERIOD_NS     = 10.0;
  localparam real SPI_HALF_NS      = 50.0;
  localparam int  POLL_LIMIT       = 100;
  localparam int  SLICES           = 6;

  // ---------------------------------------------------------------------------
  // Chip pins
  // ---------------------------------------------------------------------------

  logic       clk      = 1'b0;
  logic       rst_n    = 1'b0;
  logic       rx_clk   = 1'b0;
  logic       spi_sclk = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  wire        spi_miso;
  wire        tx_clk;
  wire  [7:0] tx_data;
  wire        tx_valid;
  wire        tx_first;
  wire        alarm;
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
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------------
  // SPI master, mode 0
  // ---------------------------------------------------------------------------

  task automatic spi_frame(input bit read, input logic [6:0] address, input logic [31:0] data,
                           output logic [31:0] received);
    logic [47:0] frame;
    int          edges;

    edges    = read ? 48 : 40;
    frame    = read ? {1'b1, address, 40'd0} : {1'b0, address, data, 8'd0};
    received = '0;

    spi_cs_n = 1'b0;
    for (int bit_index = 0; bit_index < edges; bit_index++) begin
      spi_mosi = frame[47 - bit_index];
      #(SPI_HALF_NS);
      spi_sclk = 1'b1;
      if (read && bit_index >= 16) begin
        received = {received[30:0], spi_miso};
      end
      #(SPI_HALF_NS);
      spi_sclk = 1'b0;
    end
    #(SPI_HALF_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(4 * SPI_HALF_NS);
  endtask

  task automatic spi_write(logic [6:0] address, logic [31:0] data);
    logic [31:0] unused;
    spi_frame(1'b0, address, data, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    spi_frame(1'b1, address, 32'd0, data);
  endtask

  // ---------------------------------------------------------------------------
  // Test
  // ---------------------------------------------------------------------------

  logic [31:0] expected = 32'd0;
  logic [31:0] value;
  logic [31:0] result;
  int          polls;
  int          failures = 0;

  initial begin
    void'($value$plusargs("expect_result=%h", expected));

    // reset
    #(200.0);
    rst_n = 1'b1;
    #(50 * CLK_PERIOD_NS);

    spi_read(REG_ID, value);
    if (value !== CHIP_ID) begin
      $error("bist: ID reads 0x%08h, expected 0x%08h", value, CHIP_ID);
      failures++;
    end

    // start, then poll for done
    spi_write(REG_BIST_CONTROL, 32'h1);
    polls = 0;
    do begin
      spi_read(REG_BIST_CONTROL, value);
      polls++;
    end while (value[9] !== 1'b1 && polls < POLL_LIMIT);
    if (value[9] !== 1'b1) begin
      $error("bist: done not set after %0d polls, BIST_CONTROL 0x%08h", polls, value);
      failures++;
    end
    if (value[8] !== 1'b0) begin
      $error("bist: busy still set with done, BIST_CONTROL 0x%08h", value);
      failures++;
    end
    $display("bist: done after %0d polls at %0.1f us", polls, $realtime / 1000.0);

    // result per macro
    spi_read(REG_BIST_RESULT, result);
    $display("bist: BIST_RESULT 0x%08h, expected 0x%08h", result, expected);
    for (int slice = 0; slice < SLICES; slice++) begin
      $display("bist: slice %0d window bank %s, state bank %s", slice,
               result[slice] === 1'b0 ? "pass" : (result[slice] === 1'b1 ? "FAIL" : "unknown"),
               result[SLICES + slice] === 1'b0 ? "pass" : (result[SLICES + slice] === 1'b1 ? "FAIL" : "unknown"));
    end
    if (result !== expected) begin
      $error("bist: BIST_RESULT 0x%08h, expected 0x%08h", result, expected);
      failures++;
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(2.0e6);
    $error("bist: watchdog at %0.1f us", $realtime / 1000.0);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
