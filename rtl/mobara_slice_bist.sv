// ============================================================================
// mobara_slice_bist.sv : memory test registers and compare of a slice
// ============================================================================

module mobara_slice_bist (
  input  logic        clk,
  input  logic        rst_n,

  // controller
  input  logic        bist_en,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,

  // capture registers
  input  logic [63:0] window_capture,
  input  logic [31:0] state_capture,

  // macro test pins
  output logic        test_enable,
  output logic        window_enable,
  output logic        window_write,
  output logic        window_read,
  output logic [7:0]  window_address,
  output logic        window_data,
  output logic        state_read,
  output logic        state_write,
  output logic [7:0]  state_address,
  output logic        state_data,

  // sticky results
  output logic        fail_window,
  output logic        fail_state
);

  // --------------------------------------------------------------------------
  // Command registers beside the macros
  // --------------------------------------------------------------------------

  logic clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_enable    <= 1'b0;
      window_enable  <= 1'b0;
      window_write   <= 1'b0;
      window_read    <= 1'b0;
      window_address <= 8'd0;
      window_data    <= 1'b0;
      state_read     <= 1'b0;
      state_write    <= 1'b0;
      state_address  <= 8'd0;
      state_data     <= 1'b0;
      clear          <= 1'b0;
    end else begin
      test_enable    <= bist_en;
      window_enable  <= bist_write || bist_read;
      window_write   <= bist_write;
      window_read    <= bist_read;
      window_address <= bist_addr;
      window_data    <= bist_data;
      state_read     <= bist_read;
      state_write    <= bist_write;
      state_address  <= bist_addr;
      state_data     <= bist_data;
      clear          <= bist_clear;
    end
  end

  // --------------------------------------------------------------------------
  // Expected data, two cycles behind the command
  // --------------------------------------------------------------------------

  logic check_access;
  logic check_capture;
  logic expect_access;
  logic expect_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_access   <= 1'b0;
      check_capture  <= 1'b0;
      expect_access  <= 1'b0;
      expect_capture <= 1'b0;
    end else begin
      check_access   <= window_read;
      check_capture  <= check_access;
      expect_access  <= window_data;
      expect_capture <= expect_access;
    end
  end

  // --------------------------------------------------------------------------
  // Compare and sticky flags
  // --------------------------------------------------------------------------

  logic window_match;
  logic state_match;

  assign window_match = expect_capture ? &window_capture : ~|window_capture;
  assign state_match  = expect_capture ? &state_capture : ~|state_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_window <= 1'b0;
      fail_state  <= 1'b0;
    end else if (clear) begin
      fail_window <= 1'b0;
      fail_state  <= 1'b0;
    end else if (check_capture) begin
      fail_window <= fail_window || !window_match;
      fail_state  <= fail_state || !state_match;
    end
  end

endmodule
