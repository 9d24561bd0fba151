# ============================================================================
# flat_design.tcl : chip and slice gates read for timing
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set failures {}

proc fail {reason} {
  puts "FAIL  $reason"
  lappend ::failures $reason
}

# The text that a timer command prints
proc timer_text {command} {
  set ::timer_command $command
  with_output_to_variable text { eval $::timer_command }
  return $text
}

# A figure that the timer printed, or a failure when it printed none
proc figure {text pattern name} {
  if {[regexp $pattern $text -> value] && [string is double -strict $value]} {
    return $value
  }
  fail "no $name in the timer's report"
  return nan
}

# ---------------------------------------------------------------- kit views
# The cells are timed from the layout platform's copy of the kit's Liberty,
# as layout and sign-off time them. The kit's own cell views are a later
# revision whose delays differ. The SRAMs have no -40 C view, so their fast
# corner is the -55 C one.
# FLAT_CELL_LIBERTY = kit times the cells from the kit's own revision, the
# one a later layout would read.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch -- [setting FLAT_CELL_LIBERTY platform] {
  platform { set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib }
  kit      { set platform $kit/sg13g2_stdcell/lib }
  default  { puts "ERROR FLAT_CELL_LIBERTY is platform or kit"; exit 1 }
}
set liberty(slow) [list \
  $platform/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
set liberty(fast) [list \
  $platform/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]

# ============================================================================
# Netlists and parasitics of both levels
# ============================================================================
# CORNER in a parasitics path stands for slow or fast. Returns the slice
# instances and the count of parasitics entries on physical-only cells. A
# missing input ends the session.

proc read_flat_design {corner chip_dir slice_dir chip_spef slice_spef sdc spef_log} {
  if {![info exists ::liberty($corner)]} {
    puts "ERROR unknown corner $corner"
    exit 1
  }
  set chip_spef  [string map [list CORNER $corner] $chip_spef]
  set slice_spef [string map [list CORNER $corner] $slice_spef]
  foreach path [concat $::liberty($corner) \
      [list $chip_dir/mobara_chip.v $slice_dir/mobara_slice.v $chip_spef $slice_spef $sdc]] {
    if {![file readable $path]} {
      puts "ERROR missing input $path"
      exit 1
    }
  }

  # netlists
  foreach path $::liberty($corner) {
    read_liberty $path
  }

  # The slice's own netlist is read before the chip's, so that its six
  # instances link to gates and not to the slice's timing view.
  read_verilog $slice_dir/mobara_slice.v
  read_verilog $chip_dir/mobara_chip.v
  link_design mobara_chip

  set slices [get_cells -filter "ref_name == mobara_slice" *]
  if {[llength $slices] != 6} {
    fail "[llength $slices] slice instances linked, 6 expected"
  }

  # The constraints come before the parasitics, because a board load set
  # after them is timed wrongly. The clocks are propagated through the tree.
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # parasitics
  log_begin $spef_log
  read_spef $chip_spef
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $slice_spef
  }
  log_end

  # The netlists leave out antenna diodes (the router's and those at the
  # slices' edges) and bond pads, which the parasitics name. Any other name
  # that the reader cannot find fails.
  set physical 0
  set missing {}
  set channel [open $spef_log]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^Warning 16(48|50): .* (instance|net) (\S+) not found} $line -> code kind name]} {
      if {[regexp {^(ANTENNA_|IO_BOND_|slice_antenna_)} $name]} {
        incr physical
      } else {
        lappend missing $name
      }
    }
  }
  close $channel
  if {[llength $missing] > 0} {
    fail "[llength $missing] names in the parasitics are not in the netlist, e.g. [lrange $missing 0 4]"
  }
  puts "parasitics $chip_spef, and $slice_spef on [llength $slices] slices"
  return [list $slices $physical]
}

# ============================================================================
# The slice alone
# ============================================================================
# Netlist, constraints and parasitics of the slice by itself, where only
# antenna diodes may be missing from the netlist. A missing input ends the
# session.

proc read_slice_design {corner slice_dir slice_spef sdc spef_log} {
  if {![info exists ::liberty($corner)]} {
    puts "ERROR unknown corner $corner"
    exit 1
  }
  set slice_spef [string map [list CORNER $corner] $slice_spef]
  foreach path [concat $::liberty($corner) [list $slice_dir/mobara_slice.v $slice_spef $sdc]] {
    if {![file readable $path]} {
      puts "ERROR missing input $path"
      exit 1
    }
  }

  foreach path $::liberty($corner) {
    read_liberty $path
  }
  read_verilog $slice_dir/mobara_slice.v
  link_design mobara_slice
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  log_begin $spef_log
  read_spef $slice_spef
  log_end
  set channel [open $spef_log]
  set missing [regexp -all -line {^Warning 16(48|50): .* (instance|net) (?!ANTENNA_)\S+ not found} [read $channel]]
  close $channel
  if {$missing > 0} {
    fail "$missing names in the parasitics are not in the netlist"
  }
  puts "parasitics $slice_spef"
}
