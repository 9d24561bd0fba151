# ============================================================================
# antenna_repair.tcl : antenna faults of the routed chip mended
# ============================================================================

# The router's own check reported only Metal5 on one slice input and passed
# it, while a 258 um Metal4 riser joined the pin with the diode beside it
# reached through Metal5 alone. OpenROAD's check, which sign-off makes,
# reads every layer, so the routed DEF goes to it. A second route of the
# net repeated the same wires. Each input that it names gets a buffer
# beside the net's nearest diode instead: the pin is then left on a short
# net of its own, and the long wires end at the buffer and the diode.
set antenna_lefs   [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set antenna_def    $::env(RESULTS_DIR)/5_2_route_antenna.def
set antenna_report $::env(REPORTS_DIR)/5_2_route_antenna.rpt
set antenna_check  [file join [file dirname [info script]] antenna_check.tcl]
set block          [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

for {set round 0} {1} {incr round} {
  write_def $antenna_def
  exec env ANTENNA_LEFS=$antenna_lefs ANTENNA_DEF=$antenna_def ANTENNA_REPORT=$antenna_report \
    $::env(ANTENNA_CHECK_EXE) -no_init -exit $antenna_check >@ stdout 2>@ stderr

  set pins {}
  set report [open $antenna_report]
  foreach line [split [read $report] \n] {
    regexp {^\s+Pin:\s+(\S+)} $line -> pin
    if {[string match "*VIOLATED*" $line] && [lsearch -exact $pins $pin] < 0} {
      lappend pins $pin
    }
  }
  close $report
  utl::info FLW 961 "antenna check after $round rounds: [llength $pins] pins break a rule $pins"

  if {![llength $pins]} {
    break
  }
  if {$round == 3} {
    utl::error FLW 962 "antenna faults left after three rounds: $pins"
  }

  global_route -start_incremental
  set touched {}
  foreach name $pins {
    set iterm [$block findITerm $name]
    set net   [$iterm getNet]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best {}
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        lassign [[$other getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $x $y]
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 963 "no diode on the net of $name"
    }
    set dbu [$block getDbUnitsPerMicron]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins [string map {[ \\[ ] \\]} $name]] \
      -location [list [expr {[lindex $best 1] / double($dbu)}] [expr {[lindex $best 2] / double($dbu) + 3.78}]] \
      -buffer_name antenna_buffer -net_name antenna_net]
    lappend touched $net
  }
  global_connect
  detailed_placement
  check_placement
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 64 -verbose 1
}
file delete $antenna_def
