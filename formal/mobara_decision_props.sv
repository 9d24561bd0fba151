// ============================================================================
// mobara_decision_props.sv : bank bound in the decision's lane cycles
// ============================================================================

module mobara_decision_props (
  input logic            clk,
  input logic            rst_n,
  input logic [8:3]      stage,
  input logic [2:0]      probe_bank,
  input logic [4:0][2:0] column_slice
);

  // Reset in the first cycle only
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Lane cycles
  logic lane_cycle;

  assign lane_cycle = |stage[6:3];

  always_ff @(posedge clk) begin
    if (started && lane_cycle) begin
      bank_in_range : assert (probe_bank <= 3'd5);
      center_bank   : assert (column_slice[2] == probe_bank);
    end
  end

endmodule

bind mobara_decision mobara_decision_props u_props (
  .clk          (clk),
  .rst_n        (rst_n),
  .stage        (stage),
  .probe_bank   (probe_bank),
  .column_slice (column_slice)
);
