# ============================================================================
# mobara_chip_flow.sdc : chip timing for layout, test inputs free
# ============================================================================

# Every port budget counts from its clock's edge at the pins.

# ============================================================================
# Clocks
# ============================================================================

set clk_period 7.5

create_clock -name clk      -period $clk_period [get_ports clk]
create_clock -name rx_clk   -period 10.0        [get_ports rx_clk]
create_clock -name spi_sclk -period 100.0       [get_ports spi_sclk]

# The divider register in the transmitter drives the tx_clk pad, so the
# forwarded clock reaches its pin through a pad as the data do. Once the tree
# is built it is a generated clock on its port, and the timer traces its
# latency from clk through the divider. Before the tree clk is ideal and that
# latency reads zero, so the clock is taken from the input of its pad and
# propagated, which counts its pad's delay into the board load as the data's
# is counted. The divider's clock-to-output and the buffers up to the pad are
# then left out, about 1 ns against setup and in favour of hold, so the hold
# side of the transmit window is judged after the tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  create_generated_clock -name tx_clk -source [get_ports clk] -divide_by 2 [get_ports tx_clk]
  set transmit_reference {}
} else {
  create_generated_clock -name tx_clk -source [get_ports clk] -divide_by 2 [get_pins u_pad_tx_clk/c2p]
  set_propagated_clock [get_clocks tx_clk]
  set transmit_reference [list -reference_pin [get_ports tx_clk]]
}

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ---------------------------------------------------------------- variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------- board
# Timing views leave the clock ports undriven, because the abstract would
# count their driving cell into every arc.
if {[info exists ::mobara_timing_view]} {
  set driven_inputs [all_inputs -no_clocks]
} else {
  set driven_inputs [all_inputs]
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $driven_inputs

set_load 10.0 [all_outputs]

# ============================================================================
# Receive, rx_clk
# ============================================================================

# Valid from 2.0 ns before to 2.0 ns after the rising rx_clk edge
set receive_inputs [get_ports {rx_data* rx_valid rx_first}]
set_input_delay -clock rx_clk -max 8.0 $receive_inputs
set_input_delay -clock rx_clk -min 2.0 $receive_inputs

# ============================================================================
# Transmit, tx_clk
# ============================================================================

# Within 1.2 ns of the forwarded tx_clk edge at the pins
set transmit_outputs [get_ports {tx_data* tx_valid tx_first}]
set_output_delay -clock tx_clk {*}$transmit_reference -max -1.2 $transmit_outputs
set_output_delay -clock tx_clk {*}$transmit_reference -min  1.2 $transmit_outputs

# The data leave on the clk edge on which the divider raises tx_clk, so both
# checks compare data and clock from that one edge: setup 0 and hold -1. The
# cycles are counted in clk (-start), since tx_clk runs at half its rate and
# the default would take the next clk edge.
set_multicycle_path  0 -setup -start -from [get_clocks clk] -to $transmit_outputs
set_multicycle_path -1 -hold  -start -from [get_clocks clk] -to $transmit_outputs

# ============================================================================
# Register interface, spi_sclk
# ============================================================================

# Mode 0: sampled on the rising edge, spi_miso launched on the falling one
set serial_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -max 90.0 $serial_inputs
set_input_delay -clock spi_sclk -min 10.0 $serial_inputs

# spi_cs_n also clears the frame logic. spi_sclk idles low while spi_cs_n is
# high, so the first falling edge after the release follows the first rising
# one: the release is due one cycle later at the spi_miso register, with the
# removal check left at the falling edge before.
set_multicycle_path 2 -setup -end -from [get_ports spi_cs_n] -fall_to [get_clocks spi_sclk]
set_multicycle_path 1 -hold  -end -from [get_ports spi_cs_n] -fall_to [get_clocks spi_sclk]

set_output_delay -clock spi_sclk -max 10.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min  0.0 [get_ports spi_miso]

# ============================================================================
# Asynchronous pins
# ============================================================================

# xoff and rst_n are synchronized in each domain that reads them (rst_n also
# clears the SPI frame logic, released while spi_sclk is idle). Each path to a
# first stage is bounded by one core period, and hold has no meaning there.
set asynchronous_inputs [get_ports {xoff rst_n}]
set_max_delay $clk_period -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# The alarm is a level from one register that no board register samples in
# step with clk, so it is bounded by one core period and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -to [get_ports alarm]
set_false_path -hold -to [get_ports alarm]

# ============================================================================
# Clock domain crossings
# ============================================================================

# Between rx_clk and clk pass the Gray pointers of the input FIFO, the
# dropped-hit toggle and the receive reset request, each into a synchronizer,
# and the FIFO word, which stays stable while the pointers allow its read.
# One core period keeps the pointer bits within a cycle of each other, and hold
# has no meaning between these clocks.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rx_clk]

# Between spi_sclk and clk pass the request and acknowledge toggles into
# synchronizers, and the address, data and read word, which stay stable from
# before each toggle until the other side has answered. One core period bounds
# them, and hold has no meaning between these clocks.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]

# ============================================================================
# Test pins
# ============================================================================

# Left free, test_mode lets clk reach the receive and SPI registers through
# the clock multiplexers. Their pins still count from rx_clk and spi_sclk, so
# the flow cuts the pairs that only scan capture makes, in which the tester
# drives the pins. The mode files hold test_mode and leave these out.
if {![info exists ::mobara_mode]} {
  set_false_path -from $receive_inputs -to [get_clocks clk]
  set_false_path -from $serial_inputs -to [get_clocks clk]
  set_false_path -from [get_clocks clk] -to [get_ports spi_miso]
}

# The flow times the test inputs against clk, so that the shift paths get hold
# repair and scan_en a buffer tree. The function and memory-test mode files
# hold test_mode and scan_en by case analysis.
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay -clock clk 2.0 $test_inputs

# test_mode and scan_en are left free here only so that the test clock and the
# shift paths reach repair. A change of test_mode is never timed in a mode.
# The capture mode times the change of scan_en at sign-off, which the flow
# leaves out: its extraction puts about 1.6 pF on the bond pad, so the pad
# alone takes 2.3 ns at the slow corner. A bound of the 9.75 ns that capture
# leaves made repair put about twenty cells in a row on the scan_en tree,
# which gained 0.15 ns there and cost 0.1 ns of function setup (run chip_11).
# The tree that repair builds for fanout alone meets capture with over 3 ns
# to spare.
if {![info exists ::mobara_mode]} {
  set_false_path -from [get_ports {test_mode scan_en}]
}

# In test mode the reset pin reaches every clear directly, through the release
# multiplexer of each reset synchronizer. The shift and capture modes leave
# that path what the tester leaves of its period (40 ns less its 30 ns and the
# 0.25 ns of uncertainty), so the flow bounds it so, in place of the core
# period meant for the synchronizers' first stages.
if {![info exists ::mobara_mode]} {
  set_max_delay 9.75 -ignore_clock_latency -from [get_ports rst_n] -through [get_pins *u_release_mux/A1]
}

# The tester strobes the scan outputs only while shifting, which the shift mode
# times against its own budget. Here they are sampled 1.0 ns after the clk
# edge at the pins, since the pad alone takes over 4 ns into the board load at
# the slow corner. This keeps the last register of each chain near its pad.
set_output_delay -clock clk -max -1.0 [get_ports scan_out*]
set_output_delay -clock clk -min -1.0 [get_ports scan_out*]
