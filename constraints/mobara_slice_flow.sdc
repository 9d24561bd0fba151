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
# tree balances between the spine and the slices. Registers of the spine and
# of the memory test controller launch the command, test and scan inputs, and
# about 1.0 ns of buffered wire follows their clock-to-output delay.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ---------------------------------------------------------------- probe command
set command_inputs [get_ports {cmd_* cfg_epoch* sweep_start}]
set_input_delay {*}$outside -max 1.5 $command_inputs
set_input_delay {*}$outside -min 0.1 $command_inputs

# ---------------------------------------------------------------- decision
# The spine decides in cycle 6->7 from this slice's own lane registers: 2.5 ns
# for the lane outputs to leave the slice, then 2.0 ns of decision logic.
set decision_inputs [get_ports dec_*]
set_input_delay {*}$outside -max 4.5 $decision_inputs
set_input_delay {*}$outside -min 0.1 $decision_inputs

# ---------------------------------------------------------------- configuration
set configuration_inputs [get_ports {cfg_time_radius* cfg_core_threshold*}]
set_input_delay {*}$outside -max 1.5 $configuration_inputs
set_input_delay {*}$outside -min 0.1 $configuration_inputs

# The radius and the threshold change only while the clusterer is disabled,
# and no probe starts before the sweep that follows enable, so they are static
# whenever the lanes read them. That protocol cannot be shown to the timer as a
# multicycle, so the paths are bounded by one core period, free of the clock
# tree, in place of a false path.
set_max_delay 7.5 -ignore_clock_latency -from $configuration_inputs

# ---------------------------------------------------------------- memory test
set test_inputs [get_ports -filter "direction == input" bist_*]
set_input_delay {*}$outside -max 1.5 $test_inputs
set_input_delay {*}$outside -min 0.1 $test_inputs

# ---------------------------------------------------------------- reset and scan
# The pipeline reset leaves a synchronizer, and scan_en and test_mode leave
# their pads, through buffer trees of the chip that take about 0.5 ns more.
set tree_inputs [get_ports {rst_n scan_en test_mode}]
set_input_delay {*}$outside -max 2.0 $tree_inputs
set_input_delay {*}$outside -min 0.1 $tree_inputs

set_input_delay {*}$outside -max 1.5 [get_ports scan_in]
set_input_delay {*}$outside -min 0.1 [get_ports scan_in]

# ---------------------------------------------------------------- lane and status outputs
# Every output leaves a register. The spine's decision logic and the wire back
# across it take 5.0 ns of the period, setup included.
set_output_delay {*}$outside -max 5.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
