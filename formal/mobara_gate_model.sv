// ============================================================================
// mobara_gate_model.sv : the kit's clock gate, for the formal tools
// ============================================================================

module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  // The kit's latch is open while CLK is low. Every enable of the spine comes
  // from its own registers and is steady through the low phase, so a flop on
  // the falling edge holds the same value at the rising edge, and it keeps
  // the formal model free of a loop through the latch.
  logic open_gate;

  always_ff @(negedge CLK) begin
    open_gate <= GATE || SCE;
  end

  assign GCLK = CLK && open_gate;

endmodule
