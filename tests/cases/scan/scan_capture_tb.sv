// ============================================================================
// scan_capture_tb.sv : scan capture patterns driven as a tester would
// ============================================================================

`timescale 1ns/1ps

module scan_capture_tb;

  localparam int  MAX_CHAINS = 4;
  localparam real PERIOD_NS  = 40.0;
  localparam real FALL_NS    = 20.0;
  localparam real STROBE_NS  = 30.0;
  localparam int  MAX_REPORTS = 20;

  // ---------------------------------------------------------------------------
  // Test pins
  // ---------------------------------------------------------------------------

  logic                  clk;
  logic                  rst_n     = 1'b0;
  logic                  test_mode = 1'b1;
  logic                  scan_en   = 1'b1;
  logic [MAX_CHAINS-1:0] scan_in   = '0;
  wire  [MAX_CHAINS-1:0] scan_out;

  // ---------------------------------------------------------------------------
  // Netlist under test
  // ---------------------------------------------------------------------------
  // The pin lists below must match the pattern file's inputs and outputs
  // lines, character by character.

`ifdef SCAN_CHIP
  localparam string INPUT_PINS  = "rx_data[15:0] rx_valid rx_first xoff spi_cs_n spi_mosi";
  localparam string OUTPUT_PINS = "tx_clk tx_data[7:0] tx_valid tx_first alarm spi_miso";
  localparam int    INPUT_WIDTH  = 21;
  localparam int    OUTPUT_WIDTH = 13;

  logic [INPUT_WIDTH-1:0]  inputs = '0;
  wire  [OUTPUT_WIDTH-1:0] outputs;

  wire [15:0] rx_data;
  wire        rx_valid;
  wire        rx_first;
  wire        xoff;
  wire        spi_cs_n;
  wire        spi_mosi;
  wire        tx_clk;
  wire [7:0]  tx_data;
  wire        tx_valid;
  wire        tx_first;
  wire        alarm;
  wire        spi_miso;

  assign {rx_data, rx_valid, rx_first, xoff, spi_cs_n, spi_mosi} = inputs;
  assign outputs = {tx_clk, tx_data, tx_valid, tx_first, alarm, spi_miso};

  // In test mode clk reaches the receive and SPI domains through the clock
  // multiplexers, so their own clocks stay low.
  mobara_chip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rx_clk    (1'b0),
    .rx_data   (rx_data),
    .rx_valid  (rx_valid),
    .rx_first  (rx_first),
    .tx_clk    (tx_clk),
    .tx_data   (tx_data),
    .tx_valid  (tx_valid),
    .tx_first  (tx_first),
    .alarm     (alarm),
    .xoff      (xoff),
    .spi_sclk  (1'b0),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  localparam string INPUT_PINS  = {"cfg_time_radius[7:0] cfg_core_threshold[3:0] cfg_epoch[1:0] sweep_start ",
                                   "cmd_valid cmd_rescan cmd_own cmd_index[5:0] cmd_tick[15:0] cmd_epoch[1:0] ",
                                   "cmd_self_slot[2:0] cmd_self_valid cmd_hit[31:0] cmd_issue dec_valid ",
                                   "dec_border dec_self dec_slot[4:0] dec_core dec_count[3:0] bist_en ",
                                   "bist_write bist_read bist_addr[7:0] bist_data bist_clear"};
  localparam string OUTPUT_PINS = {"sweep_busy lane_valid lane_nbr[1:0] lane_core[1:0] lane_prom[1:0] ",
                                   "lane_labeled[1:0] lane_slot[9:0] lane_charge[23:0] lane_tick[31:0] ",
                                   "lane_self[1:0] lane_evict[1:0] own_ptr_valid own_ptr[2:0] ",
                                   "bist_fail_window bist_fail_state"};
  localparam int    INPUT_WIDTH  = 105;
  localparam int    OUTPUT_WIDTH = 86;

  logic [INPUT_WIDTH-1:0]  inputs = '0;
  wire  [OUTPUT_WIDTH-1:0] outputs;

  wire [7:0]  cfg_time_radius;
  wire [3:0]  cfg_core_threshold;
  wire [1:0]  cfg_epoch;
  wire        sweep_start;
  wire        cmd_valid;
  wire        cmd_rescan;
  wire        cmd_own;
  wire [5:0]  cmd_index;
  wire [15:0] cmd_tick;
  wire [1:0]  cmd_epoch;
  wire [2:0]  cmd_self_slot;
  wire        cmd_self_valid;
  wire [31:0] cmd_hit;
  wire        cmd_issue;
  wire        dec_valid;
  wire        dec_border;
  wire        dec_self;
  wire [4:0]  dec_slot;
  wire        dec_core;
  wire [3:0]  dec_count;
  wire        bist_en;
  wire        bist_write;
  wire        bist_read;
  wire [7:0]  bist_addr;
  wire        bist_data;
  wire        bist_clear;

  wire        sweep_busy;
  wire        lane_valid;
  wire [1:0]  lane_nbr;
  wire [1:0]  lane_core;
  wire [1:0]  lane_prom;
  wire [1:0]  lane_labeled;
  wire [9:0]  lane_slot;
  wire [23:0] lane_charge;
  wire [31:0] lane_tick;
  wire [1:0]  lane_self;
  wire [1:0]  lane_evict;
  wire        own_ptr_valid;
  wire [2:0]  own_ptr;
  wire        bist_fail_window;
  wire        bist_fail_state;

  assign {cfg_time_radius, cfg_core_threshold, cfg_epoch, sweep_start, cmd_valid, cmd_rescan, cmd_own,
          cmd_index, cmd_tick, cmd_epoch, cmd_self_slot, cmd_self_valid, cmd_hit, cmd_issue, dec_valid,
          dec_border, dec_self, dec_slot, dec_core, dec_count, bist_en, bist_write, bist_read, bist_addr,
          bist_data, bist_clear} = inputs;
  assign outputs = {sweep_busy, lane_valid, lane_nbr, lane_core, lane_prom, lane_labeled, lane_slot,
                    lane_charge, lane_tick, lane_self, lane_evict, own_ptr_valid, own_ptr,
                    bist_fail_window, bist_fail_state};

  mobara_slice dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[0]),
    .scan_out           (scan_out[0]),
    .cfg_time_radius    (cfg_time_radius),
    .cfg_core_threshold (cfg_core_threshold),
    .cfg_epoch          (cfg_epoch),
    .sweep_start        (sweep_start),
    .sweep_busy         (sweep_busy),
    .cmd_valid          (cmd_valid),
    .cmd_rescan         (cmd_rescan),
    .cmd_own            (cmd_own),
    .cmd_index          (cmd_index),
    .cmd_tick           (cmd_tick),
    .cmd_epoch          (cmd_epoch),
    .cmd_self_slot      (cmd_self_slot),
    .cmd_self_valid     (cmd_self_valid),
    .cmd_hit            (cmd_hit),
    .cmd_issue          (cmd_issue),
    .lane_valid         (lane_valid),
    .lane_nbr           (lane_nbr),
    .lane_core          (lane_core),
    .lane_prom          (lane_prom),
    .lane_labeled       (lane_labeled),
    .lane_slot          (lane_slot),
    .lane_charge        (lane_charge),
    .lane_tick          (lane_tick),
    .lane_self          (lane_self),
    .lane_evict         (lane_evict),
    .own_ptr_valid      (own_ptr_valid),
    .own_ptr            (own_ptr),
    .dec_valid          (dec_valid),
    .dec_border         (dec_border),
    .dec_self           (dec_self),
    .dec_slot           (dec_slot),
    .dec_core           (dec_core),
    .dec_count          (dec_count),
    .bist_en            (bist_en),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_clear         (bist_clear),
    .bist_fail_window   (bist_fail_window),
    .bist_fail_state    (bist_fail_state)
  );

  assign scan_out[MAX_CHAINS-1:1] = '0;
`endif

  // clk stays unknown until the test pins have settled through the netlist,
  // so that no clock pin starts with a rising edge from unknown. Rising edges
  // follow from one period on.
  initial begin
    #(PERIOD_NS / 4.0) clk = 1'b0;
    #(PERIOD_NS * 3.0 / 4.0);
    forever begin
      clk = 1'b1;
      #(FALL_NS) clk = 1'b0;
      #(PERIOD_NS - FALL_NS);
    end
  end

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  // +patterns=FILE   pattern file, or the stimulus for a reference run
  // +response=FILE   reference run: write the strobed values here
  // +change_ns=T     where every input changes after the rising edge (4 to 30)
  // +reset_fall_ns=T where rst_n falls in a reset pattern's last shift cycle,
  //                  change_ns unless given

  string pattern_path;
  string response_path;
  bit    reference = 1'b0;
  real   change_ns = 4.0;
  real   reset_fall_ns = -1.0;
  int    failures  = 0;

  // ---------------------------------------------------------------------------
  // Pattern file contents
  // ---------------------------------------------------------------------------

  int    chains   = 0;
  int    shift    = 0;
  int    patterns = 0;
  int    lengths [MAX_CHAINS];
  string cell_names [MAX_CHAINS][int];
  string output_names [$];

  string loads    [int][MAX_CHAINS];
  string unloads  [int][MAX_CHAINS];
  string applied  [int];
  string expected [int];
  bit    resets   [int];

  // Text after the keyword, without the line end
  function automatic string rest_of(string line, string keyword);
    int last = line.len() - 1;
    while (last >= 0 && line.getc(last) inside {8'd10, 8'd13, 8'd32}) begin
      last--;
    end
    return line.substr(keyword.len() + 1, last);
  endfunction

  // One name a bit, vectors most significant bit first
  function automatic void expand_pins(string pins, ref string names[$]);
    string token;
    int    start = 0;
    int    open;
    int    high;
    for (int index = 0; index <= pins.len(); index++) begin
      if (index == pins.len() || pins.getc(index) == " ") begin
        token = pins.substr(start, index - 1);
        start = index + 1;
        open = -1;
        for (int position = 0; position < token.len(); position++) begin
          if (token.getc(position) == "[") begin
            open = position;
          end
        end
        if (open < 0) begin
          names.push_back(token);
        end else begin
          high = token.substr(open + 1, token.len() - 1).atoi();
          for (int bit_index = high; bit_index >= 0; bit_index--) begin
            names.push_back($sformatf("%s[%0d]", token.substr(0, open - 1), bit_index));
          end
        end
      end
    end
  endfunction

  function automatic void read_patterns(string path);
    int    file;
    int    pattern = -1;
    int    chain;
    int    bit_index;
    int    flops;
    string line;
    string keyword;
    string word;
    string text;

    file = $fopen(path, "r");
    if (file == 0) begin
      $error("capture: cannot open %s", path);
      failures++;
      return;
    end
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line.getc(0) == "#" || $sscanf(line, "%s", keyword) != 1) begin
        continue;
      end
      case (keyword)
        "chains": void'($sscanf(line, "%s %d", keyword, chains));
        "shift": void'($sscanf(line, "%s %d", keyword, shift));
        "patterns": void'($sscanf(line, "%s %d", keyword, patterns));
        "chain": begin
          void'($sscanf(line, "%s %d %s %s %d %d", keyword, chain, word, text, flops, bit_index));
          lengths[chain] = bit_index;
        end
        "inputs": begin
          if (rest_of(line, keyword) != INPUT_PINS) begin
            $error("capture: the pattern file's inputs are '%s', the bench drives '%s'", rest_of(line, keyword), INPUT_PINS);
            failures++;
          end
        end
        "outputs": begin
          if (rest_of(line, keyword) != OUTPUT_PINS) begin
            $error("capture: the pattern file's outputs are '%s', the bench strobes '%s'", rest_of(line, keyword), OUTPUT_PINS);
            failures++;
          end
        end
        "cell": begin
          void'($sscanf(line, "%s %d %d %s", keyword, chain, bit_index, word));
          if (cell_names[chain].exists(bit_index)) begin
            cell_names[chain][bit_index] = {cell_names[chain][bit_index], " and ", word};
          end else begin
            cell_names[chain][bit_index] = word;
          end
        end
        "pattern": void'($sscanf(line, "%s %d", keyword, pattern));
        "reset": begin
          void'($sscanf(line, "%s %d", keyword, bit_index));
          resets[pattern] = bit_index != 0;
        end
        "load": begin
          void'($sscanf(line, "%s %d %s", keyword, chain, text));
          loads[pattern][chain] = text;
        end
        "unload": begin
          void'($sscanf(line, "%s %d %s", keyword, chain, text));
          unloads[pattern][chain] = text;
        end
        "apply": begin
          void'($sscanf(line, "%s %s", keyword, text));
          applied[pattern] = text;
        end
        "expect": begin
          void'($sscanf(line, "%s %s", keyword, text));
          expected[pattern] = text;
        end
        default: ;
      endcase
    end
    $fclose(file);
  endfunction

  // Every record a run needs, at its length
  function automatic void check_patterns();
    if (chains < 1 || chains > MAX_CHAINS || shift < 1 || patterns < 1) begin
      $error("capture: the pattern file gives %0d chains, %0d shift cycles and %0d patterns", chains, shift, patterns);
      failures++;
      return;
    end
    for (int pattern = 0; pattern < patterns; pattern++) begin
      if (!applied.exists(pattern) || applied[pattern].len() != INPUT_WIDTH || !resets.exists(pattern)) begin
        $error("capture: pattern %0d lacks its reset or its %0d inputs", pattern, INPUT_WIDTH);
        failures++;
      end
      if (!reference && (!expected.exists(pattern) || expected[pattern].len() != OUTPUT_WIDTH)) begin
        $error("capture: pattern %0d lacks its %0d expected outputs", pattern, OUTPUT_WIDTH);
        failures++;
      end
      for (int chain = 0; chain < chains; chain++) begin
        if (lengths[chain] < 1 || lengths[chain] > shift || !loads.exists(pattern)
            || loads[pattern][chain].len() != lengths[chain]) begin
          $error("capture: pattern %0d lacks the %0d load bits of chain %0d", pattern, lengths[chain], chain);
          failures++;
        end
        if (!reference && (!unloads.exists(pattern) || unloads[pattern][chain].len() != lengths[chain])) begin
          $error("capture: pattern %0d lacks the %0d unload bits of chain %0d", pattern, lengths[chain], chain);
          failures++;
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Tester cycle
  // ---------------------------------------------------------------------------
  // A cycle starts at a rising edge of clk. Its inputs change at change_ns
  // and its outputs are strobed at STROBE_NS. Where both fall together the
  // strobe comes first.

  logic [MAX_CHAINS-1:0]   scan_sample;
  logic [OUTPUT_WIDTH-1:0] output_sample;

  // rst_n must hold through a cycle that ends with a capture edge. Falling
  // there, it reaches registers without a reset through the clears and the
  // logic behind them up to 11.7 ns later at the slow corner, after the edge.
  task automatic cycle(input logic [MAX_CHAINS-1:0] scan_bits, input logic shift_enable,
                       input logic reset_n, input logic [INPUT_WIDTH-1:0] values);
    if (!shift_enable && reset_n !== rst_n) begin
      $error("capture: rst_n changes in a capture cycle");
      failures++;
    end
    if (shift_enable && rst_n === 1'b1 && reset_n === 1'b0 && reset_fall_ns != change_ns) begin
      fork
        begin
          #(reset_fall_ns);
          rst_n = 1'b0;
        end
      join_none
    end
    if (change_ns < STROBE_NS) begin
      #(change_ns);
      scan_in = scan_bits;
      scan_en = shift_enable;
      rst_n   = reset_n;
      inputs  = values;
      #(STROBE_NS - change_ns);
      scan_sample   = scan_out;
      output_sample = outputs;
      #(PERIOD_NS - STROBE_NS);
    end else begin
      #(STROBE_NS);
      scan_sample   = scan_out;
      output_sample = outputs;
      #(change_ns - STROBE_NS);
      scan_in = scan_bits;
      scan_en = shift_enable;
      rst_n   = reset_n;
      inputs  = values;
      #(PERIOD_NS - change_ns);
    end
  endtask

  function automatic logic [INPUT_WIDTH-1:0] input_values(int pattern);
    logic [INPUT_WIDTH-1:0] values = '0;
    if (pattern >= 0) begin
      for (int index = 0; index < INPUT_WIDTH; index++) begin
        values[INPUT_WIDTH - 1 - index] = applied[pattern].getc(index) == "1";
      end
    end
    return values;
  endfunction

  // A shorter chain takes 0 ahead of its own load bits.
  function automatic logic load_bit(int pattern, int chain, int index);
    int pad = shift - lengths[chain];
    if (pattern >= patterns || chain >= chains || index < pad) begin
      return 1'b0;
    end
    return loads[pattern][chain].getc(index - pad) == "1";
  endfunction

  function automatic string value_text(logic value);
    return value === 1'b0 ? "0" : value === 1'b1 ? "1" : "X";
  endfunction

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  int    compared   = 0;
  int    masked     = 0;
  int    mismatches = 0;
  string strobed_unloads [int][MAX_CHAINS];
  string strobed_outputs [int];

  function automatic void compare(string expected_text, logic value, string what);
    if (expected_text == "X") begin
      masked++;
    end else if (value !== (expected_text == "1")) begin
      mismatches++;
      if (mismatches <= MAX_REPORTS) begin
        $display("capture: mismatch %s expected %s, strobed %s", what, expected_text, value_text(value));
      end
    end else begin
      compared++;
    end
  endfunction

  function automatic void unload_bit(int pattern, int chain, int index, logic value);
    if (reference) begin
      strobed_unloads[pattern][chain] = {strobed_unloads[pattern][chain], value_text(value)};
    end else begin
      compare(unloads[pattern][chain].substr(index, index), value,
              $sformatf("pattern %0d chain %0d bit %0d (%s)", pattern, chain, index, cell_names[chain][index]));
    end
  endfunction

  function automatic void output_bits(int pattern, logic [OUTPUT_WIDTH-1:0] values);
    for (int index = 0; index < OUTPUT_WIDTH; index++) begin
      if (reference) begin
        strobed_outputs[pattern] = {strobed_outputs[pattern], value_text(values[OUTPUT_WIDTH - 1 - index])};
      end else begin
        compare(expected[pattern].substr(index, index), values[OUTPUT_WIDTH - 1 - index],
                $sformatf("pattern %0d output %s", pattern, output_names[index]));
      end
    end
  endfunction

  function automatic void write_response(string path);
    int file = $fopen(path, "w");
    if (file == 0) begin
      $error("capture: cannot write %s", path);
      failures++;
      return;
    end
    for (int pattern = 0; pattern < patterns; pattern++) begin
      $fdisplay(file, "expect %0d %s", pattern, strobed_outputs[pattern]);
      for (int chain = 0; chain < chains; chain++) begin
        $fdisplay(file, "unload %0d %0d %s", pattern, chain, strobed_unloads[pattern][chain]);
      end
    end
    $fclose(file);
  endfunction

  // ---------------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------------

  logic [MAX_CHAINS-1:0] scan_bits;

  // A pattern with reset lowers rst_n in its last shift cycle, so the last
  // shift edge already finds every clear active. +late_reset lowers it in
  // the capture cycle instead, which the check above must refuse.
  bit late_reset;

  function automatic logic shift_reset(int pattern, int index);
    if (late_reset || pattern >= patterns || index != shift - 1) begin
      return 1'b1;
    end
    return !resets[pattern];
  endfunction

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_path)) begin
      $error("capture: give +patterns=FILE");
      failures++;
    end
    reference = $value$plusargs("response=%s", response_path);
    late_reset = $test$plusargs("late_reset");
    void'($value$plusargs("change_ns=%f", change_ns));
    if (!$value$plusargs("reset_fall_ns=%f", reset_fall_ns)) begin
      reset_fall_ns = change_ns;
    end
    if (reset_fall_ns < 4.0 || reset_fall_ns > 30.0) begin
      $error("capture: rst_n falls from 4 to 30 ns after the edge, not at %0.1f ns", reset_fall_ns);
      failures++;
    end
    if (change_ns < 4.0 || change_ns > 30.0) begin
      $error("capture: inputs change from 4 to 30 ns after the edge, not at %0.1f ns", change_ns);
      failures++;
    end
    expand_pins(OUTPUT_PINS, output_names);
    if (output_names.size() != OUTPUT_WIDTH) begin
      $error("capture: %0d output names for %0d outputs", output_names.size(), OUTPUT_WIDTH);
      failures++;
    end
    if (failures == 0) begin
      read_patterns(pattern_path);
    end
    if (failures == 0) begin
      check_patterns();
    end
    if (failures != 0) begin
      $display("BENCH FAIL");
      $finish;
    end
    $display("capture: %0s run of %0d patterns from %s, %0d chains, %0d shift cycles, inputs change %0.1f ns and outputs are strobed %0.1f ns after the edge",
             reference ? "reference" : "test", patterns, pattern_path, chains, shift, change_ns, STROBE_NS);

    for (int pattern = 0; pattern < patterns; pattern++) begin
      strobed_outputs[pattern] = "";
      for (int chain = 0; chain < MAX_CHAINS; chain++) begin
        strobed_unloads[pattern][chain] = "";
      end
    end

    // reset, then shift mode
    @(posedge clk);
    cycle('0, 1'b1, 1'b0, '0);
    cycle('0, 1'b1, 1'b0, '0);

    // Each shift phase loads one pattern and unloads the one before it.
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      for (int index = 0; index < shift; index++) begin
        for (int chain = 0; chain < MAX_CHAINS; chain++) begin
          scan_bits[chain] = load_bit(pattern, chain, index);
        end
        cycle(scan_bits, 1'b1, shift_reset(pattern, index), input_values(pattern - 1));
        if (pattern > 0) begin
          for (int chain = 0; chain < chains; chain++) begin
            if (index < lengths[chain]) begin
              unload_bit(pattern - 1, chain, index, scan_sample[chain]);
            end
          end
          if (index == 0) begin
            output_bits(pattern - 1, output_sample);
          end
        end
      end
      if (pattern == patterns) begin
        break;
      end

      // The capture edge ends this cycle.
      cycle(scan_bits, 1'b0, !resets[pattern], input_values(pattern));
    end

    // ------------------------------------------------------------- results
    if (reference) begin
      write_response(response_path);
      $display("capture: %0d patterns strobed, response written to %s", patterns, response_path);
    end else begin
      $display("capture: %0d patterns, %0d bits compared, %0d bits masked, %0d mismatches",
               patterns, compared, masked, mismatches);
      if (mismatches != 0 || compared == 0) begin
        failures++;
      end
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
