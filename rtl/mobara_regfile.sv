// ============================================================================
// mobara_regfile.sv : control, configuration and event counters
// ============================================================================

module mobara_regfile
  import mobara_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // register access
  input  logic        reg_write,
  input  logic [6:0]  reg_address,
  input  logic [23:0] reg_write_data,
  output logic [31:0] reg_read_data,

  // control and configuration
  output logic        cfg_enable,
  output logic        cfg_pipe_reset,
  output logic        cfg_rx_hold,
  output logic [1:0]  cfg_channel_radius,
  output logic [7:0]  cfg_time_radius,
  output logic [3:0]  cfg_core_threshold,
  output logic [15:0] cfg_energy_cut,
  output logic [15:0] cfg_burst_window,
  output logic [4:0]  cfg_burst_threshold,
  output logic [23:0] cfg_idle_period,

  // memory test
  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [11:0] bist_result,

  // status
  input  logic        sweep_busy,
  input  logic        fifo_empty,

  // events
  input  logic        drop_toggle,
  input  logic        event_accepted,
  input  logic        event_discarded,
  input  logic        event_promotions_valid,
  input  logic [5:0]  event_promotions,
  input  logic        event_table_full,
  input  logic        event_record_sent,
  input  logic        busy
);

  // Counters in the order of their addresses
  localparam int COUNT_ACCEPTED   = 0;
  localparam int COUNT_DROPPED    = 1;
  localparam int COUNT_PROMOTIONS = 2;
  localparam int COUNT_TABLE_FULL = 3;
  localparam int COUNT_SENT       = 4;
  localparam int COUNT_BUSY       = 5;
  localparam int COUNTERS         = 6;

  logic        cfg_rx_reset;
  logic        config_refused;
  logic        bist_refused;
  logic        drop_synced;
  logic        drop_seen;
  logic        receive_drop;
  logic [31:0] counter   [COUNTERS];
  logic [5:0]  increment [COUNTERS];
  logic        write_protected;

  // ---------------------------------------------------------------------------
  // Control and configuration
  // ---------------------------------------------------------------------------

  assign write_protected = (reg_address == REG_CHANNEL_RADIUS)
                        || (reg_address == REG_TIME_RADIUS)
                        || (reg_address == REG_CORE_THRESHOLD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable          <= 1'b0;
      cfg_pipe_reset      <= 1'b0;
      cfg_rx_reset        <= 1'b0;
      cfg_rx_hold         <= 1'b0;
      cfg_channel_radius  <= RESET_CHANNEL_RADIUS;
      cfg_time_radius     <= RESET_TIME_RADIUS;
      cfg_core_threshold  <= RESET_CORE_THRESHOLD;
      cfg_energy_cut      <= '0;
      cfg_burst_window    <= RESET_BURST_WINDOW;
      cfg_burst_threshold <= '0;
      cfg_idle_period     <= '0;
      config_refused      <= 1'b0;
      bist_refused        <= 1'b0;
      bist_start          <= 1'b0;
    end else begin
      bist_start <= 1'b0;

      if (reg_write) begin
        case (reg_address)
          REG_CONTROL: begin
            cfg_enable     <= reg_write_data[0];
            cfg_pipe_reset <= reg_write_data[1];
            cfg_rx_reset   <= reg_write_data[2];
            cfg_rx_hold    <= reg_write_data[1] || reg_write_data[2];
          end
          REG_STATUS: begin
            if (reg_write_data[0]) config_refused <= 1'b0;
            if (reg_write_data[1]) bist_refused   <= 1'b0;
          end
          REG_CHANNEL_RADIUS: begin
            if (!cfg_enable) begin
              cfg_channel_radius <= (reg_write_data[1:0] == 2'd3) ? 2'd2 : reg_write_data[1:0];
            end
          end
          REG_TIME_RADIUS: begin
            if (!cfg_enable) cfg_time_radius <= reg_write_data[7:0];
          end
          REG_CORE_THRESHOLD: begin
            if (!cfg_enable) cfg_core_threshold <= reg_write_data[3:0];
          end
          REG_ENERGY_CUT:      cfg_energy_cut      <= reg_write_data[15:0];
          REG_BURST_WINDOW:    cfg_burst_window    <= reg_write_data[15:0];
          REG_BURST_THRESHOLD: cfg_burst_threshold <= reg_write_data[4:0];
          REG_IDLE_PERIOD:     cfg_idle_period     <= reg_write_data[23:0];
          REG_BIST_CONTROL: begin
            if (reg_write_data[0] && cfg_enable) begin
              bist_refused <= 1'b1;
            end else if (reg_write_data[0] && !bist_busy) begin
              bist_start <= 1'b1;
            end
          end
          default: ;
        endcase

        if (write_protected && cfg_enable) begin
          config_refused <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Receive drops
  // ---------------------------------------------------------------------------

  mobara_sync u_sync_drop (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (drop_toggle),
    .data_out (drop_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_seen <= 1'b0;
    end else begin
      drop_seen <= drop_synced;
    end
  end

  assign receive_drop = drop_synced != drop_seen;

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------

  assign increment[COUNT_ACCEPTED]   = {5'd0, event_accepted};
  assign increment[COUNT_DROPPED]    = {5'd0, receive_drop} + {5'd0, event_discarded};
  assign increment[COUNT_PROMOTIONS] = event_promotions_valid ? event_promotions : 6'd0;
  assign increment[COUNT_TABLE_FULL] = {5'd0, event_table_full};
  assign increment[COUNT_SENT]       = {5'd0, event_record_sent};
  assign increment[COUNT_BUSY]       = {5'd0, busy};

  // A write clears the counter, and an event of the same cycle is counted.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[i] <= '0;
      end else if (reg_write && (reg_address == REG_HITS_ACCEPTED + 7'(i))) begin
        counter[i] <= {26'd0, increment[i]};
      end else begin
        counter[i] <= counter[i] + {26'd0, increment[i]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read multiplexer
  // ---------------------------------------------------------------------------

  always_comb begin
    case (reg_address)
      REG_ID:              reg_read_data = CHIP_ID;
      REG_CONTROL:         reg_read_data = {29'd0, cfg_rx_reset, cfg_pipe_reset, cfg_enable};
      REG_STATUS:          reg_read_data = {28'd0, fifo_empty, sweep_busy, bist_refused, config_refused};
      REG_CHANNEL_RADIUS:  reg_read_data = {30'd0, cfg_channel_radius};
      REG_TIME_RADIUS:     reg_read_data = {24'd0, cfg_time_radius};
      REG_CORE_THRESHOLD:  reg_read_data = {28'd0, cfg_core_threshold};
      REG_ENERGY_CUT:      reg_read_data = {16'd0, cfg_energy_cut};
      REG_BURST_WINDOW:    reg_read_data = {16'd0, cfg_burst_window};
      REG_BURST_THRESHOLD: reg_read_data = {27'd0, cfg_burst_threshold};
      REG_IDLE_PERIOD:     reg_read_data = {8'd0, cfg_idle_period};
      REG_BIST_CONTROL:    reg_read_data = {22'd0, bist_done, bist_busy, 8'd0};
      REG_BIST_RESULT:     reg_read_data = {20'd0, bist_result};
      REG_HITS_ACCEPTED:   reg_read_data = counter[COUNT_ACCEPTED];
      REG_HITS_DROPPED:    reg_read_data = counter[COUNT_DROPPED];
      REG_PROMOTIONS:      reg_read_data = counter[COUNT_PROMOTIONS];
      REG_TABLE_FULL:      reg_read_data = counter[COUNT_TABLE_FULL];
      REG_RECORDS_SENT:    reg_read_data = counter[COUNT_SENT];
      REG_BUSY_CYCLES:     reg_read_data = counter[COUNT_BUSY];
      default:             reg_read_data = '0;
    endcase
  end

endmodule
