# ============================================================================
# mobara_slice_capture.sdc : slice timing in scan capture
# ============================================================================

# ---------------------------------------------------------------- mode
# Capture holds test_mode high and leaves scan_en free, so the shift paths
# and the functional paths are both timed at the shift period, and the change
# of scan_en as well. The other inputs leave spine registers as in function
# mode and keep those budgets.
set_case_analysis 1 [get_ports test_mode]

set ::mobara_period 40.0
source [file join [file dirname [info script]] mobara_slice_flow.sdc]
unset ::mobara_period

# ---------------------------------------------------------------- tester pins
# In test mode scan_en and rst_n come from their pads, rst_n through the
# release multiplexer of the pipeline reset, and the tester moves them from
# 4 to 30 ns after the clk edge at the pins. Each budget is the arrival at
# any slice's pin that flat timing of the routed chip in capture found
# (run 10, latest at the slow corner, earliest at the fast one), against the
# clock at the slice registers, widened by about 0.3 ns.
set_input_delay {*}$outside -max 34.5 [get_ports rst_n]
set_input_delay {*}$outside -min  3.8 [get_ports rst_n]
set_input_delay {*}$outside -max 33.8 [get_ports scan_en]
set_input_delay {*}$outside -min  3.8 [get_ports scan_en]
