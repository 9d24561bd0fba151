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

  logic [15:0]       stamp [STAMPS];
  logic [STAMPS-1:0] stamp_live;
  logic [STAMPS-1:0] recent;
  logic [3:0]        stamp_pointer;
  logic [3:0]        check_pointer;
  logic [15:0]       age;
  logic              age_recent;
  logic [15:0]       entry_age;
  logic              entry_recent;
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

  // ---------------------------------------------------------------------------
  // Ages
  // ---------------------------------------------------------------------------

  // One stamp is aged per cycle, so a stamp leaves the window at most 16
  // cycles after the close time passes it. No stamp is newer than the close
  // time, so the age is unsigned. A record that waited for room enters with
  // the older stamp of its close and is aged as it enters.
  assign age          = close_time - stamp[check_pointer];
  assign age_recent   = age < cfg_burst_window;
  assign entry_age    = close_time - record_stamp;
  assign entry_recent = entry_age < cfg_burst_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_pointer <= '0;
      check_pointer <= '0;
      stamp_live    <= '0;
      recent        <= '0;
    end else begin
      check_pointer <= check_pointer + 1'b1;
      recent[check_pointer] <= stamp_live[check_pointer] && age_recent;

      if (record_entered) begin
        stamp_pointer             <= stamp_pointer + 1'b1;
        stamp_live[stamp_pointer] <= 1'b1;
        recent[stamp_pointer]     <= entry_recent;
      end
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
