# ============================================================================
# post_cts.tcl : constraints after the tree, then timing repair
# ============================================================================

# The constraints switch the port budgets to the built tree when they see
# this flag, so they are read again here before repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- reports
set ::clock_report_stage  4_cts
set ::enable_report_stage 4_cts
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] enable_report.tcl]
