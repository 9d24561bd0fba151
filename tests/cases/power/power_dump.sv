// ============================================================================
// power_dump.sv : value dump of the core in the power window
// ============================================================================
`timescale 1ns/1ps

`define CORE mobara_chip_tb.dut.u_core

// The macro models are left out, so each slice is dumped below its own
// scope, with the memory wrappers' own signals only.
`define DUMP_SLICE(slice) \
  $dumpvars(1, `CORE.slice); \
  $dumpvars(0, `CORE.slice.g_lane[0]); \
  $dumpvars(0, `CORE.slice.g_lane[1]); \
  $dumpvars(0, `CORE.slice.u_buffer); \
  $dumpvars(0, `CORE.slice.u_scrubber); \
  $dumpvars(0, `CORE.slice.u_bist); \
  $dumpvars(1, `CORE.slice.u_window); \
  $dumpvars(1, `CORE.slice.u_state);

module power_dump;

  string file;
  real   from_ns;
  real   to_ns;

  initial begin
    if (!$value$plusargs("dump_file=%s", file)
        || !$value$plusargs("dump_from_ns=%f", from_ns)
        || !$value$plusargs("dump_to_ns=%f", to_ns)
        || to_ns <= from_ns)
      $fatal(1, "power_dump: needs +dump_file, +dump_from_ns and +dump_to_ns, in that order in time");

    $dumpfile(file);

    // Top level
    $dumpvars(1, `CORE);
    $dumpvars(0, `CORE.u_clk_rx_mux);
    $dumpvars(0, `CORE.u_clk_spi_mux);
    $dumpvars(0, `CORE.u_rst_core);
    $dumpvars(0, `CORE.u_rst_pipe);
    $dumpvars(0, `CORE.u_rst_fifo);
    $dumpvars(0, `CORE.u_rst_rx);
    $dumpvars(0, `CORE.u_rst_rx_event);
    $dumpvars(0, `CORE.u_rx);
    $dumpvars(0, `CORE.u_fifo);
    $dumpvars(0, `CORE.u_spine);
    $dumpvars(0, `CORE.u_records);
    $dumpvars(0, `CORE.u_tx);
    $dumpvars(0, `CORE.u_alarm);
    $dumpvars(0, `CORE.u_spi);
    $dumpvars(0, `CORE.u_regs);
    $dumpvars(0, `CORE.u_bist);

    // Slices
    `DUMP_SLICE(u_slice0)
    `DUMP_SLICE(u_slice1)
    `DUMP_SLICE(u_slice2)
    `DUMP_SLICE(u_slice3)
    `DUMP_SLICE(u_slice4)
    `DUMP_SLICE(u_slice5)

    // Window only
    $dumpoff;
    #(from_ns);
    $dumpon;
    #(to_ns - from_ns);
    $dumpoff;
  end

endmodule

`undef DUMP_SLICE
`undef CORE
