# ============================================================================
# mobara_chip_func.sdc : chip timing in function mode
# ============================================================================

# ---------------------------------------------------------------- mode
# Function mode holds both test pins low: the receive and SPI domains run on
# their own clocks behind the clock multiplexers, and the scan path is off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The board holds the scan inputs low outside scan.
set_case_analysis 0 [get_ports scan_in*]

set ::mobara_mode func
source [file join [file dirname [info script]] mobara_chip_flow.sdc]
unset ::mobara_mode
