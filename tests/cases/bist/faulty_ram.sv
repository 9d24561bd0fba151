// ============================================================================
// faulty_ram.sv : state bank model with one stuck bit
// ============================================================================

`timescale 1ns/1ps

// Compiled in place of the kit's model of the state macro, so it takes the
// macro's name. Every copy works as the kit's behavioral core.

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  wire [31:0] core_a;
  wire [31:0] core_b;

  // ---------------------------------------------------------------------------
  // Kit core
  // ---------------------------------------------------------------------------

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (8)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_DLY       (A_DLY),
    .A_MEN       (A_MEN),
    .A_ADDR      (A_ADDR),
    .A_DIN       (A_DIN),
    .A_BM        (A_BM),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_DOUT      (core_a),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_CLK  (A_BIST_CLK),
    .B_CLK       (B_CLK),
    .B_DLY       (B_DLY),
    .B_MEN       (B_MEN),
    .B_ADDR      (B_ADDR),
    .B_DIN       (B_DIN),
    .B_BM        (B_BM),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_DOUT      (core_b),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN  (B_BIST_DIN),
    .B_BIST_BM   (B_BIST_BM),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_CLK  (B_BIST_CLK)
  );

  // ---------------------------------------------------------------------------
  // Fault settings
  // ---------------------------------------------------------------------------

  // Only the copy whose path ends in +fault_macro reads bit +fault_bit of
  // word +fault_word as +fault_value.

  bit          faulty      = 1'b0;
  int          fault_word  = 0;
  int          fault_bit   = 0;
  int          fault_value = 1;
  logic [31:0] fault_mask  = '0;

  initial begin
    string path;
    string target;

    path = $sformatf("%m");
    if ($value$plusargs("fault_macro=%s", target) && target.len() <= path.len()
        && path.substr(path.len() - target.len(), path.len() - 1) == target) begin
      void'($value$plusargs("fault_word=%d", fault_word));
      void'($value$plusargs("fault_bit=%d", fault_bit));
      void'($value$plusargs("fault_value=%d", fault_value));
      faulty     = 1'b1;
      fault_mask = 32'd1 << fault_bit;
      $display("faulty_ram: %s word %0d bit %0d stuck at %0d", path, fault_word, fault_bit, fault_value);
    end
  end

  // ---------------------------------------------------------------------------
  // Word read by each port
  // ---------------------------------------------------------------------------

  wire       a_test  = A_BIST_EN === 1'b1;
  wire       a_clock = a_test ? A_BIST_CLK : A_CLK;
  wire       a_read  = a_test ? (A_BIST_MEN && A_BIST_REN) : (A_MEN && A_REN);
  wire [7:0] a_addr  = a_test ? A_BIST_ADDR : A_ADDR;
  wire       b_test  = B_BIST_EN === 1'b1;
  wire       b_clock = b_test ? B_BIST_CLK : B_CLK;
  wire       b_read  = b_test ? (B_BIST_MEN && B_BIST_REN) : (B_MEN && B_REN);
  wire [7:0] b_addr  = b_test ? B_BIST_ADDR : B_ADDR;

  logic [7:0] a_word;
  logic [7:0] b_word;

  always @(posedge a_clock) begin
    if (a_read) begin
      a_word <= a_addr;
    end
  end

  always @(posedge b_clock) begin
    if (b_read) begin
      b_word <= b_addr;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data with the stuck bit
  // ---------------------------------------------------------------------------

  wire [31:0] stuck = fault_value != 0 ? fault_mask : 32'd0;

  assign A_DOUT = (faulty && a_word == fault_word) ? (core_a & ~fault_mask) | stuck : core_a;
  assign B_DOUT = (faulty && b_word == fault_word) ? (core_b & ~fault_mask) | stuck : core_b;

endmodule
