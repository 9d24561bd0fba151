# ============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc named_terminal {block name} {
  if {[string first / $name] >= 0} {
    set inst [$block findInst [file dirname $name]]
    if {$inst == "NULL"} {
      error "scan: no instance [file dirname $name]"
    }
    return [$inst findITerm [file tail $name]]
  }
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    error "scan: no port $name"
  }
  return $bterm
}

proc terminal_net {block terminal name} {
  set net [$terminal getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $terminal connect $net
  }
  return $net
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ---------------------------------------------------------------- placement
# With every pin fixed the flow skips this placement, but the flip-flops
# need places before they are ordered.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# ---------------------------------------------------------------- elements
# An element is a scan flip-flop on the scan enable, or a hardened block
# that carries a segment of its own. A clock gate has SCE on the scan enable
# too, but no scan input or output, so it is never one. Each element is
# {name input output clock weight x y root falling}.
#
# The root is found by walking the clock net back through inverters, buffers
# and clock gates (GCLK to CLK). A gated bank thus stays in the domain of
# the tree that feeds its gate and needs no lockup latch, and an odd count of
# inverters on the way clocks the element on the falling edge.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_root {net} {
  set falling 0
  while {1} {
    set driver [clock_driver $net]
    if {$driver == "NULL"} {
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *_inv_* $master] || [string match *_buf_* $master]} {
      set input [$inst findITerm A]
    } elseif {[[$driver getMTerm] getName] eq "GCLK"} {
      set input [$inst findITerm CLK]
    } else {
      break
    }
    if {$input == "NULL" || [$input getNet] == "NULL"} {
      break
    }
    if {[string match *_inv_* $master]} {
      set falling [expr {!$falling}]
    }
    set net [$input getNet]
  }
  return [list [$net getName] $falling]
}

proc is_scan_flop {inst enable_net} {
  set enable [$inst findITerm SCE]
  return [expr {$enable != "NULL" && [$enable getNet] == $enable_net
                && [$inst findITerm SCD] != "NULL" && [$inst findITerm Q] != "NULL"}]
}

set enable_net     [[named_terminal $block $::env(SCAN_ENABLE)] getNet]
set segments       [setting SCAN_SEGMENTS {}]
set segment_length [setting SCAN_SEGMENT_LENGTH 1]

set elements {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x   [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y   [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

  if {[is_scan_flop $inst $enable_net]} {
    set clock [[$inst findITerm CLK] getNet]
    lappend elements [list [$inst getName] [$inst findITerm SCD] [$inst findITerm Q] \
      [$clock getName] 1 $x $y {*}[clock_root $clock]]
    continue
  }

  foreach pattern $segments {
    if {[string match $pattern [$inst getName]]} {
      set clock [[$inst findITerm clk] getNet]
      lappend elements [list [$inst getName] [$inst findITerm scan_in] [$inst findITerm scan_out] \
        [$clock getName] $segment_length $x $y {*}[clock_root $clock]]
    }
  }
}

# ---------------------------------------------------------------- order
# Each clock domain, both edges of one root together, is walked in bands
# across the die, alternating in direction. The band height spaces the
# elements about evenly in both axes.
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

set domains [dict create]
foreach element $elements {
  dict lappend domains [lindex $element 7] $element
}

set domain_order {}
dict for {clock members} $domains {
  set weight 0
  foreach member $members {
    incr weight [lindex $member 4]
  }
  lappend domain_order [list $clock $weight]
}
# The largest domain (clk) goes last, so that the last chain ends on one of
# its registers: a scan output read in another domain would be a crossing.
set domain_order [lsort -index 1 -integer -increasing [lsort -index 0 $domain_order]]
set sync_first   [setting SCAN_SYNC_FIRST {}]

set ordered {}
foreach entry $domain_order {
  set members [dict get $domains [lindex $entry 0]]

  set xs   [lmap member $members {lindex $member 5}]
  set ys   [lmap member $members {lindex $member 6}]
  set area [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + $row_height) \
                * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + $row_height)}]
  set band [expr {max($row_height, $row_height * round(sqrt(2.0 * $area / [llength $members]) / $row_height))}]

  set keyed {}
  foreach member $members {
    set index [expr {int([lindex $member 6] / $band)}]
    set along [expr {$index % 2 ? -[lindex $member 5] : [lindex $member 5]}]
    lappend keyed [list $index $along $member]
  }
  set walk [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]

  # A domain ends on a lockup latch or on a chain's end, and the first stage
  # of a synchronizer may feed nothing but its second stage.
  set index [expr {[llength $walk] - 1}]
  while {$index > 0 && [matches_any [lindex $walk $index 0] $sync_first]} {
    incr index -1
  }
  lappend ordered {*}[lreplace $walk $index $index] [lindex $walk $index]
}

# ---------------------------------------------------------------- chains
# The ordered elements are cut into chains of about equal length. A segment
# that would carry a chain past its share waits for the start of the next
# chain, while single flip-flops fill the current one to its share. A chain
# must not end on the first stage of a synchronizer (SCAN_SYNC_FIRST), whose
# output no register but the second stage may read. Nor may it start or end
# on a falling-edge element, which would sample or drive the tester's pins
# in the middle of their windows.
set scan_ins  $::env(SCAN_IN)
set scan_outs $::env(SCAN_OUT)

set total 0
foreach element $ordered {
  incr total [lindex $element 4]
}

set chains  {}
set chain   {}
set waiting {}
set filled  0
foreach element $ordered {
  set weight [lindex $element 4]
  set share  [expr {double($total) * ([llength $chains] + 1) / [llength $scan_ins]}]
  if {[llength $chains] < [llength $scan_ins] - 1 && $filled + $weight > $share} {
    if {$weight > 1} {
      lappend waiting $element
      continue
    }
    lappend chains $chain
    set chain $waiting
    foreach held $waiting {
      incr filled [lindex $held 4]
    }
    set waiting {}
  }
  lappend chain $element
  incr filled $weight
}
lappend chains [concat $chain $waiting]

set chains [lmap chain $chains {
  set index [expr {[llength $chain] - 1}]
  while {$index > 0 && ([matches_any [lindex $chain $index 0] $sync_first] || [lindex $chain $index 8])} {
    incr index -1
  }
  set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
  set index 0
  while {$index < [llength $chain] - 2 && [lindex $chain $index 8]} {
    incr index
  }
  concat [list [lindex $chain $index]] [lreplace $chain $index $index]
}]

# ---------------------------------------------------------------- stitch
# Where a chain passes from one clock root to another, or into or out of a
# hardened block, whose own tree the top's tree is balanced against only
# through its timing view, a latch that is open while the launching clock is
# low holds the data for the capturing side. Between the two edges of one
# root inside one tree the half period is margin enough, and a latch there
# would add a cycle.
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master   [$db findMaster sg13g2_tiehi]
set buffer_master [$db findMaster sg13g2_buf_1]
set buffers {}
set latches 0

foreach chain $chains scan_in $scan_ins scan_out $scan_outs {
  set previous [terminal_net $block [named_terminal $block $scan_in] scan_[string map {/ _} $scan_in]]
  set previous_clock   ""
  set previous_root    ""
  set previous_segment 0

  foreach element $chain {
    lassign $element name input output clock weight x y root
    set location [list [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]]
    set segment  [matches_any $name $segments]

    if {$previous_root ne "" && ($root ne $previous_root || $segment || $previous_segment)} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_$latches]
      set tie   [odb::dbInst_create $block $tie_master scan_lockup_tie_$latches]
      set high  [odb::dbNet_create $block scan_lockup_high_$latches]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [$block findNet $previous_clock]
      foreach cell [list $latch $tie] {
        $cell setLocation {*}$location
        $cell setPlacementStatus PLACED
      }
      set previous [terminal_net $block [$latch findITerm Q] scan_lockup_q_$latches]
      incr latches
    }

    $input connect $previous
    set previous [terminal_net $block $output scan_$name]
    set previous_clock   $clock
    set previous_root    $root
    set previous_segment $segment
  }

  # The scan output is tied low in the RTL. The last element drives it
  # through a buffer of its own in place of the tie cell, which goes, so
  # that no functional net reaches the output.
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_[llength $buffers]]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  lappend buffers $buffer

  set sink [named_terminal $block $scan_out]
  set tied [$sink getNet]
  $sink disconnect
  if {$tied != "NULL" && [llength [$tied getBTerms]] == 0} {
    set drivers {}
    set readers 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr readers
      }
    }
    if {$readers == 0} {
      foreach driver $drivers {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $tied
    }
  }
  [$buffer findITerm X] connect [terminal_net $block $sink [string map {/ _} $scan_out]]

  set length 0
  set wire   0.0
  foreach element $chain next [lrange $chain 1 end] {
    incr length [lindex $element 4]
    if {$next ne ""} {
      set wire [expr {$wire + abs([lindex $next 5] - [lindex $element 5]) + abs([lindex $next 6] - [lindex $element 6])}]
    }
  }
  puts [format "Scan: %s to %s, %d flip-flops, %.0f um between them, ends on %s" \
    $scan_in $scan_out $length $wire [lindex $chain end 0]]
}
puts "Scan: $latches lockup latches"
