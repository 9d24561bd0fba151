# ============================================================================
# post_cts.tcl : transmit window, then timing repair
# ============================================================================

set block [ord::get_db_block]

foreach inst $::held_tree_cells {
  $inst setDoNotTouch 0
}

# ---------------------------------------------------------------- spares
# The spare flip-flops are not held, so every group is counted again here.
set spares 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_[0-9]+$} [$inst getName]]} {
    incr spares
  }
}
set expected [expr {[llength $::env(SPARE_SITES)] * [llength $::env(SPARE_KINDS)]}]
if {$spares != $expected} {
  utl::error FLW 937 "$spares spare cells left of $expected"
}

# ---------------------------------------------------------------- transmit paths
# transmit_path, defined with the transmit subtree in the pre-tree script of
# the same session, traces each transmit pad back to its register.

# ---------------------------------------------------------------- pad drivers
# A pad's delay into the board load follows the slew at its core-side pin,
# by about 0.6 ns for each ns of slew at the slow corner. Left to repair,
# one data pad was driven straight from a delay cell (0.30 ns slew) and the
# tx_clk pad from an inverter of the smallest size, and the data missed the
# window by 0.056 ns. Every transmit pad, tx_clk's included, is driven by a
# buffer of its own, placed at its register beside the pad.
set driver_cell sg13g2_buf_8
set dbu         [$block getDbUnitsPerMicron]
set transmit_pads {}
foreach pad [$block getInsts] {
  if { [regexp {^u_pad_tx_} [$pad getName]] } {
    lappend transmit_pads $pad
  }
}
set driven 0
foreach pad $transmit_pads {
  set register [lindex [transmit_path $pad] 0]
  set box  [$register getBBox]
  set name transmit_driver_$driven
  insert_buffer -buffer_cell $driver_cell \
    -load_pins [get_pins [$pad getName]/c2p] \
    -buffer_name $name -net_name $name \
    -location [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]
  incr driven
}
if { $driven != 11 } {
  utl::error FLW 936 "expected 11 transmit pads, found $driven"
}

# ---------------------------------------------------------------- forwarded clock
# Synthesis can reach the tx_clk pad through inverters that the divider's
# own feedback shares. Once that pair, and a small buffer ahead of it, put
# 0.77 ns into the forwarded clock, and the data left their window by
# 0.34 ns at the slow corner. Where the cells between the divider register
# and the pad's driver invert an even number of times, the driver takes the
# register's output directly.
lassign [transmit_path [$block findInst u_pad_tx_clk]] register load cells nets
set between [lrange $cells 1 end-1]
set inverting [llength [lsearch -all -regexp [lmap inst $between {[$inst getMaster] getName}] {^sg13g2_inv_}]]
set passing   [llength [lsearch -all -regexp [lmap inst $between {[$inst getMaster] getName}] {^sg13g2_(inv|buf)_}]]
if { [llength $between] > 0 && $passing == [llength $between] && $inverting % 2 == 0 } {
  set input [[lindex $cells 0] findITerm A]
  $input disconnect
  $input connect [lindex $nets end]
  utl::info FLW 938 "tx_clk pad driver moved onto [$register getName] past [llength $between] cells"
}

# ---------------------------------------------------------------- held paths
# With both corners loaded the timer takes the forwarded clock's latency
# from one corner and the data's from the other, so repair would see false
# misses on the transmit pins. Every cell and net from the transmit
# registers and the divider to their pads is held as balanced here.
set held 0
foreach pad $transmit_pads {
  lassign [transmit_path $pad] register load cells nets
  foreach inst $cells {
    $inst setDoNotTouch 1
    incr held
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
}
utl::info FLW 933 "$driven pad drivers, $held cells held on [llength $transmit_pads] transmit paths"

# ---------------------------------------------------------------- clock fanout
# Where the tree builder leaves a clock buffer driving more than the kit's
# fanout limit of 8 (14 once, in the receive tree), its loads are split
# between two copies of the buffer, so that every load stays one level
# deeper and the branch stays balanced.
set split_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver {}
  set loads  {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq {} || [llength $loads] <= 8} {
    continue
  }
  if {[llength $loads] > 16} {
    utl::error FLW 935 "clock net [$net getName] drives [llength $loads] pins"
  }
  set master [[[$driver getInst] getMaster] getName]
  if {![string match sg13g2_buf_* $master]} {
    set master sg13g2_buf_8
  }
  set half   [expr {([llength $loads] + 1) / 2}]
  foreach part [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] side {a b} {
    set pins [lmap iterm $part {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    set name clock_split_${split_nets}_$side
    insert_buffer -buffer_cell $master -load_pins $pins -buffer_name $name -net_name $name
    [[lindex $part 0] getNet] setSigType CLOCK
  }
  incr split_nets
}
utl::info FLW 934 "$split_nets clock nets split for fanout"

detailed_placement

# ---------------------------------------------------------------- repair
source [file join [file dirname [info script]] .. common post_cts.tcl]
