# ============================================================================
# write_sdc.tcl : one mode's constraints written out resolved
# ============================================================================
#
# Run from the project's root:  sta -no_splash -exit scripts/write_sdc.tcl
# SDC_LEVEL (mobara_slice or mobara_chip), SDC_MODE, SDC_OUT, SDC_CHIP,
# SDC_SLICE and SDC_SPEF_LEVEL come from the environment. SDC_SPEF_LEVEL is
# a parasitics path with LEVEL and CORNER in it.

source [file join [file dirname [info script]] flat_design.tcl]

set level      $::env(SDC_LEVEL)
set mode       $::env(SDC_MODE)
set out        $::env(SDC_OUT)
set chip_dir   [setting SDC_CHIP build/chip/final]
set slice_dir  [setting SDC_SLICE build/slice/final]
set spef       $::env(SDC_SPEF_LEVEL)
set sdc        constraints/${level}_$mode.sdc

# ---------------------------------------------------------------- netlists
# The chip's constraints are resolved against both levels linked flat, as
# flat and board timing read them.
define_corners slow fast
foreach corner {slow fast} {
  foreach path $liberty($corner) {
    read_liberty -corner $corner $path
  }
}
read_verilog $slice_dir/mobara_slice.v
if {$level eq "mobara_chip"} {
  read_verilog $chip_dir/mobara_chip.v
}
link_design $level

# ---------------------------------------------------------------- parasitics
# Port delays that count from the mean clock arrival at the registers take
# their reference register from the extracted tree, so the parasitics come
# first.
set slices [get_cells -quiet -filter "ref_name == mobara_slice" *]
foreach corner {slow fast} {
  read_spef -corner $corner [string map [list LEVEL $level CORNER $corner] $spef]
  foreach slice $slices {
    read_spef -corner $corner -path [get_full_name $slice] \
      [string map [list LEVEL mobara_slice CORNER $corner] $spef]
  }
}

# ---------------------------------------------------------------- constraints
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out

# ---------------------------------------------------------------- result
# Only constraint commands may be left for the integrator.
set channel [open $out]
set text [read $channel]
close $channel
foreach pattern {{(^|\n)\s*(source|proc|set|unset|if|foreach)\s} {\$(::|\{|[A-Za-z])} {at_mean_arrival|mean_clock_arrival|clock_tree_built}} {
  if {[regexp -- $pattern $text found]} {
    puts "ERROR $out holds '[string trim $found]'"
    exit 1
  }
}
puts "$sdc written to $out"
