# ============================================================================
# capture_sdf.tcl : routed delays of either level for capture simulation
# ============================================================================
#
# Run from the project's root:  sta -no_splash -exit scripts/capture_sdf.tcl
# The settings come from the environment, each with a default below. The
# exit status is 0 when the SDF is written, 1 otherwise.

source [file join [file dirname [info script]] flat_design.tcl]

set level       [setting SDF_LEVEL chip]
set corner      [setting SDF_CORNER slow]
set constraints [setting SDF_CONSTRAINTS constraints]
set chip_dir    [setting SDF_CHIP build/chip/final]
set slice_dir   [setting SDF_SLICE build/slice/final]
set chip_spef   [setting SDF_CHIP_SPEF build/checks/extracted/mobara_chip_CORNER.spef]
set slice_spef  [setting SDF_SLICE_SPEF build/checks/extracted/mobara_slice_CORNER.spef]
set out         [setting SDF_OUT build/checks/scan_capture/mobara_${level}_$corner.sdf]

file mkdir [file dirname $out]
set spef_log [file rootname $out]_spef.log

# ============================================================================
# Design
# ============================================================================
# The shift mode's constraints give the clock, board and tester settings
# that capture shares. Case analysis changes no delay that the SDF holds.

switch -- $level {
  chip {
    read_flat_design $corner $chip_dir $slice_dir $chip_spef $slice_spef \
      $constraints/mobara_chip_shift.sdc $spef_log
  }
  slice {
    read_slice_design $corner $slice_dir $slice_spef $constraints/mobara_slice_shift.sdc $spef_log
  }
  default {
    puts "ERROR SDF_LEVEL is chip or slice"
    exit 1
  }
}

if {[llength $failures] > 0} {
  exit 1
}

# ============================================================================
# SDF
# ============================================================================

set raw [file rootname $out]_timer.sdf
write_sdf -divider / $raw

# The kit's SRAM models condition each check on the clock event alone, and
# mask their byte masks on writes only, while the timer writes the
# condition on both events and the access condition of any read or write
# on the byte masks. Such checks are rewritten to the models' form, so that
# the simulator takes their limits instead of the models' 1 ns defaults.
set input  [open $raw]
set output [open $out w]
set macro 0
set rewritten 0
set dropped 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*\(CELLTYPE "([^"]+)"\)} $line -> cell_type]} {
    set macro [string match RM_IHPSG13_* $cell_type]
  }
  # The interconnects from an output pad's pad pin to its port carry no
  # delay, and the simulator does not apply them, so they are left out to
  # keep the annotation complete.
  if {[regexp {^\s*\(INTERCONNECT \S+/pad [^/\s]+ \(0\.000::0\.000\)\)$} $line]} {
    incr dropped
    continue
  }
  if {$macro && [regexp {^(\s*\((?:SETUP|HOLD) )\(COND (\S+) (\((?:pos|neg)edge (\S+)\))\) \(COND \2 (.*)$} \
                   $line -> head condition data_event data_pin tail]} {
    if {[regexp {_BM(\[\d+\])?$} $data_pin]} {
      regsub {_RW_ACCESS$} $condition _W_ACCESS condition
    }
    set line "$head$data_event (COND $condition $tail"
    incr rewritten
  }
  puts $output $line
}
close $input
close $output
file delete $raw

puts "SDF of $level at the $corner corner: $out, $rewritten SRAM checks rewritten,\
  $dropped zero pad-to-port interconnects left out"
if {$rewritten == 0} {
  puts "ERROR no SRAM check found to rewrite"
  exit 1
}
exit 0
