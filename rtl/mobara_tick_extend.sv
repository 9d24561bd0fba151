// ============================================================================
// mobara_tick_extend.sv : tick epochs and idle timer at the FIFO
// ============================================================================

module mobara_tick_extend (
  input  logic        clk,
  input  logic        rst_n,

  // configuration
  input  logic [23:0] cfg_idle_period,

  // input FIFO read side
  input  logic        fifo_empty,
  input  logic [40:0] fifo_data,
  input  logic        take,

  // decoded head hit
  output logic        head_valid,
  output logic [8:0]  head_wire,
  output logic [2:0]  head_bank,
  output logic [5:0]  head_index,
  output logic [15:0] head_tick,
  output logic [11:0] head_charge,
  output logic [5:0]  head_tot,

  // idle timer
  input  logic        quiet,
  output logic        idle_fire,
  output logic [1:0]  epoch
);

  // --------------------------------------------------------------------------
  // Head decode
  // --------------------------------------------------------------------------

  logic [8:0]  fifo_wire;
  logic [13:0] fifo_tick;
  logic [5:0]  fifo_index;
  logic [2:0]  fifo_bank;
  logic [13:0] last_tick;
  logic [1:0]  fifo_epoch;

  assign fifo_wire = fifo_data[40:32];
  assign fifo_tick = fifo_data[31:18];

  // Wire div 6 as (wire * 171) >> 10, exact for every wire below 384.
  assign fifo_index = 6'((18'(fifo_wire) * 18'd171) >> 10);
  assign fifo_bank  = 3'(fifo_wire - 9'(fifo_index) * 9'd6);

  assign fifo_epoch = (fifo_tick < last_tick) ? epoch + 2'd1 : epoch;

  // The head is decoded again after every take and every idle retirement,
  // because both change the epoch and the last tick it depends on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= !fifo_empty && !take && !idle_fire;
    end
  end

  always_ff @(posedge clk) begin
    head_wire   <= fifo_wire;
    head_bank   <= fifo_bank;
    head_index  <= fifo_index;
    head_tick   <= {fifo_epoch, fifo_tick};
    head_charge <= fifo_data[17:6];
    head_tot    <= fifo_data[5:0];
  end

  // --------------------------------------------------------------------------
  // Epoch
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch     <= 2'd0;
      last_tick <= 14'd0;
    end else if (take) begin
      epoch     <= head_tick[15:14];
      last_tick <= head_tick[13:0];
    end else if (idle_fire) begin
      epoch <= epoch + 2'd2;
    end
  end

  // --------------------------------------------------------------------------
  // Idle timer
  // --------------------------------------------------------------------------

  logic [23:0] idle_count;
  logic        idle_armed;
  logic        idle_expired;

  assign idle_expired = cfg_idle_period != 24'd0 && idle_count >= cfg_idle_period;
  assign idle_fire    = idle_armed && idle_expired && quiet && !take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= 24'd0;
      idle_armed <= 1'b0;
    end else if (take) begin
      idle_count <= 24'd0;
      idle_armed <= 1'b1;
    end else begin
      if (idle_armed && !idle_expired && idle_count != '1) begin
        idle_count <= idle_count + 24'd1;
      end
      if (idle_fire) begin
        idle_armed <= 1'b0;
      end
    end
  end

endmodule
