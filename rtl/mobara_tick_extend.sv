// ============================================================================
// mobara_tick_extend.sv : tick epochs and idle timer at the FIFO
// ============================================================================

module mobara_tick_extend (
  input  logic        clk,
  input  logic        rst_n,

  // configuration
  input  logic        cfg_enable,
  input  logic [23:0] cfg_idle_period,

  // whole scrub passes of the slices under the current epoch
  input  logic [5:0]  scrub_pass,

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
  logic        fifo_step;
  logic        step_hold;
  logic [5:0]  pass_seen;
  logic [1:0]  epoch_last;

  assign fifo_wire = fifo_data[40:32];
  assign fifo_tick = fifo_data[31:18];

  // Wire div 6 as (wire * 171) >> 10, exact for every wire below 384.
  assign fifo_index = 6'((18'(fifo_wire) * 18'd171) >> 10);
  assign fifo_bank  = 3'(fifo_wire - 9'(fifo_index) * 9'd6);

  assign fifo_step  = fifo_tick < last_tick;
  assign fifo_epoch = fifo_step ? epoch + 2'd1 : epoch;

  // A head that steps the epoch waits until every slice has scrubbed a whole
  // pass since the last step, so that no stale hit lives to see its epoch bits
  // come round again. In the cycle after a step the passes seen are not yet
  // cleared, and the changed epoch holds the head instead. Hits discarded
  // while disabled are not held, because enable sweeps the window.
  assign step_hold = fifo_step && cfg_enable && (pass_seen != 6'b111111 || epoch != epoch_last);

  // The head is decoded again after every take and every idle retirement,
  // because both change the epoch and the last tick it depends on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= !fifo_empty && !take && !idle_fire && !step_hold;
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

  // A slice takes the epoch a cycle after it steps and clears its pass pin
  // then, so the passes seen are cleared in the cycle after a step, in which
  // the pins still show the last epoch's passes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_seen  <= 6'b000000;
      epoch_last <= 2'd0;
    end else begin
      epoch_last <= epoch;
      if (epoch != epoch_last) begin
        pass_seen <= 6'b000000;
      end else begin
        pass_seen <= pass_seen | scrub_pass;
      end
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
      // A held head is a hit that has arrived, so the timer stops until it
      // is taken, which arms it again.
      if (idle_fire || (!fifo_empty && step_hold)) begin
        idle_armed <= 1'b0;
      end
    end
  end

endmodule
