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
  // Both bypasses are kept kit cells, so that synthesis adds no gate that
  // would let the raw reset reach the clears in functional mode.
  (* keep *)
  sg13g2_mux2_1 u_clear_mux (
    .A0 (rst_n),
    .A1 (test_rst_n),
    .S  (test_mode),
    .X  (clear_n)
  );

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage    <= 1'b0;
      released <= 1'b0;
    end else begin
      stage    <= 1'b1;
      released <= stage;
    end
  end

  (* keep *)
  sg13g2_mux2_1 u_release_mux (
    .A0 (released),
    .A1 (test_rst_n),
    .S  (test_mode),
    .X  (sync_rst_n)
  );

endmodule
