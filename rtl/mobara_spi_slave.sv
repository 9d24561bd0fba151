// ============================================================================
// mobara_spi_slave.sv : SPI mode 0 slave with register handshake
// ============================================================================

module mobara_spi_slave (
  // serial side
  input  logic        spi_clk,
  input  logic        spi_rst_n,
  input  logic        test_mode,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  // register side
  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_write,
  output logic [6:0]  reg_address,
  output logic [23:0] reg_write_data,
  input  logic [31:0] reg_read_data
);

  // Rising edges counted before the edge that ends each phase
  localparam logic [5:0] ADDRESS_LAST    = 6'd7;
  localparam logic [5:0] TURNAROUND_LAST = 6'd15;
  localparam logic [5:0] WRITE_LAST      = 6'd39;
  localparam logic [5:0] FRAME_EDGES     = 6'd48;

  logic        frame_rst_n;
  logic [5:0]  bit_count;
  logic [31:0] shift;
  logic        frame_read;
  logic [6:0]  frame_address;
  logic        address_edge;
  logic        write_edge;
  logic        load_edge;
  logic        data_phase;
  logic        acknowledged;
  logic        request_toggle;
  logic        request_read;
  logic [6:0]  request_address;
  logic [23:0] request_data;
  logic        acknowledge_synced;
  logic        request_synced;
  logic        acknowledge;
  logic        request_pending;
  logic [31:0] read_hold;

  // ---------------------------------------------------------------------------
  // Frame logic
  // ---------------------------------------------------------------------------

  // Deselect clears the frame. The clock is idle low while spi_cs_n is high,
  // so the release needs no synchronizer.
  assign frame_rst_n = test_mode ? spi_rst_n : (spi_rst_n && !spi_cs_n);

  assign address_edge = bit_count == ADDRESS_LAST;
  assign write_edge   = !frame_read && (bit_count == WRITE_LAST);
  assign load_edge    = frame_read && (bit_count == TURNAROUND_LAST);
  assign data_phase   = frame_read && (bit_count > TURNAROUND_LAST) && (bit_count < FRAME_EDGES);

  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count     <= '0;
      shift         <= '0;
      frame_read    <= 1'b0;
      frame_address <= '0;
    end else begin
      if (bit_count != FRAME_EDGES) begin
        bit_count <= bit_count + 1'b1;
      end

      if (load_edge) begin
        shift <= acknowledged ? read_hold : '0;
      end else begin
        shift <= {shift[30:0], spi_mosi};
      end

      if (address_edge) begin
        frame_read    <= shift[6];
        frame_address <= {shift[5:0], spi_mosi};
      end
    end
  end

  always_ff @(negedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      spi_miso <= 1'b0;
    end else begin
      spi_miso <= data_phase && shift[31];
    end
  end

  // ---------------------------------------------------------------------------
  // Request holding registers
  // ---------------------------------------------------------------------------

  // These survive spi_cs_n, so a write whose frame ends right after its last
  // clock edge still reaches the register file. The widest writable field has
  // 24 bits, and the top byte of write data is not kept.

  always_ff @(posedge spi_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      request_toggle  <= 1'b0;
      request_read    <= 1'b0;
      request_address <= '0;
      request_data    <= '0;
    end else if (address_edge && shift[6]) begin
      request_toggle  <= !request_toggle;
      request_read    <= 1'b1;
      request_address <= {shift[5:0], spi_mosi};
    end else if (write_edge) begin
      request_toggle  <= !request_toggle;
      request_read    <= 1'b0;
      request_address <= frame_address;
      request_data    <= {shift[22:0], spi_mosi};
    end
  end

  mobara_sync u_sync_acknowledge (
    .clk      (spi_clk),
    .rst_n    (spi_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  assign acknowledged = acknowledge_synced == request_toggle;

  // ---------------------------------------------------------------------------
  // Register side
  // ---------------------------------------------------------------------------

  mobara_sync u_sync_request (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request_toggle),
    .data_out (request_synced)
  );

  assign request_pending = request_synced != acknowledge;
  assign reg_write       = request_pending && !request_read;
  assign reg_address     = request_address;
  assign reg_write_data  = request_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      read_hold   <= '0;
    end else begin
      acknowledge <= request_synced;
      if (request_pending && request_read) begin
        read_hold <= reg_read_data;
      end
    end
  end

endmodule
