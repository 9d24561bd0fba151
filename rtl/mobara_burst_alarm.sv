// ============================================================================
// mobara_burst_alarm.sv : sliding count of recent records
// ============================================================================

module mobara_burst_alarm (
  input  logic        clk,
  input  logic        rst_n,

  // configuration
  input  logic [15:0] cfg_burst_window,
  input  logic [4:0]  cfg_burst_threshold,

  // records entering the record FIFO
  input  logic        record_entered,
  input  logic [15:0] record_stamp,
  input  logic [15:0] close_time,

  output logic        alarm,

  // scan
  input  logic        test_enable
);

  localparam int         STAMPS      = 16;
  localparam logic [4:0] MOST_STAMPS = 5'd16;

  logic [STAMPS-1:0][15:0] stamp;
  logic [STAMPS-1:0] stamp_live;
  logic [15:0]       window_start;
  logic              window_wraps;
  logic [STAMPS-1:0] after_start;
  logic [STAMPS-1:0] up_to_close;
  logic [STAMPS-1:0] recent;
  logic [3:0]        stamp_pointer;
  logic [4:0]        recent_count;
  logic [4:0]        threshold;

  // ---------------------------------------------------------------------------
  // Close-time stamps of the last 16 records
  // ---------------------------------------------------------------------------

  // One gate per stamp
  for (genvar entry = 0; entry < STAMPS; entry++) begin : g_stamp
    logic stamp_write;
    logic stamp_clk;

    assign stamp_write = record_entered && (stamp_pointer == 4'(entry));

    mobara_clock_gate u_gate_stamp (
      .clk         (clk),
      .enable      (stamp_write),
      .test_enable (test_enable),
      .gated_clk   (stamp_clk)
    );

    always_ff @(posedge stamp_clk) begin
      stamp[entry] <= record_stamp;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_pointer <= '0;
      stamp_live    <= '0;
    end else if (record_entered) begin
      stamp_pointer             <= stamp_pointer + 1'b1;
      stamp_live[stamp_pointer] <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Ages
  // ---------------------------------------------------------------------------

  // All 16 stamps are aged together against one close time and window, so
  // the count is not a mix of old and new ages. A record that waited for room
  // enters with the older stamp of its close. An age below W, taken modulo
  // 65,536, puts the stamp in (close_time - W, close_time], which may wrap
  // through 0. One shared subtraction and two compares per stamp take less
  // area than 16 subtractions.
  assign {window_wraps, window_start} = {1'b0, close_time} - {1'b0, cfg_burst_window};

  for (genvar entry = 0; entry < STAMPS; entry++) begin : g_age
    assign after_start[entry] = stamp[entry] > window_start;
    assign up_to_close[entry] = stamp[entry] <= close_time;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent <= '0;
    end else if (window_wraps) begin
      recent <= stamp_live & (after_start | up_to_close);
    end else begin
      recent <= stamp_live & after_start & up_to_close;
    end
  end

  // ---------------------------------------------------------------------------
  // Count and compare
  // ---------------------------------------------------------------------------

  always_comb begin
    recent_count = '0;
    for (int i = 0; i < STAMPS; i++) begin
      recent_count = recent_count + 5'(recent[i]);
    end
  end

  assign threshold = (cfg_burst_threshold > MOST_STAMPS) ? MOST_STAMPS : cfg_burst_threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alarm <= 1'b0;
    end else begin
      alarm <= (threshold != 5'd0) && (recent_count >= threshold);
    end
  end

endmodule
