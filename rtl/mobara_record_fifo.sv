// ============================================================================
// mobara_record_fifo.sv : cluster records waiting for the transmitter
// ============================================================================

module mobara_record_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,

  // from the cluster table
  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,
  output logic             push_ready,

  // to the transmitter
  output logic             pop_valid,
  output logic [WIDTH-1:0] pop_data,
  input  logic             pop,

  // scan
  input  logic             test_enable
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);

  typedef logic [ADDRESS_BITS-1:0] address_t;
  typedef logic [ADDRESS_BITS:0]   count_t;

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  address_t         write_address;
  address_t         read_address;
  count_t           count;
  count_t           count_next;
  logic             push;
  logic             take;

  assign push       = push_valid && push_ready;
  assign take       = pop && pop_valid;
  assign pop_valid  = count != '0;
  assign pop_data   = storage[read_address];
  assign count_next = count + count_t'(push) - count_t'(take);

  // One gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_write;
    logic entry_clk;

    assign entry_write = push && (write_address == address_t'(entry));

    mobara_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      storage[entry] <= push_data;
    end
  end

  // push_ready is a register, low in reset, so no record is taken while the
  // FIFO is held.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      read_address  <= '0;
      count         <= '0;
      push_ready    <= 1'b0;
    end else begin
      if (push) write_address <= write_address + 1'b1;
      if (take) read_address  <= read_address + 1'b1;
      count      <= count_next;
      push_ready <= count_next != count_t'(DEPTH);
    end
  end

endmodule
