// ============================================================================
// mobara_transmitter.sv : record byte serializer and forwarded clock
// ============================================================================

module mobara_transmitter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        xoff_rst_n,
  input  logic        xoff,

  // record FIFO head
  input  logic        record_valid,
  input  logic [63:0] record_data,
  output logic        record_pop,

  // transmit pins
  output logic        tx_clk,
  output logic [7:0]  tx_data,
  output logic        tx_valid,
  output logic        tx_first,

  output logic        event_record_sent
);

  localparam logic [2:0] LAST_BYTE = 3'd7;

  logic       xoff_synced;
  logic       sending;
  logic [2:0] byte_index;
  logic [2:0] next_index;
  logic       rising;
  logic       more_bytes;
  logic       start;
  logic [7:0] next_byte;

  mobara_sync u_sync_xoff (
    .clk      (clk),
    .rst_n    (xoff_rst_n),
    .data_in  (xoff),
    .data_out (xoff_synced)
  );

  // ---------------------------------------------------------------------------
  // Byte sequence
  // ---------------------------------------------------------------------------

  // Every output changes at the edge on which tx_clk rises.
  assign rising     = !tx_clk;
  assign more_bytes = sending && (byte_index != LAST_BYTE);
  assign start      = !more_bytes && record_valid && !xoff_synced;
  assign next_index = more_bytes ? byte_index + 1'b1 : 3'd0;
  assign next_byte  = record_data[8*(LAST_BYTE - next_index) +: 8];

  // The head record leaves the FIFO as its last byte goes out.
  assign record_pop        = rising && more_bytes && (next_index == LAST_BYTE);
  assign event_record_sent = record_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_clk     <= 1'b0;
      sending    <= 1'b0;
      byte_index <= '0;
      tx_data    <= '0;
      tx_valid   <= 1'b0;
      tx_first   <= 1'b0;
    end else begin
      tx_clk <= !tx_clk;

      if (rising) begin
        sending    <= more_bytes || start;
        byte_index <= next_index;
        tx_data    <= (more_bytes || start) ? next_byte : 8'd0;
        tx_valid   <= more_bytes || start;
        tx_first   <= start;
      end
    end
  end

endmodule
