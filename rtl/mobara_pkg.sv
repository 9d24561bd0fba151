// ============================================================================
// mobara_pkg.sv : shared constants of the hit clusterer
// ============================================================================

package mobara_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int WIRES          = 384;
  localparam int BANKS          = 6;
  localparam int RING_SLOTS     = 8;
  localparam int CLUSTER_SLOTS  = 16;
  localparam int SLOT_BITS      = 5;
  localparam int FIFO_DEPTH     = 16;
  localparam int HIT_BITS       = 41;
  localparam int RECORD_DEPTH   = 8;
  localparam int RESCAN_DEPTH   = 2;

  // ---------------------------------------------------------------- register addresses
  localparam logic [6:0] REG_ID              = 7'h00;
  localparam logic [6:0] REG_CONTROL         = 7'h01;
  localparam logic [6:0] REG_STATUS          = 7'h02;
  localparam logic [6:0] REG_CHANNEL_RADIUS  = 7'h03;
  localparam logic [6:0] REG_TIME_RADIUS     = 7'h04;
  localparam logic [6:0] REG_CORE_THRESHOLD  = 7'h05;
  localparam logic [6:0] REG_ENERGY_CUT      = 7'h06;
  localparam logic [6:0] REG_BURST_WINDOW    = 7'h07;
  localparam logic [6:0] REG_BURST_THRESHOLD = 7'h08;
  localparam logic [6:0] REG_IDLE_PERIOD     = 7'h09;
  localparam logic [6:0] REG_BIST_CONTROL    = 7'h0A;
  localparam logic [6:0] REG_BIST_RESULT     = 7'h0B;
  localparam logic [6:0] REG_HITS_ACCEPTED   = 7'h10;
  localparam logic [6:0] REG_HITS_DROPPED    = 7'h11;
  localparam logic [6:0] REG_PROMOTIONS      = 7'h12;
  localparam logic [6:0] REG_TABLE_FULL      = 7'h13;
  localparam logic [6:0] REG_RECORDS_SENT    = 7'h14;
  localparam logic [6:0] REG_BUSY_CYCLES     = 7'h15;

  localparam logic [31:0] CHIP_ID = 32'h4D43_0001;

  // ---------------------------------------------------------------- reset values
  localparam logic [1:0]  RESET_CHANNEL_RADIUS  = 2'd1;
  localparam logic [7:0]  RESET_TIME_RADIUS     = 8'd16;
  localparam logic [3:0]  RESET_CORE_THRESHOLD  = 4'd3;
  localparam logic [15:0] RESET_BURST_WINDOW    = 16'd1024;

endpackage
