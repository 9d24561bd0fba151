// ============================================================================
// mobara_bist_ctrl.sv : March C- controller for the twelve macros
// ============================================================================

module mobara_bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // register file
  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic [11:0] result,

  // to every slice
  output logic        bist_en,
  output logic        bist_write,
  output logic        bist_read,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_clear,

  // sticky flags of slices 0 to 5
  input  logic [5:0]  fail_window,
  input  logic [5:0]  fail_state
);

  // The last read sets its flag four cycles after it leaves this block, and
  // the result is taken after twice that.
  localparam logic [3:0] DRAIN_CYCLES  = 4'd8;
  localparam logic [2:0] LAST_ELEMENT  = 3'd5;

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    MARCH = 2'd1,
    DRAIN = 2'd2
  } state_t;

  state_t     state;
  logic [2:0] element;
  logic [7:0] address;
  logic       second_op;
  logic [3:0] drain_count;

  // ---------------------------------------------------------------------------
  // March C- elements
  // ---------------------------------------------------------------------------
  //   0  up   (w0)
  //   1  up   (r0, w1)
  //   2  up   (r1, w0)
  //   3  down (r0, w1)
  //   4  down (r1, w0)
  //   5  up   (r0)

  logic       descending;
  logic       has_read;
  logic       has_write;
  logic       read_background;
  logic       op_read;
  logic       op_write;
  logic       op_data;
  logic       last_address;
  logic       last_op;
  logic [7:0] first_address;

  assign descending      = (element == 3'd3) || (element == 3'd4);
  assign has_read        = element != 3'd0;
  assign has_write       = element != LAST_ELEMENT;
  assign read_background = (element == 3'd2) || (element == 3'd4);

  assign op_read  = has_read && !second_op;
  assign op_write = has_write && (second_op || !has_read);
  assign op_data  = op_read ? read_background : (!read_background && has_read);

  assign last_op       = !(has_read && has_write) || second_op;
  assign last_address  = descending ? (address == 8'd0) : (address == 8'd255);
  assign first_address = ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      element     <= '0;
      address     <= '0;
      second_op   <= 1'b0;
      drain_count <= '0;
      busy        <= 1'b0;
      done        <= 1'b0;
      result      <= '0;
      bist_en     <= 1'b0;
      bist_write  <= 1'b0;
      bist_read   <= 1'b0;
      bist_addr   <= '0;
      bist_data   <= 1'b0;
      bist_clear  <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      bist_write <= 1'b0;
      bist_read  <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            state      <= MARCH;
            element    <= '0;
            address    <= '0;
            second_op  <= 1'b0;
            busy       <= 1'b1;
            done       <= 1'b0;
            result     <= '0;
            bist_en    <= 1'b1;
            bist_clear <= 1'b1;
          end
        end

        MARCH: begin
          bist_write <= op_write;
          bist_read  <= op_read;
          bist_addr  <= address;
          bist_data  <= op_data;

          if (!last_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 1'b1 : address + 1'b1;
            end else if (element != LAST_ELEMENT) begin
              element <= element + 1'b1;
              address <= first_address;
            end else begin
              state       <= DRAIN;
              drain_count <= DRAIN_CYCLES;
            end
          end
        end

        DRAIN: begin
          drain_count <= drain_count - 1'b1;
          if (drain_count == 4'd1) begin
            state   <= IDLE;
            busy    <= 1'b0;
            done    <= 1'b1;
            result  <= {fail_state, fail_window};
            bist_en <= 1'b0;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
