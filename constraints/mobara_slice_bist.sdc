# ============================================================================
# mobara_slice_bist.sdc : slice timing while the memory test runs
# ============================================================================

# ---------------------------------------------------------------- mode
# The memory test runs with both test inputs low, at the core period. Its
# enable is a register, so the test paths are timed beside the functional ones.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] mobara_slice_flow.sdc]
