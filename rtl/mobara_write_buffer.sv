// ============================================================================
// mobara_write_buffer.sv : buffered state words, decision merge and forwarding
// ============================================================================

module mobara_write_buffer (
  input  logic        clk,

  // participating probes by edges since their command
  input  logic [11:3] stage,

  // lane stage
  input  logic        load,
  input  logic [1:0]  load_word,
  input  logic [5:0]  load_index,
  input  logic [31:0] load_state,
  input  logic [1:0]  load_neighbor,
  input  logic [1:0]  load_self,
  input  logic [1:0]  load_claim,
  output logic        forward,
  output logic [31:0] forward_state,

  // decision, in the cycle before edge 7
  input  logic        dec_valid,
  input  logic        dec_border,
  input  logic        dec_self,
  input  logic [4:0]  dec_slot,
  input  logic        dec_core,
  input  logic [3:0]  dec_count,

  // write back
  output logic [7:0]  write_address_next,
  output logic [31:0] write_word0,
  output logic [31:0] write_data_next,

  // scan
  input  logic        test_enable
);

  // --------------------------------------------------------------------------
  // Buffered words
  // --------------------------------------------------------------------------

  logic [3:0][1:0][15:0] buffer_state;
  logic [3:0][1:0]       buffer_neighbor;
  logic [3:0][1:0]       buffer_self;
  logic [3:0][1:0]       buffer_claim;
  logic [3:0][5:0]       buffer_index;

  logic                  decide;
  logic [3:0][1:0][15:0] labeled_state;
  logic [3:0][1:0][15:0] merged_state;

  assign decide = stage[6];

  // --------------------------------------------------------------------------
  // Decision merge
  // --------------------------------------------------------------------------

  for (genvar word = 0; word < 4; word++) begin : g_word
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic [15:0] stored;
      logic        take_label;
      logic        take_claim;

      assign stored     = buffer_state[word][half];
      assign take_label = decide && dec_valid && !stored[11]
                          && ((buffer_neighbor[word][half] && dec_border)
                              || (buffer_self[word][half] && dec_self));
      assign take_claim = decide && dec_valid && buffer_claim[word][half];

      assign labeled_state[word][half] = take_label ? {stored[15:12], 1'b1, dec_slot, stored[5:0]}
                                                    : stored;
      assign merged_state[word][half]  = take_claim ? {stored[15:13], dec_core, dec_self, dec_slot,
                                                       dec_count, stored[1:0]}
                                                    : labeled_state[word][half];
    end
  end

  // --------------------------------------------------------------------------
  // Word banks
  // --------------------------------------------------------------------------

  // A word's state loads from the lanes and again at the decision, its tags
  // from the lanes only, so each word has two gates.
  for (genvar word = 0; word < 4; word++) begin : g_bank
    logic word_load;
    logic state_step;
    logic state_clk;
    logic tag_clk;

    assign word_load  = load && (load_word == 2'(word));
    assign state_step = word_load || decide;

    mobara_clock_gate u_gate_state (
      .clk         (clk),
      .enable      (state_step),
      .test_enable (test_enable),
      .gated_clk   (state_clk)
    );

    mobara_clock_gate u_gate_tag (
      .clk         (clk),
      .enable      (word_load),
      .test_enable (test_enable),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge state_clk) begin
      buffer_state[word] <= word_load ? load_state : merged_state[word];
    end

    always_ff @(posedge tag_clk) begin
      buffer_neighbor[word] <= load_neighbor;
      buffer_self[word]     <= load_self;
      buffer_claim[word]    <= load_claim;
      buffer_index[word]    <= load_index;
    end
  end

  // --------------------------------------------------------------------------
  // Forwarding
  // --------------------------------------------------------------------------

  // Word k is still unwritten at the next probe's read of word k while its owner is
  // within edges 3+k to 8+k. A decision in this very cycle (a rescan four cycles
  // ahead) reaches the forwarded word through its labels only, because a rescan
  // changes no count, core or valid bit.
  logic [3:0] pending;

  assign pending[0] = |stage[8:3];
  assign pending[1] = |stage[9:4];
  assign pending[2] = |stage[10:5];
  assign pending[3] = |stage[11:6];

  assign forward       = pending[load_word] && buffer_index[load_word] == load_index;
  assign forward_state = labeled_state[load_word];

  // --------------------------------------------------------------------------
  // Write back
  // --------------------------------------------------------------------------

  logic [1:0] write_word;

  always_comb begin
    if (stage[5]) begin
      write_word = 2'd0;
    end else if (stage[6]) begin
      write_word = 2'd1;
    end else if (stage[7]) begin
      write_word = 2'd2;
    end else begin
      write_word = 2'd3;
    end
  end

  assign write_address_next = {buffer_index[write_word], write_word};
  assign write_word0        = merged_state[0];
  assign write_data_next    = merged_state[write_word];

endmodule
