# ============================================================================
# floorplan.tcl : slice macros, row cuts and pins
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# ---------------------------------------------------------------- macros
# Both macros have their pins on the lower edge. The window bank stands at
# the top, pins down, and the state bank at the bottom, mirrored so that its
# pins face up. Both are flush with the inner (west) edge.
set window [find_macro u_window*]
set state  [find_macro u_state*]

set window_height [[$window getMaster] getHeight]

$window setOrient R0
$window setLocation [$core xMin] [expr {[$core yMax] - $window_height}]
$state setOrient MX
$state setLocation [$core xMin] [$core yMin]

foreach macro [list $window $state] {
  $macro setPlacementStatus FIRM
}

# The read data must reach the capture registers with nothing between.
foreach macro [list $window $state] {
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$iterm isOutputSignal]} {
      $net setDoNotTouch 1
    }
  }
}

# ---------------------------------------------------------------- rows
# A 10 um band along each pin edge stays free of cells for the pin escapes,
# and the narrow strip beside the window macro is dropped.
cut_rows -halo_width_x 4.0 -halo_width_y 10.0 -row_min_width 20.0

# ---------------------------------------------------------------- capture registers
# Each capture register stands below (window) or above (state) its read
# data pin, in the two rows next to the pin band, alternating between them
# in the order of the pins. They stay fixed through global placement, so
# that the logic gathers round them and not the other way.
proc place_captures {macro rows} {
  set captures {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
        lappend captures [list [[$iterm getBBox] xCenter] [$load getInst]]
      }
    }
  }

  set ends [lrepeat [llength $rows] 0]
  set index 0
  foreach capture [lsort -integer -index 0 $captures] {
    lassign $capture pin_x flop
    set row_index [expr {$index % [llength $rows]}]
    set row   [lindex $rows $row_index]
    set box   [$row getBBox]
    set site  [[$row getSite] getWidth]
    set width [[$flop getMaster] getWidth]

    set x [expr {max($pin_x - $width / 2, [lindex $ends $row_index], [$box xMin])}]
    set x [expr {[$box xMin] + (($x - [$box xMin] + $site - 1) / $site) * $site}]
    $flop setOrient [$row getOrient]
    $flop setLocation $x [$box yMin]
    $flop setPlacementStatus FIRM
    lset ends $row_index [expr {$x + $width}]
    incr index
  }
  return [llength $captures]
}

set window_bottom [[$window getBBox] yMin]
set state_top     [[$state getBBox] yMax]
set below_window  {}
set above_state   {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $window_bottom && [$box xMin] < [[$window getBBox] xMax]} {
    lappend below_window [list [$box yMin] $row]
  }
  if {[$box yMin] >= $state_top && [$box xMin] < [[$state getBBox] xMax]} {
    lappend above_state [list [$box yMin] $row]
  }
}
set below_window [lmap entry [lrange [lsort -integer -decreasing -index 0 $below_window] 0 1] {lindex $entry 1}]
set above_state  [lmap entry [lrange [lsort -integer -index 0 $above_state] 0 1] {lindex $entry 1}]

puts "Floorplan: [place_captures $window $below_window] window capture registers placed"
puts "Floorplan: [place_captures $state $above_state] state capture registers placed"

# ---------------------------------------------------------------- pins
# The ports stand on the west edge between the macros, grouped by interface
# from south to north: the decision feeds the state bank below, the command
# and its hit the window bank above, and the clock sits in the middle.
set pin_groups {
  {dec_*}
  {cfg_* sweep_*}
  {lane_* own_ptr*}
  {clk rst_n test_mode scan_*}
  {cmd_*}
  {bist_*}
}

# scrub_pass came with release 1.2 and is placed beside sweep_start below,
# so that the pins of release 1.1 keep their places.
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getName] ne "scrub_pass"} {
    lappend ports [$bterm getName]
  }
}

set ordered {}
foreach group $pin_groups {
  set members {}
  set others  {}
  foreach port $ports {
    set matched 0
    foreach pattern $group {
      if {[string match $pattern $port]} {
        set matched 1
      }
    }
    if {$matched} {
      lappend members $port
    } else {
      lappend others $port
    }
  }
  lappend ordered [lsort -dictionary $members]
  set ports $others
}
if {[llength $ports] > 0} {
  error "ports without a pin group: $ports"
}

set die_left   [expr {double([[$block getDieArea] xMin]) / $dbu}]
set pin_bottom [expr {double($state_top) / $dbu + 2.0}]
set pin_top    [expr {double($window_bottom) / $dbu - 2.0}]

# Neighbouring pins alternate between the two horizontal layers, and a gap
# of four places separates the groups.
set group_gap  4
set pin_count  [llength [concat {*}$ordered]]
set slot_count [expr {$pin_count + $group_gap * ([llength $ordered] - 1)}]
set pitch      [expr {($pin_top - $pin_bottom) / ($slot_count - 1)}]

suppress_message PPL 70

set slot 0
foreach members $ordered {
  foreach port $members {
    set layer [expr {$slot % 2 ? "Metal5" : "Metal3"}]
    set y     [expr {$pin_bottom + $slot * $pitch}]
    place_pin -pin_name $port -layer $layer -location [list $die_left $y] -force_to_die_boundary
    incr slot
  }
  incr slot $group_gap
}

# ---------------------------------------------------------------- pass report pin
# One routing pitch above sweep_start, on its layer
set neighbour [lindex [[$block findBTerm sweep_start] getBPins] 0]
set box       [lindex [$neighbour getBoxes] 0]
set layer     [[$box getTechLayer] getName]
set y         [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + 0.84}]
place_pin -pin_name scrub_pass -layer $layer -location [list $die_left $y] -force_to_die_boundary
