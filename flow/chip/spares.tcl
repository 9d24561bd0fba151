# ============================================================================
# spares.tcl : spare gate groups for metal-only changes
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set tie_master [$db findMaster sg13g2_tielo]
set kinds      $::env(SPARE_KINDS)
set sites      $::env(SPARE_SITES)

# ---------------------------------------------------------------- groups
# Each group is placed at its site and spread by the legalizer. Every input
# is tied low, eight to a tie cell, and every output is left open. The gates
# and ties are held against repair. The flip-flop is left free, because a
# held flip-flop stops the tree builder, and its clock pin is tied low, so
# that it is no sink of any tree.
set group 0
foreach site $sites {
  lassign [split $site :] site_x site_y
  set location [list [expr {round($site_x * $dbu)}] [expr {round($site_y * $dbu)}]]
  incr group

  set member   0
  set held     {}
  set ties     0
  set tie_net  NULL
  set tie_pins 0
  foreach kind $kinds {
    incr member
    set master [$db findMaster $kind]
    if {$master == "NULL"} {
      utl::error FLW 941 "no spare cell $kind"
    }
    set inst [odb::dbInst_create $block $master spare_${group}_${member}]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED

    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$tie_net == "NULL" || $tie_pins >= 8} {
        incr ties
        set tie [odb::dbInst_create $block $tie_master spare_${group}_tie_$ties]
        $tie setLocation {*}$location
        $tie setPlacementStatus PLACED
        lappend held $tie
        set tie_net [odb::dbNet_create $block spare_${group}_tie_${ties}_net]
        [$tie findITerm L_LO] connect $tie_net
        set tie_pins 0
      }
      $iterm connect $tie_net
      incr tie_pins
    }

    if {![[$inst getMaster] isSequential]} {
      lappend held $inst
    }
  }

  # A held cell's pins can no longer be connected.
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}

utl::info FLW 943 "$group spare groups of [llength $kinds] cells"
