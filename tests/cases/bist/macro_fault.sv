// ============================================================================
// macro_fault.sv : stuck read-data bit probes for the SRAM macros
// ============================================================================
`timescale 1ns/1ps

// A probe is bound into every instance of the two macro models, so the fault
// reaches the macro in RTL, in the flattened netlists and inside a hardened
// slice alike. Each probe takes its slice from its own instance path, which
// holds u_slice0 to u_slice5 at every level.
package mobara_fault_pkg;

  localparam int MACROS     = 12;
  localparam int WINDOW_BIT = 37;
  localparam int STATE_BIT  = 19;

  int selected    = -1;
  bit stuck_value = 1'b0;
  int probes[MACROS];
  int strays      = 0;

  // Numbered as BIST_RESULT: window banks 0 to 5, state banks 6 to 11
  function automatic int register_probe(string path, int bank);
    int slice_number;
    slice_number = -1;
    for (int i = 0; i + 7 < path.len(); i++)
      if (path.substr(i, i + 6) == "u_slice" && path.getc(i + 7) inside {["0":"5"]})
        slice_number = path.getc(i + 7) - "0";
    if (slice_number < 0) begin
      $display("fault probe outside a slice: %s", path);
      strays++;
      return -1;
    end
    probes[6 * bank + slice_number]++;
    return 6 * bank + slice_number;
  endfunction

endpackage

module mobara_window_fault;

  int number = -1;

  initial
    number = mobara_fault_pkg::register_probe($sformatf("%m"), 0);

  always @(mobara_fault_pkg::selected) begin
    if (number >= 0 && mobara_fault_pkg::selected == number)
      force RM_IHPSG13_1P_256x64_c2_bm_bist.A_DOUT[mobara_fault_pkg::WINDOW_BIT] = mobara_fault_pkg::stuck_value;
    else
      release RM_IHPSG13_1P_256x64_c2_bm_bist.A_DOUT[mobara_fault_pkg::WINDOW_BIT];
  end

endmodule

module mobara_state_fault;

  int number = -1;

  initial
    number = mobara_fault_pkg::register_probe($sformatf("%m"), 1);

  always @(mobara_fault_pkg::selected) begin
    if (number >= 0 && mobara_fault_pkg::selected == number)
      force RM_IHPSG13_2P_256x32_c2_bm_bist.A_DOUT[mobara_fault_pkg::STATE_BIT] = mobara_fault_pkg::stuck_value;
    else
      release RM_IHPSG13_2P_256x32_c2_bm_bist.A_DOUT[mobara_fault_pkg::STATE_BIT];
  end

endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist mobara_window_fault u_fault ();
bind RM_IHPSG13_2P_256x32_c2_bm_bist mobara_state_fault u_fault ();
