// ============================================================================
// rx_tick_miter.sv : receive front against a mutated copy
// ============================================================================

module rx_tick_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        event_rst_n,
  input  logic [15:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_first,
  input  logic        fifo_full
);

  // ==========================================================================
  // Reference and mutated copies
  // ==========================================================================
  logic        reference_write;
  logic [40:0] reference_data;
  logic        reference_drop;

  logic        mutant_write;
  logic [40:0] mutant_data;
  logic        mutant_drop;

  mobara_rx_front u_reference (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_rst_n (event_rst_n),
    .rx_data     (rx_data),
    .rx_valid    (rx_valid),
    .rx_first    (rx_first),
    .fifo_write  (reference_write),
    .fifo_data   (reference_data),
    .fifo_full   (fifo_full),
    .drop_toggle (reference_drop)
  );

  mobara_rx_front_mutant u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_rst_n (event_rst_n),
    .rx_data     (rx_data),
    .rx_valid    (rx_valid),
    .rx_first    (rx_first),
    .fifo_write  (mutant_write),
    .fifo_data   (mutant_data),
    .fifo_full   (fifo_full),
    .drop_toggle (mutant_drop)
  );

  // ==========================================================================
  // Properties
  // ==========================================================================
  // Both resets in the first cycle, free after it
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n && !event_rst_n);
    end
  end

  // The input FIFO loads an entry only on a write while scan_en is 0, so the
  // data counts only then.
  always_comb begin
    if (started) begin
      same_write : assert (mutant_write == reference_write);
      same_drop  : assert (mutant_drop == reference_drop);
      if (reference_write) begin
        same_data : assert (mutant_data == reference_data);
      end
    end
  end

endmodule
