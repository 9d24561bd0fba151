// ============================================================================
// mobara_window_ram.sv : window bank macro with its capture register
// ============================================================================

module mobara_window_ram (
  input  logic        clk,

  // function port
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] capture,

  // memory test port
  input  logic        test_enable,
  input  logic        test_access,
  input  logic        test_write,
  input  logic        test_read,
  input  logic [7:0]  test_address,
  input  logic [63:0] test_data
);

  logic [63:0] read_data;

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (test_enable),
    .A_BIST_MEN  (test_access),
    .A_BIST_WEN  (test_write),
    .A_BIST_REN  (test_read),
    .A_BIST_ADDR (test_address),
    .A_BIST_DIN  (test_data),
    .A_BIST_BM   ({64{1'b1}})
  );

  // --------------------------------------------------------------------------
  // Capture register
  // --------------------------------------------------------------------------

  // Read data goes straight into this register in every mode, with no reset or enable,
  // because nothing may stand between the macro outputs and the capture flip-flops.
  always_ff @(posedge clk) begin
    capture <= read_data;
  end

endmodule
