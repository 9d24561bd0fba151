# ============================================================================
# antenna_check.tcl : antenna rules on a routed DEF
# ============================================================================

foreach lef $::env(ANTENNA_LEFS) {
  read_lef $lef
}
read_def $::env(ANTENNA_DEF)

check_antennas -report_file $::env(ANTENNA_REPORT)
