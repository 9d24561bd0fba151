# ============================================================================
# mobara_chip_capture.sdc : chip timing in scan capture
# ============================================================================

# Every port budget counts from the clk edge at the pins.

# ---------------------------------------------------------------- mode
# Capture holds test_mode high, so the receive and SPI domains run on clk
# behind the clock multiplexers and the reset pin reaches every clear
# directly. scan_en is left free: the tester lowers it for the capture cycle
# and raises it again, so both the shift paths and the functional paths are
# timed at the shift period, and the change of scan_en itself as well.
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# Clock
# ============================================================================

# rx_clk and spi_sclk reach no register in this mode, and tx_clk is plain
# data from the divider register.
create_clock -name clk -period 40.0 [get_ports clk]

set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ---------------------------------------------------------------- variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------- board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ============================================================================
# Tester
# ============================================================================

# Driven from 10 ns before to 4 ns after the clk edge, and strobed 10 ns
# before the next one
set tester_inputs [get_ports {rst_n rx_data* rx_valid rx_first xoff spi_cs_n spi_mosi scan_en scan_in*}]
set_input_delay -clock clk -max 30.0 $tester_inputs
set_input_delay -clock clk -min  4.0 $tester_inputs

set_output_delay -clock clk -max 10.0 [all_outputs]
set_output_delay -clock clk -min  0.0 [all_outputs]

# The spi_miso register is the only one on the falling edge, 20 ns into the
# cycle, inside the window in which the tester moves rst_n and scan_en (and
# spi_cs_n, which test mode takes off its clear through a gate whose select
# the timer does not follow). Its bit is unknown in every capture pattern, in
# its load, its unload and at the spi_miso pin, and its output reaches only
# the spi_miso pad and the scan input of its chain successor, which the
# capture test checks on the routed netlist. An unknown value there changes
# no other captured bit, and a value caught in transition has the half
# period before the successor's edge to settle. These paths are not timed.
set_false_path -from [get_ports {rst_n spi_cs_n scan_en}] -fall_to [get_clocks clk]
