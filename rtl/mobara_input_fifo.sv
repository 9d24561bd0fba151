// ============================================================================
// mobara_input_fifo.sv : asynchronous hit FIFO with Gray pointers
// ============================================================================

module mobara_input_fifo #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 41
) (
  // write side
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  // read side
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_pop,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty,

  // scan
  input  logic             test_enable
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  typedef logic [POINTER_BITS-1:0] pointer_t;

  logic [DEPTH-1:0][WIDTH-1:0] storage;

  pointer_t wr_binary;
  pointer_t wr_gray;
  pointer_t wr_binary_next;
  pointer_t wr_gray_next;
  pointer_t wr_gray_synced;
  pointer_t rd_binary;
  pointer_t rd_gray;
  pointer_t rd_binary_next;
  pointer_t rd_gray_next;
  pointer_t rd_gray_synced;
  logic     write;
  logic     wr_ready;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  assign write          = wr_en && !wr_full;
  assign wr_binary_next = wr_binary + 1'b1;
  assign wr_gray_next   = wr_binary_next ^ (wr_binary_next >> 1);
  // The FIFO reads as full while its write side is held in reset.
  assign wr_full = !wr_ready
                || (wr_gray == {~rd_gray_synced[POINTER_BITS-1 -: 2],
                                rd_gray_synced[POINTER_BITS-3:0]});

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ready  <= 1'b0;
      wr_binary <= '0;
      wr_gray   <= '0;
    end else begin
      wr_ready <= 1'b1;
      if (write) begin
        wr_binary <= wr_binary_next;
        wr_gray   <= wr_gray_next;
      end
    end
  end

  // One gate per entry, on the write clock
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_write;
    logic entry_clk;

    assign entry_write = write && (wr_binary[ADDRESS_BITS-1:0] == ADDRESS_BITS'(entry));

    mobara_clock_gate u_gate_entry (
      .clk         (wr_clk),
      .enable      (entry_write),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      storage[entry] <= wr_data;
    end
  end

  mobara_sync #(.WIDTH(POINTER_BITS)) u_sync_rd_gray (
    .clk      (wr_clk),
    .rst_n    (wr_rst_n),
    .data_in  (rd_gray),
    .data_out (rd_gray_synced)
  );

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  assign rd_binary_next = rd_binary + 1'b1;
  assign rd_gray_next   = rd_binary_next ^ (rd_binary_next >> 1);
  assign rd_empty       = rd_gray == wr_gray_synced;

  // The head word is read straight from the storage, which the writer leaves
  // alone until the read pointer has moved past it.
  assign rd_data = storage[rd_binary[ADDRESS_BITS-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (rd_pop && !rd_empty) begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_gray_next;
    end
  end

  mobara_sync #(.WIDTH(POINTER_BITS)) u_sync_wr_gray (
    .clk      (rd_clk),
    .rst_n    (rd_rst_n),
    .data_in  (wr_gray),
    .data_out (wr_gray_synced)
  );

endmodule
