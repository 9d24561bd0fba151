// ============================================================================
// mobara_state_ram.sv : state bank macro with its capture register
// ============================================================================

module mobara_state_ram (
  input  logic        clk,

  // read port
  input  logic        read,
  input  logic [7:0]  read_address,
  output logic [31:0] capture,

  // write port
  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [31:0] write_mask,

  // memory test, reads on port A and writes on port B
  input  logic        test_enable,
  input  logic        test_read,
  input  logic        test_write,
  input  logic [7:0]  test_address,
  input  logic [31:0] test_data
);

  logic [31:0] read_data;

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read),
    .A_WEN       (1'b0),
    .A_REN       (read),
    .A_ADDR      (read_address),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (32'd0),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (test_enable),
    .A_BIST_MEN  (test_read),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (test_read),
    .A_BIST_ADDR (test_address),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write),
    .B_WEN       (write),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        (write_mask),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (test_enable),
    .B_BIST_MEN  (test_write),
    .B_BIST_WEN  (test_write),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (test_address),
    .B_BIST_DIN  (test_data),
    .B_BIST_BM   ({32{1'b1}})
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
