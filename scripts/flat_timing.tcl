# ============================================================================
# flat_timing.tcl : chip and slice gates timed flat
# ============================================================================
#
# Run from the project's root:  sta -no_splash -exit scripts/flat_timing.tcl
# The settings come from the environment, each with a default below. Without
# FLAT_SESSION the script starts one session of itself per mode and corner
# and prints the summary. The exit status is 0 when every session is clean,
# 1 when one is not or cannot run.

source [file join [file dirname [info script]] flat_design.tcl]

set out_dir     [setting FLAT_OUT build/checks/flat_timing]
set constraints [setting FLAT_CONSTRAINTS constraints]
set chip_dir    [setting FLAT_CHIP build/chip/final]
set slice_dir   [setting FLAT_SLICE build/slice/final]
set modes       [setting FLAT_MODES "func shift capture bist"]
set corners     [setting FLAT_CORNERS "slow fast"]
set threads     [setting FLAT_THREADS 4]

# The parasitics of either level may be given per corner, with CORNER in
# the path standing for slow or fast.
set chip_spef  [setting FLAT_CHIP_SPEF $chip_dir/mobara_chip.spef]
set slice_spef [setting FLAT_SLICE_SPEF $slice_dir/mobara_slice.spef]

# ============================================================================
# Summary of every session
# ============================================================================

if {![info exists ::env(FLAT_SESSION)]} {
  file mkdir $out_dir
  set status 0

  foreach corner $corners {
    foreach mode $modes {
      set ::env(FLAT_SESSION) "$mode $corner"
      set log $out_dir/${mode}_$corner.log
      file delete -force $out_dir/${mode}_$corner.tsv
      set started [clock seconds]
      if {[catch {exec sta -no_splash -threads $threads -exit [info script] > $log 2>@1}]} {
        set status 1
      }
      puts "session $mode $corner ended after [expr {[clock seconds] - $started}] s, log $log"
    }
  }
  unset ::env(FLAT_SESSION)

  puts ""
  puts [format "%-6s %-5s %10s %10s %10s %10s %6s %6s %6s  %s" \
    mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" unann uncon width verdict]
  foreach corner $corners {
    foreach mode $modes {
      set result $out_dir/${mode}_$corner.tsv
      if {[catch {open $result} channel]} {
        puts [format "%-6s %-5s %s" $mode $corner "no result, see the session log"]
        set status 1
        continue
      }
      set fields [split [string trim [read $channel]] "\t"]
      close $channel
      if {[llength $fields] != 10} {
        puts [format "%-6s %-5s %s" $mode $corner "unreadable result $result"]
        set status 1
        continue
      }
      puts [format "%-6s %-5s %10s %10s %10s %10s %6s %6s %6s  %s" {*}$fields]
      if {[lindex $fields end] ne "pass"} {
        set status 1
      }
    }
  }
  puts "slack and TNS in ns, unannotated loaded nets, unconstrained endpoints, pulse-width misses"
  puts [expr {$status == 0 ? "FLAT TIMING PASS" : "FLAT TIMING FAIL"}]
  exit $status
}

# ============================================================================
# One mode at one corner
# ============================================================================

lassign $::env(FLAT_SESSION) mode corner
set report $out_dir/${mode}_$corner.rpt

# ---------------------------------------------------------------- design
lassign [read_flat_design $corner $chip_dir $slice_dir $chip_spef $slice_spef \
  $constraints/mobara_chip_$mode.sdc $out_dir/${mode}_${corner}_spef.log] slices physical

# ============================================================================
# Checks
# ============================================================================

# ---------------------------------------------------------------- slack
set setup_wns [figure [timer_text {report_worst_slack -max -digits 3}] \
  {worst slack max\s+(\S+)} "setup slack"]
set setup_tns [figure [timer_text {report_tns -max -digits 3}] \
  {tns max\s+(\S+)} "setup TNS"]
set hold_wns [figure [timer_text {report_worst_slack -min -digits 3}] \
  {worst slack min\s+(\S+)} "hold slack"]
set hold_tns [figure [timer_text {report_tns -min -digits 3}] \
  {tns min\s+(\S+)} "hold TNS"]
if {$setup_wns < 0} { fail "setup slack $setup_wns ns" }
if {$hold_wns < 0}  { fail "hold slack $hold_wns ns" }

# ---------------------------------------------------------------- pulse width
set text [timer_text {report_check_types -min_pulse_width -min_period -violators}]
set width_misses [regexp -all -line {\(VIOLATED\)\s*$} $text]
if {$width_misses > 0} { fail "$width_misses pulse width or period misses" }

# ---------------------------------------------------------------- annotation
# A driver without parasitics counts only when its net has a load: the state
# macros' unused port B outputs and spare tie cells drive nothing. The port
# nets between a bond pad and its pad cell are the pins themselves, where the
# budgets are set, and the sign-off extraction gives them none.
set text [timer_text {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $text -> count] \
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fail "no annotation count in the timer's report"
  set unannotated nan
} else {
  set unannotated {}
  set unloaded 0
  set port_nets 0
  foreach line [split $text "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    if {[get_ports -quiet $name] ne ""} {
      incr port_nets
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]
        && [get_property $pin lib_pin_name] eq "pad"} {
      incr port_nets
      continue
    }
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
    if {[llength $loads] > 0} {
      lappend unannotated $name
    } else {
      incr unloaded
    }
  }
  set unannotated [llength $unannotated]
  if {$unannotated > 0 || $partial > 0} {
    fail "$unannotated loaded drivers without parasitics, $partial partly annotated"
  }
}

# ---------------------------------------------------------------- constrained
# The timer lists a forwarded clock's port and an endpoint bounded only by
# set_max_delay from an unclocked input as unconstrained. The first is left
# out, and the second counts when no bounded path reaches it.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set text [timer_text {check_setup -verbose -unconstrained_endpoints}]
set unconstrained 0
set bounded 0
foreach line [split $text "\n"] {
  if {![regexp {^  (\S+)$} $line -> name] || [lsearch -exact $clock_sources $name] >= 0} {
    continue
  }
  set endpoint [get_pins -quiet $name]
  if {$endpoint eq ""} {
    set endpoint [get_ports -quiet $name]
  }
  if {$endpoint ne "" && [llength [find_timing_paths -to $endpoint -path_delay max]] > 0} {
    incr bounded
  } else {
    incr unconstrained
    puts "unconstrained endpoint $name"
  }
}
if {$unconstrained > 0} {
  fail "$unconstrained unconstrained endpoints"
}

# The spare flip-flops of release 1.2 have their clock pins tied low, so
# an unclocked pin passes only where it is a spare's.
set text [timer_text {check_setup -verbose -no_clock -loops -generated_clocks}]
set message ""
set others 0
foreach line [split $text "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> next_message]} {
    if {$message ne "" && ($others > 0 || ![string match "*unclocked*" $message])} {
      fail "check_setup: $message"
    }
    set message $next_message
    set others 0
  } elseif {[regexp {^\s+(\S+)$} $line -> pin] && ![string match "spare_*/CLK" $pin]} {
    incr others
  }
}
if {$message ne "" && ($others > 0 || ![string match "*unclocked*" $message])} {
  fail "check_setup: $message"
}

# ============================================================================
# Report
# ============================================================================

set channel [open $report w]
puts $channel "flat timing, mode $mode, corner $corner"
puts $channel "$physical parasitics entries on antenna diodes and bond pads, which the netlist leaves out"
if {$unannotated ne "nan"} {
  puts $channel "$unloaded unannotated drivers without loads, $port_nets on port nets"
}
puts $channel ""
puts $channel "$bounded endpoints bounded by set_max_delay alone"
puts $channel [timer_text {check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -loops -generated_clocks}]
puts $channel [timer_text {check_setup -multiple_clock}]
puts $channel [timer_text {report_checks -path_delay max -group_path_count 5 -format end}]
puts $channel [timer_text {report_checks -path_delay min -group_path_count 5 -format end}]
puts $channel [timer_text {report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3}]
puts $channel [timer_text {report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3}]
close $channel

set verdict [expr {[llength $failures] == 0 ? "pass" : "fail"}]
set channel [open $out_dir/${mode}_$corner.tsv w]
puts $channel [join [list $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns \
  $unannotated $unconstrained $width_misses $verdict] "\t"]
close $channel

puts "setup $setup_wns ns (TNS $setup_tns), hold $hold_wns ns (TNS $hold_tns), report $report"
exit [expr {$verdict eq "pass" ? 0 : 1}]
