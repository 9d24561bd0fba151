// ============================================================================
// mobara_scrubber.sv : state bank scrub of stale hits and sweep
// ============================================================================

module mobara_scrubber (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic [1:0]  epoch,
  input  logic        epoch_change,

  // sweep
  input  logic        sweep_start,
  output logic        sweep_busy,
  output logic        pass_done,

  // state port A
  output logic        read_request,
  output logic [7:0]  read_address,
  input  logic        read_issue,
  input  logic [31:0] read_data,

  // state port B
  output logic        write_request,
  output logic [7:0]  write_address,
  output logic        write_sweep,
  output logic [1:0]  write_clear,
  input  logic        write_issue,

  // probe traffic at the coming edge
  input  logic        command_touch,
  input  logic [5:0]  command_index,
  input  logic        write_touch,
  input  logic [5:0]  write_index
);

  typedef enum logic [2:0] {
    READ,
    ACCESS,
    CAPTURE,
    CHECK,
    WRITE
  } phase_t;

  phase_t     phase;
  logic       sweep_tail;
  logic [7:0] address;
  logic [1:0] clear;
  logic       dirty;
  logic       touched;
  logic [1:0] stale;
  logic       advance;
  logic       sweep_wrap;
  logic       pass_open;

  // --------------------------------------------------------------------------
  // Stale halves and probe hazards
  // --------------------------------------------------------------------------

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [1:0] stored_epoch;

    assign stored_epoch = read_data[16*half+13 +: 2];
    assign stale[half]  = read_data[16*half+15]
                          && stored_epoch != epoch
                          && stored_epoch != epoch - 2'd1;
  end

  assign touched = (command_touch && command_index == address[7:2])
                   || (write_touch && write_index == address[7:2]);

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------

  assign read_request  = !hold && !sweep_busy && phase == READ;
  assign read_address  = address;
  assign write_request = !hold && (sweep_busy ? !sweep_tail : (phase == WRITE && !dirty && !touched));
  assign write_address = address;
  assign write_sweep   = sweep_busy;
  assign write_clear   = clear;

  // --------------------------------------------------------------------------
  // Walk
  // --------------------------------------------------------------------------

  // The write back is dropped, and the word read again, when a probe command or a
  // probe write of the same index falls between its read and its write edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= READ;
      address    <= 8'd0;
      clear      <= 2'b00;
      dirty      <= 1'b0;
      sweep_busy <= 1'b0;
      sweep_tail <= 1'b0;
    end else if (sweep_start) begin
      phase      <= READ;
      address    <= 8'd0;
      sweep_busy <= 1'b1;
      sweep_tail <= 1'b0;
    end else if (sweep_busy) begin
      // busy stays up through the cycle in which the last word is written
      if (sweep_tail) begin
        sweep_busy <= 1'b0;
        sweep_tail <= 1'b0;
      end else if (write_issue) begin
        address <= address + 8'd1;
        if (address == 8'd255) begin
          sweep_tail <= 1'b1;
        end
      end
    end else if (hold) begin
      phase <= READ;
    end else begin
      dirty <= (dirty || touched) && !read_issue;
      unique case (phase)
        READ: begin
          if (read_issue) begin
            phase <= ACCESS;
          end
        end
        ACCESS: begin
          phase <= CAPTURE;
        end
        CAPTURE: begin
          phase <= CHECK;
        end
        CHECK: begin
          clear <= stale;
          if (dirty || touched) begin
            phase <= READ;
          end else if (stale != 2'b00) begin
            phase <= WRITE;
          end else begin
            phase   <= READ;
            address <= address + 8'd1;
          end
        end
        WRITE: begin
          if (write_issue) begin
            phase   <= READ;
            address <= address + 8'd1;
          end else if (dirty || touched) begin
            phase <= READ;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Whole passes under the current epoch
  // --------------------------------------------------------------------------

  assign advance    = !sweep_start && !sweep_busy && !hold
                      && ((phase == CHECK && !dirty && !touched && stale == 2'b00)
                          || (phase == WRITE && write_issue));
  assign sweep_wrap = !sweep_start && sweep_busy && !sweep_tail && write_issue;

  // A pass counts only if it began after this slice took the current epoch. A
  // sweep clears every word, so it opens a pass as the walk from word 0 does.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_open <= 1'b0;
      pass_done <= 1'b0;
    end else if (epoch_change) begin
      pass_open <= 1'b0;
      pass_done <= 1'b0;
    end else if (sweep_start) begin
      pass_open <= 1'b1;
    end else if (address == 8'd255 && (advance || sweep_wrap)) begin
      pass_open <= 1'b1;
      pass_done <= pass_done || pass_open;
    end
  end

endmodule
