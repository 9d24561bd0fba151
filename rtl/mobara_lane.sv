// ============================================================================
// mobara_lane.sv : one compare lane of a slice
// ============================================================================

module mobara_lane (
  // stored hit
  input  logic [15:0] state,
  input  logic [13:0] stored_tick,
  input  logic [11:0] stored_charge,
  input  logic [2:0]  ring_slot,

  // probe
  input  logic        new_hit,
  input  logic        own,
  input  logic [15:0] center_tick,
  input  logic [1:0]  epoch,
  input  logic [2:0]  pointer,
  input  logic        self_valid,
  input  logic [2:0]  self_slot,

  // configuration
  input  logic [7:0]  time_radius,
  input  logic [3:0]  core_threshold,

  // results
  output logic        neighbor,
  output logic        core,
  output logic        promoted,
  output logic        labeled,
  output logic [4:0]  slot,
  output logic [11:0] charge,
  output logic [15:0] tick,
  output logic        self_hit,
  output logic        evict,
  output logic        claim,
  output logic [15:0] next_state
);

  // --------------------------------------------------------------------------
  // Stored fields
  // --------------------------------------------------------------------------

  logic       stored_valid;
  logic [1:0] stored_epoch;
  logic       stored_core;
  logic [3:0] stored_count;

  assign stored_valid = state[15];
  assign stored_epoch = state[14:13];
  assign stored_core  = state[12];
  assign labeled      = state[11];
  assign slot         = state[10:6];
  assign stored_count = state[5:2];

  assign tick   = {stored_epoch, stored_tick};
  assign charge = stored_charge;

  // --------------------------------------------------------------------------
  // Neighbor test
  // --------------------------------------------------------------------------

  logic        live;
  logic [15:0] distance;
  logic [15:0] offset;
  logic        in_time;

  assign live = stored_valid && (stored_epoch == epoch || stored_epoch == epoch - 2'd1);

  // |distance| <= radius is tested as distance + radius <= 2 * radius, unsigned
  assign distance = center_tick - tick;
  assign offset   = distance + {8'd0, time_radius};
  assign in_time  = offset <= {7'd0, time_radius, 1'b0};

  assign claim    = new_hit && own && ring_slot == pointer;
  assign self_hit = !new_hit && own && self_valid && ring_slot == self_slot;
  assign neighbor = live && in_time && !claim && !self_hit;
  assign evict    = claim && stored_valid;

  // --------------------------------------------------------------------------
  // Count and promotion
  // --------------------------------------------------------------------------

  logic       counted;
  logic [3:0] count_next;

  assign counted    = new_hit && neighbor && stored_count != 4'd15;
  assign count_next = counted ? stored_count + 4'd1 : stored_count;
  assign promoted   = new_hit && neighbor && !stored_core && count_next >= core_threshold;
  assign core       = stored_core || promoted;

  // The new hit takes the replaced slot now; the decision fills in its core, label and count.
  assign next_state = claim ? {1'b1, center_tick[15:14], 11'd0, state[1:0]}
                            : {state[15:13], core, state[11:6], count_next, state[1:0]};

endmodule
