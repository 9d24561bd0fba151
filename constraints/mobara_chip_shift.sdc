# ============================================================================
# mobara_chip_shift.sdc : chip timing in scan shift
# ============================================================================

# Every port budget counts from the clk edge at the pins.

# ---------------------------------------------------------------- mode
# Shift mode holds both test pins high: the receive and SPI domains run on clk
# behind the clock multiplexers, and every register shifts its chain.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
# before the next one. The reset pin drives every clear directly in test mode.
set tester_inputs [get_ports {rst_n rx_data* rx_valid rx_first xoff spi_cs_n spi_mosi scan_in*}]
set_input_delay -clock clk -max 30.0 $tester_inputs
set_input_delay -clock clk -min  4.0 $tester_inputs

set_output_delay -clock clk -max 10.0 [all_outputs]
set_output_delay -clock clk -min  0.0 [all_outputs]

# The spi_miso register is the only one on the falling edge, which lies inside
# the tester's window for rst_n and spi_cs_n. Test mode takes spi_cs_n off its
# clear, through a gate whose select the timer does not follow, and a release
# of rst_n at that edge is undone by shifting, which reloads the register
# before the tester strobes it. Neither path is timed.
set_false_path -from [get_ports {rst_n spi_cs_n}] -fall_to [get_clocks clk]
