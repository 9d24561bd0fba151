// ============================================================================
// mobara_chip.sv : pad ring around the clusterer core
// ============================================================================

module mobara_chip (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         rx_clk,
  input  wire  [15:0] rx_data,
  input  wire         rx_valid,
  input  wire         rx_first,

  output wire         tx_clk,
  output wire  [7:0]  tx_data,
  output wire         tx_valid,
  output wire         tx_first,

  output wire         alarm,
  input  wire         xoff,

  input  wire         spi_sclk,
  input  wire         spi_cs_n,
  input  wire         spi_mosi,
  output wire         spi_miso,

  input  wire         test_mode,
  input  wire         scan_en,
  input  wire  [3:0]  scan_in,
  output wire  [3:0]  scan_out
);

  // core side of the signal pads
  logic        pad_clk;
  logic        pad_rst_n;
  logic        pad_rx_clk;
  logic [15:0] pad_rx_data;
  logic        pad_rx_valid;
  logic        pad_rx_first;
  logic        pad_tx_clk;
  logic [7:0]  pad_tx_data;
  logic        pad_tx_valid;
  logic        pad_tx_first;
  logic        pad_alarm;
  logic        pad_xoff;
  logic        pad_spi_sclk;
  logic        pad_spi_cs_n;
  logic        pad_spi_mosi;
  logic        pad_spi_miso;
  logic        pad_test_mode;
  logic        pad_scan_en;
  logic [3:0]  pad_scan_in;
  logic [3:0]  pad_scan_out;

  // ---------------------------------------------------------------------------
  // West side, south to north
  // ---------------------------------------------------------------------------

  (* keep *)
  sg13g2_IOPadIn u_pad_rx_data_0 (
    .pad (rx_data[0]),
    .p2c (pad_rx_data[0])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rx_data_1 (
    .pad (rx_data[1]),
    .p2c (pad_rx_data[1])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rx_data_2 (
    .pad (rx_data[2]),
    .p2c (pad_rx_data[2])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rx_data_3 (
    .pad (rx_data[3]),
    .p2c (pad_rx_data[3])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rx_data_4 (
    .pad (rx_data[4]),
    .p2c (pad_rx_data[4])
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_0 ();

  (* keep *)
  sg13g2_IOPadIn u_pad_rx_first (
    .pad (rx_first),
    .p2c (pad_rx_first)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rx_valid (
    .pad (rx_valid),
    .p2c (pad_rx_valid)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rx_clk (
    .pad (rx_clk),
    .p2c (pad_rx_clk)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_0 ();

  (* keep *)
  sg13g2_IOPadIn u_pad_rx_data_5 (
    .pad (rx_data[5]),
    .p2c (pad_rx_data[5])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rx_data_6 (
    .pad (rx_data[6]),
    .p2c (pad_rx_data[6])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rx_data_7 (
    .pad (rx_data[7]),
    .p2c (pad_rx_data[7])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rx_data_8 (
    .pad (rx_data[8]),
    .p2c (pad_rx_data[8])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rx_data_9 (
    .pad (rx_data[9]),
    .p2c (pad_rx_data[9])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rx_data_10 (
    .pad (rx_data[10]),
    .p2c (pad_rx_data[10])
  );

  // ---------------------------------------------------------------------------
  // North side, west to east
  // ---------------------------------------------------------------------------

  (* keep *)
  sg13g2_IOPadIn u_pad_rx_data_11 (
    .pad (rx_data[11]),
    .p2c (pad_rx_data[11])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rx_data_12 (
    .pad (rx_data[12]),
    .p2c (pad_rx_data[12])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rx_data_13 (
    .pad (rx_data[13]),
    .p2c (pad_rx_data[13])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rx_data_14 (
    .pad (rx_data[14]),
    .p2c (pad_rx_data[14])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rx_data_15 (
    .pad (rx_data[15]),
    .p2c (pad_rx_data[15])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_1 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_1 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_2 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_2 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_3 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_3 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_2 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_2 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_4 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_4 ();

  (* keep *)
  sg13g2_IOPadIn u_pad_xoff (
    .pad (xoff),
    .p2c (pad_xoff)
  );

  // ---------------------------------------------------------------------------
  // East side, south to north
  // ---------------------------------------------------------------------------

  (* keep *)
  sg13g2_IOPadOut30mA u_pad_tx_data_0 (
    .pad (tx_data[0]),
    .c2p (pad_tx_data[0])
  );

  (* keep *)
  sg13g2_IOPadOut30mA u_pad_tx_data_1 (
    .pad (tx_data[1]),
    .c2p (pad_tx_data[1])
  );

  (* keep *)
  sg13g2_IOPadOut30mA u_pad_tx_data_2 (
    .pad (tx_data[2]),
    .c2p (pad_tx_data[2])
  );

  (* keep *)
  sg13g2_IOPadOut30mA u_pad_tx_data_3 (
    .pad (tx_data[3]),
    .c2p (pad_tx_data[3])
  );

  (* keep *)
  sg13g2_IOPadOut30mA u_pad_tx_first (
    .pad (tx_first),
    .c2p (pad_tx_first)
  );

  (* keep *)
  sg13g2_IOPadOut30mA u_pad_tx_clk (
    .pad (tx_clk),
    .c2p (pad_tx_clk)
  );

  (* keep *)
  sg13g2_IOPadOut30mA u_pad_tx_valid (
    .pad (tx_valid),
    .c2p (pad_tx_valid)
  );

  (* keep *)
  sg13g2_IOPadOut30mA u_pad_tx_data_4 (
    .pad (tx_data[4]),
    .c2p (pad_tx_data[4])
  );

  (* keep *)
  sg13g2_IOPadOut30mA u_pad_tx_data_5 (
    .pad (tx_data[5]),
    .c2p (pad_tx_data[5])
  );

  (* keep *)
  sg13g2_IOPadOut30mA u_pad_tx_data_6 (
    .pad (tx_data[6]),
    .c2p (pad_tx_data[6])
  );

  (* keep *)
  sg13g2_IOPadOut30mA u_pad_tx_data_7 (
    .pad (tx_data[7]),
    .c2p (pad_tx_data[7])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_5 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_5 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_3 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_3 ();

  (* keep *)
  sg13g2_IOPadOut30mA u_pad_alarm (
    .pad (alarm),
    .c2p (pad_alarm)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_6 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_6 ();

  // ---------------------------------------------------------------------------
  // South side, west to east
  // ---------------------------------------------------------------------------

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in_0 (
    .pad (scan_in[0]),
    .p2c (pad_scan_in[0])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in_1 (
    .pad (scan_in[1]),
    .p2c (pad_scan_in[1])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in_2 (
    .pad (scan_in[2]),
    .p2c (pad_scan_in[2])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in_3 (
    .pad (scan_in[3]),
    .p2c (pad_scan_in[3])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (pad_test_mode)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (pad_scan_en)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (pad_rst_n)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_7 ();

  (* keep *)
  sg13g2_IOPadIn u_pad_clk (
    .pad (clk),
    .p2c (pad_clk)
  );

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_7 ();

  (* keep *)
  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad (spi_sclk),
    .p2c (pad_spi_sclk)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (pad_spi_cs_n)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (pad_spi_mosi)
  );

  (* keep *)
  sg13g2_IOPadOut30mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (pad_spi_miso)
  );

  (* keep *)
  sg13g2_IOPadOut30mA u_pad_scan_out_0 (
    .pad (scan_out[0]),
    .c2p (pad_scan_out[0])
  );

  (* keep *)
  sg13g2_IOPadOut30mA u_pad_scan_out_1 (
    .pad (scan_out[1]),
    .c2p (pad_scan_out[1])
  );

  (* keep *)
  sg13g2_IOPadOut30mA u_pad_scan_out_2 (
    .pad (scan_out[2]),
    .c2p (pad_scan_out[2])
  );

  (* keep *)
  sg13g2_IOPadOut30mA u_pad_scan_out_3 (
    .pad (scan_out[3]),
    .c2p (pad_scan_out[3])
  );

  // ---------------------------------------------------------------------------
  // Core
  // ---------------------------------------------------------------------------

  mobara_core u_core (
    .clk       (pad_clk),
    .rst_n     (pad_rst_n),
    .rx_clk    (pad_rx_clk),
    .rx_data   (pad_rx_data),
    .rx_valid  (pad_rx_valid),
    .rx_first  (pad_rx_first),
    .tx_clk    (pad_tx_clk),
    .tx_data   (pad_tx_data),
    .tx_valid  (pad_tx_valid),
    .tx_first  (pad_tx_first),
    .alarm     (pad_alarm),
    .xoff      (pad_xoff),
    .spi_sclk  (pad_spi_sclk),
    .spi_cs_n  (pad_spi_cs_n),
    .spi_mosi  (pad_spi_mosi),
    .spi_miso  (pad_spi_miso),
    .test_mode (pad_test_mode),
    .scan_en   (pad_scan_en),
    .scan_in   (pad_scan_in),
    .scan_out  (pad_scan_out)
  );

endmodule
