# ============================================================================
# mobara_slice_func.sdc : slice timing in function mode
# ============================================================================

# ---------------------------------------------------------------- mode
# Function mode holds both test inputs low, so the scan paths are not timed.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] mobara_slice_flow.sdc]
