# ============================================================================
# mobara_slice_shift.sdc : slice timing in scan shift
# ============================================================================

# ---------------------------------------------------------------- mode
# Shift mode holds both test inputs high, so every register shifts its chain.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The port delays stay those of function mode, since the same spine registers
# and wires drive the slice, and only the period grows.
set ::mobara_period 40.0
source [file join [file dirname [info script]] mobara_slice_flow.sdc]
unset ::mobara_period
