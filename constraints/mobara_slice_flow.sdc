# ============================================================================
# mobara_slice_flow.sdc : slice timing for layout, test inputs free
# ============================================================================

# ============================================================================
# Clock
# ============================================================================

# The shift mode reads this file with its own period.
set clk_period 7.5
if {[info exists ::mobara_period]} {
  set clk_period $::mobara_period
}

create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ---------------------------------------------------------------- variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------- environment
# Timing views leave the clock port undriven, because the abstract would
# count its driving cell into every arc.
if {[info exists ::mobara_timing_view]} {
  set driven_inputs [all_inputs -no_clocks]
} else {
  set driven_inputs [all_inputs]
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $driven_inputs

# About 300 um of wire across the spine and one gate input
set_load 0.06 [all_outputs]

# ============================================================================
# Ports, against the mean clock arrival at the slice registers
# ============================================================================

# Every time below counts from the clk edge at the registers, which the chip
# tree balances between the spine and the slices. Each input budget is the
# latest arrival that flat timing of the routed chip (run 7, slow corner)
# found at any slice's pin, plus about 0.3 ns, in steps of 0.1 ns.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ---------------------------------------------------------------- probe command
# The tick and epoch come through the spine's tick extension, and the hit,
# index and self fields through its rescan selection, after the command
# registers.
set_input_delay {*}$outside -max 5.5 [get_ports cmd_tick*]
set_input_delay {*}$outside -min 0.1 [get_ports cmd_tick*]
set_input_delay {*}$outside -max 4.6 [get_ports cmd_epoch*]
set_input_delay {*}$outside -min 0.1 [get_ports cmd_epoch*]
set_input_delay {*}$outside -max 3.8 [get_ports {cmd_hit* cmd_index* cmd_self_valid}]
set_input_delay {*}$outside -min 0.1 [get_ports {cmd_hit* cmd_index* cmd_self_valid}]
set_input_delay {*}$outside -max 3.0 [get_ports {cmd_own cmd_valid cmd_issue cmd_rescan cmd_self_slot*}]
set_input_delay {*}$outside -min 0.1 [get_ports {cmd_own cmd_valid cmd_issue cmd_rescan cmd_self_slot*}]
set_input_delay {*}$outside -max 2.2 [get_ports {sweep_start cfg_epoch*}]
set_input_delay {*}$outside -min 0.1 [get_ports {sweep_start cfg_epoch*}]

# ---------------------------------------------------------------- decision
# The spine decides in cycle 6->7 from the slices' lane registers. The slot
# and count results leave the decision last.
set_input_delay {*}$outside -max 5.3 [get_ports {dec_slot* dec_count*}]
set_input_delay {*}$outside -min 0.1 [get_ports {dec_slot* dec_count*}]
set_input_delay {*}$outside -max 4.8 [get_ports {dec_valid dec_self dec_core dec_border}]
set_input_delay {*}$outside -min 0.1 [get_ports {dec_valid dec_self dec_core dec_border}]

# ---------------------------------------------------------------- configuration
set configuration_inputs [get_ports {cfg_time_radius* cfg_core_threshold*}]
set_input_delay {*}$outside -max 3.1 $configuration_inputs
set_input_delay {*}$outside -min 0.1 $configuration_inputs

# ---------------------------------------------------------------- memory test
set_input_delay {*}$outside -max 3.2 [get_ports -filter "direction == input" bist_*]
set_input_delay {*}$outside -min 0.1 [get_ports -filter "direction == input" bist_*]

# ---------------------------------------------------------------- reset and scan
# The pipeline reset leaves a synchronizer, and scan_en and test_mode leave
# their pads, through buffer trees of the chip.
set_input_delay {*}$outside -max 4.0 [get_ports {rst_n scan_en test_mode}]
set_input_delay {*}$outside -min 0.1 [get_ports {rst_n scan_en test_mode}]
set_input_delay {*}$outside -max 1.5 [get_ports scan_in]
set_input_delay {*}$outside -min 0.1 [get_ports scan_in]

# ---------------------------------------------------------------- lane and status outputs
# Every output leaves a register. The spine's decision logic and the wire back
# across it take 5.0 ns of the period, setup included.
set_output_delay {*}$outside -max 5.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
