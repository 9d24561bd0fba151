// ============================================================================
// mobara_rx_front.sv : receive capture and hit assembly
// ============================================================================

module mobara_rx_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        event_rst_n,

  // receive pins
  input  logic [15:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_first,

  // input FIFO write side
  output logic        fifo_write,
  output logic [40:0] fifo_data,
  input  logic        fifo_full,

  // one toggle per dropped hit
  output logic        drop_toggle
);

  localparam logic [8:0] WIRES = 9'd384;

  typedef enum logic [1:0] {
    EXPECT_FIRST  = 2'd0,
    EXPECT_TICK   = 2'd1,
    EXPECT_CHARGE = 2'd2
  } beat_state_t;

  // ---------------------------------------------------------------------------
  // Pin capture
  // ---------------------------------------------------------------------------

  logic [15:0] data_q;
  logic        valid_q;
  logic        first_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q  <= '0;
      valid_q <= 1'b0;
      first_q <= 1'b0;
    end else begin
      data_q  <= rx_data;
      valid_q <= rx_valid;
      first_q <= rx_first;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat assembly
  // ---------------------------------------------------------------------------

  beat_state_t state;
  logic [8:0]  wire_number;
  logic        wire_in_range;
  logic [5:0]  time_over_threshold;
  logic [13:0] tick;
  logic        complete;
  logic        drop;
  logic        drop_pulse;

  assign complete = valid_q && !first_q && (state == EXPECT_CHARGE);

  assign fifo_write = complete && wire_in_range && !fifo_full;
  assign fifo_data  = {wire_number, tick, data_q[11:0], time_over_threshold};

  // A beat 0 that cuts a partial hit drops it, and so does a complete hit that is refused.
  assign drop = (valid_q && first_q && (state != EXPECT_FIRST))
             || (complete && !fifo_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state               <= EXPECT_FIRST;
      wire_number         <= '0;
      wire_in_range       <= 1'b0;
      time_over_threshold <= '0;
      tick                <= '0;
    end else if (valid_q) begin
      if (first_q) begin
        state               <= EXPECT_TICK;
        wire_number         <= data_q[8:0];
        wire_in_range       <= data_q[8:0] < WIRES;
        time_over_threshold <= data_q[15:10];
      end else if (state == EXPECT_TICK) begin
        state <= EXPECT_CHARGE;
        tick  <= data_q[13:0];
      end else begin
        state <= EXPECT_FIRST;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Drop events
  // ---------------------------------------------------------------------------

  // Register the drop under rst_n before the toggle takes it. RX_RESET and
  // PIPE_RESET assert rst_n between clk edges, and a drop pulse taken while the
  // reset spreads through the beat registers and the FIFO is cleared again by
  // this register's own reset before the next edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_pulse <= 1'b0;
    end else begin
      drop_pulse <= drop;
    end
  end

  // The toggle keeps its level through RX_RESET and PIPE_RESET, because the
  // counter behind it would take a reset of the toggle for a drop.
  always_ff @(posedge clk or negedge event_rst_n) begin
    if (!event_rst_n) begin
      drop_toggle <= 1'b0;
    end else if (drop_pulse) begin
      drop_toggle <= !drop_toggle;
    end
  end

endmodule
