# ============================================================================
# capture_timing.tcl : capture-mode slack of each level and its test pins
# ============================================================================
#
# Run from the project's root:  sta -no_splash -exit scripts/capture_timing.tcl
# The settings come from the environment, each with a default below. Without
# CAPTURE_SESSION the script starts one session of itself per level and
# corner and prints the summary. The exit status is 0 when every figure was
# found and none is negative, 1 otherwise.

source [file join [file dirname [info script]] flat_design.tcl]

set out_dir     [setting CAPTURE_OUT build/checks/capture_timing]
set constraints [setting CAPTURE_CONSTRAINTS constraints]
set chip_dir    [setting CAPTURE_CHIP build/chip/final]
set slice_dir   [setting CAPTURE_SLICE build/slice/final]
set levels      [setting CAPTURE_LEVELS "slice chip"]
set corners     [setting CAPTURE_CORNERS "slow fast"]
set threads     [setting CAPTURE_THREADS 4]
set chip_spef   [setting CAPTURE_CHIP_SPEF $chip_dir/mobara_chip.spef]
set slice_spef  [setting CAPTURE_SLICE_SPEF $slice_dir/mobara_slice.spef]

# Each row: name, path group, check, and the report_checks options
set figures {
  {all       setup     {-path_delay max}}
  {all       hold      {-path_delay min}}
  {scan_en   setup     {-path_delay max -from [get_ports scan_en]}}
  {scan_en   hold      {-path_delay min -from [get_ports scan_en]}}
  {rst_n     recovery  {-path_delay max -from [get_ports rst_n]}}
  {rst_n     removal   {-path_delay min -from [get_ports rst_n]}}
  {clears    shift     {-path_delay max -fall_from [get_ports rst_n] -to $::scan_data_pins}}
  {clears    capture   {-path_delay max -fall_from [get_ports rst_n] -to $::data_pins}}
}

# The last two rows follow a fall of rst_n through the clears it drives and
# the logic behind them, which the timer leaves out unless told. A pattern
# with reset lowers rst_n in its last shift cycle (Mobara-CLS Integration
# Notes, section 7), so such a path has one cycle to a scan data pin and two
# to a functional data pin, whose next edge is the capture edge. The capture
# bench refuses a change of rst_n in a capture cycle.

# ============================================================================
# Summary of every session
# ============================================================================

if {![info exists ::env(CAPTURE_SESSION)]} {
  file mkdir $out_dir
  set status 0

  foreach level $levels {
    foreach corner $corners {
      set ::env(CAPTURE_SESSION) "$level $corner"
      set log $out_dir/${level}_$corner.log
      file delete -force $out_dir/${level}_$corner.tsv
      if {[catch {exec sta -no_splash -threads $threads -exit [info script] > $log 2>@1}]} {
        set status 1
      }
    }
  }
  unset ::env(CAPTURE_SESSION)

  puts [format "%-6s %-5s %-8s %-9s %9s  %s" level corner from check "slack ns" endpoint]
  foreach level $levels {
    foreach corner $corners {
      set result $out_dir/${level}_$corner.tsv
      if {[catch {open $result} channel]} {
        puts [format "%-6s %-5s %s" $level $corner "no result, see $out_dir/${level}_$corner.log"]
        set status 1
        continue
      }
      set rows [split [string trim [read $channel]] "\n"]
      close $channel
      if {[llength $rows] != [llength $figures]} {
        puts [format "%-6s %-5s %s" $level $corner "unreadable result $result"]
        set status 1
        continue
      }
      foreach row $rows {
        lassign [split $row "\t"] from check slack endpoint
        puts [format "%-6s %-5s %-8s %-9s %9s  %s" $level $corner $from $check $slack $endpoint]
        if {![string is double -strict $slack] || $slack < 0} {
          set status 1
        }
      }
    }
  }
  puts "capture mode, tester pins from 4 to 30 ns after the clk edge, reports in $out_dir"
  puts [expr {$status == 0 ? "CAPTURE TIMING PASS" : "CAPTURE TIMING FAIL"}]
  exit $status
}

# ============================================================================
# One level at one corner
# ============================================================================

lassign $::env(CAPTURE_SESSION) level corner

# ---------------------------------------------------------------- design
switch -- $level {
  chip {
    read_flat_design $corner $chip_dir $slice_dir $chip_spef $slice_spef \
      $constraints/mobara_chip_capture.sdc $out_dir/chip_${corner}_spef.log
  }
  slice {
    read_slice_design $corner $slice_dir $slice_spef $constraints/mobara_slice_capture.sdc \
      $out_dir/slice_${corner}_spef.log
  }
  default {
    puts "ERROR unknown level $level"
    exit 1
  }
}

# ============================================================================
# Worst path of each kind
# ============================================================================

set report [open $out_dir/${level}_$corner.rpt w]
set rows {}
foreach figure $figures {
  lassign $figure from check options
  if {$from eq "clears" && ![info exists ::data_pins]} {
    sta::set_preset_clr_arcs_enabled 1
    set ::scan_data_pins [get_pins -hierarchical */SCD]
    set ::data_pins [get_pins -hierarchical -filter "direction == input" */D]
    set_multicycle_path 2 -setup -fall_from [get_ports rst_n] -to $::data_pins
  }
  set text [timer_text "report_checks $options -format full_clock_expanded -fields {slew cap fanout} -digits 3"]
  puts $report "==== $level $corner: worst $check from $from"
  puts $report $text
  # One path is reported for each path group: the worst of them counts.
  set endpoints [regexp -all -inline {Endpoint: (\S+)} $text]
  set slacks [regexp -all -inline {(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)} $text]
  set slack none
  set endpoint none
  if {[llength $slacks] == 0 || [llength $slacks] != [llength $endpoints]} {
    fail "no $check path from $from"
  } else {
    foreach {- name} $endpoints {- value} $slacks {
      if {$slack eq "none" || $value < $slack} {
        set slack $value
        set endpoint $name
      }
    }
  }
  lappend rows [join [list $from $check $slack $endpoint] "\t"]
}
close $report

set channel [open $out_dir/${level}_$corner.tsv w]
puts $channel [join $rows "\n"]
close $channel
exit [expr {[llength $failures] == 0 ? 0 : 1}]
