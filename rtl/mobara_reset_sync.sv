// ============================================================================
// mobara_reset_sync.sv : reset with asynchronous assertion, synchronous release
// ============================================================================

module mobara_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic sync_rst_n
);

  logic clear_n;
  logic stage;
  logic released;

  // The reset pin takes over in test mode so that scan controls every clear.
  assign clear_n = test_mode ? test_rst_n : rst_n;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage    <= 1'b0;
      released <= 1'b0;
    end else begin
      stage    <= 1'b1;
      released <= stage;
    end
  end

  assign sync_rst_n = test_mode ? test_rst_n : released;

endmodule
