# ============================================================================
# mobara_chip_bist.sdc : chip timing while the memory test runs
# ============================================================================

# ---------------------------------------------------------------- mode
# The memory test runs with both test pins low and every clock at its own
# period. Its enable is a register, so the test paths are timed beside the
# functional ones, and the pins keep their functional budgets.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The board holds the scan inputs low outside scan.
set_case_analysis 0 [get_ports scan_in*]

set ::mobara_mode bist
source [file join [file dirname [info script]] mobara_chip_flow.sdc]
unset ::mobara_mode
