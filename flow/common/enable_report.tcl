# ============================================================================
# enable_report.tcl : worst setup paths into the clock gate enables
# ============================================================================

# Sourced in a placed session, with the stage name in ::enable_report_stage
# (3_place if unset). Before the tree is built the gate and its flip-flops
# share an ideal clock edge. Once it is built the gate's edge comes earlier
# than theirs, so the enable loses that much of its setup slack.

set stage  [expr {[info exists ::enable_report_stage] ? $::enable_report_stage : "3_place"}]
set file   [file join $::env(REPORTS_DIR) ${stage}_clock_enables.rpt]
set scenes {}
if {[llength [get_scenes]] > 1} {
  set scenes [list -scenes slow]
}

set enables {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] findMTerm GCLK] != "NULL"} {
    lappend enables [get_pins "[$inst getName]/GATE"]
  }
}

set output [open $file w]
puts $output "Clock gate enables at $stage: [llength $enables], slow corner"
close $output

if {[llength $enables] > 0} {
  set ends [find_timing_paths -to $enables -path_delay max {*}$scenes \
    -group_path_count [expr {4 * [llength $enables]}] -endpoint_path_count 4]

  # An enable behind a test clock multiplexer has a path for each clock.
  set worst [dict create]
  foreach end $ends {
    set pin   [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
      dict set worst $pin $slack
    }
  }
  set slacks [lsort -real [dict values $worst]]
  set tight 0
  foreach slack $slacks {
    if {$slack < 0.5} {
      incr tight
    }
  }

  set output [open $file a]
  puts $output [format "%d timed, worst slack %.3f ns, median %.3f ns, %d below 0.5 ns\n" \
    [llength $slacks] [lindex $slacks 0] [lindex $slacks [expr {[llength $slacks] / 2}]] $tight]
  close $output

  report_checks -to $enables -path_delay max {*}$scenes -group_path_count 5 \
    -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 >> $file
}
utl::info FLW 952 "[llength $enables] clock gate enables in ${stage}_clock_enables.rpt"
