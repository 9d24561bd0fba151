# ============================================================================
# report_timing.tcl : timing of one saved stage at one corner
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(STAGE)
set step  [string index $stage 0]
read_db $::env(RESULTS_DIR)/$stage.odb

# The stage's written constraints name the slow library, so the source
# constraints are read, as the flow saw them at this stage.
set ::clock_tree_built [expr {$step >= 4}]
read_sdc $::env(FLOW_SDC_FILE)
if {$step >= 4} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl

if {$step >= 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ---------------------------------------------------------------- setup
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3

# ---------------------------------------------------------------- hold
report_checks -path_delay min -group_path_count 3 -digits 3
report_worst_slack -min -digits 3

# ---------------------------------------------------------------- limits
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_design_area
