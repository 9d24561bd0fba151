# ============================================================================
# layout.tcl : functional ECO on a routed level
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

set start    $::env(ECO_START)
set patch    $::env(ECO_PATCH)
set out_dir  $::env(RESULTS_DIR)
set log_dir  $::env(REPORTS_DIR)

# ---------------------------------------------------------------- start
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[file extension $start] eq ".odb"} {
  read_db $start
} else {
  # A hardened block whose pins changed comes in through its new LEF, so the
  # level is read from its DEF.
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $start
}
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# A DEF keeps no supply connection rules, so the cells placed here would
# stay off the supply nets.
if {[file extension $start] ne ".odb"} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
}

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}

# Terminals of every routed net, to find the nets that any later step changes
proc net_terminals {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}
set start_terminals [dict create]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set start_terminals [$net getName] [net_terminals $net]
  }
}

remove_fillers
if {[info exists ::env(FASTROUTE_TCL)] && [file exists $::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.5
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# ============================================================================
# Netlist patch
# ============================================================================

set new_insts     {}
set new_registers {}
set touched_nets  [dict create]
set renamed       [dict create]
set tie_loads     [dict create]
set removed       {}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] 1
  }
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  if {[dict exists $::renamed $name]} {
    set name [dict get $::renamed $name]
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

# The database keeps brackets in flat names escaped, as the flow does.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_inst {name master} {
  odb::dbInst_create $::block [find_master $master] [db_name $name]
  lappend ::new_insts $name
}

proc eco_register {name master} {
  eco_inst $name $master
  lappend ::new_registers $name
}

proc eco_net {name} {
  if {[$::block findNet $name] eq "NULL"} {
    odb::dbNet_create $::block [db_name $name]
  }
}

proc eco_connect {inst_name pin net_name} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $inst_name"
  }
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  set net [find_net $net_name]
  $iterm connect $net
  touch $net
}

proc eco_disconnect {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
}

set tie_count 0
proc eco_tie {inst_name pin value} {
  incr ::tie_count
  set name "eco_tie_$::tie_count"
  eco_inst $name [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  eco_net "${name}_net"
  eco_connect $name [expr {$value ? "L_HI" : "L_LO"}] "${name}_net"
  eco_connect $inst_name $pin "${name}_net"
  dict set ::tie_loads $name $inst_name
}

# The register that drives a new port keeps its net, and the port gets a
# net and an output buffer of its own, as every other output has.
proc eco_port {name} {
  set net [$::block findNet $name]
  if {$net ne "NULL"} {
    $net rename "${name}_register"
    dict set ::renamed $name "${name}_register"
  }
  set net [odb::dbNet_create $::block $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType OUTPUT
  $bterm setSigType SIGNAL
  touch $net
}

proc eco_drive_port {port net_name} {
  set buffer "eco_output_$port"
  eco_inst $buffer sg13g2_buf_1
  eco_connect $buffer A $net_name
  set iterm [[find_inst $buffer] findITerm X]
  $iterm connect [$::block findNet $port]
}

# A gate that the patch leaves without loads stays where it is, as a spare
# with its inputs tied low, so that no start cell is removed.
proc eco_spare {name} {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      touch [$iterm getNet]
      $iterm disconnect
    }
  }
  lappend ::removed $name
}

source $patch

# Ties of the spares that the patch left, eight inputs to a tie
set tie ""
set tie_pins 0
foreach name $removed {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {$tie eq "" || $tie_pins >= 8} {
      incr tie_count
      set tie "eco_tie_$tie_count"
      eco_inst $tie sg13g2_tielo
      eco_net "${tie}_net"
      eco_connect $tie L_LO "${tie}_net"
      dict set tie_loads $tie $name
      set tie_pins 0
    }
    $iterm connect [$block findNet "${tie}_net"]
    incr tie_pins
  }
  $inst setDoNotTouch 1
}

# Nets that lost every terminal
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched_nets $name
  }
}

# ---------------------------------------------------------------- new pin
# A new port goes on the edge and layer of its neighbour, on the next free
# place in its neighbour's pitch, so that no existing pin moves.
if {[info exists ::env(ECO_PIN)]} {
  lassign $::env(ECO_PIN) pin_name neighbour
  set anchor [$block findBTerm $neighbour]
  set anchor_box [[lindex [[lindex [$anchor getBPins] 0] getBoxes] 0] getBox]
  set anchor_layer [[[lindex [[lindex [$anchor getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set taken {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set width  [expr {[$anchor_box xMax] - [$anchor_box xMin]}]
  set height [expr {[$anchor_box yMax] - [$anchor_box yMin]}]
  set pitch  [expr {round(0.84 * $dbu)}]
  set x [expr {([$anchor_box xMin] + [$anchor_box xMax]) / 2}]
  set y [expr {([$anchor_box yMin] + [$anchor_box yMax]) / 2}]
  set spacing [expr {round(0.4 * $dbu)}]
  for {set step 1} {$step < 20} {incr step} {
    set candidate [expr {$y + $step * $pitch}]
    set free 1
    foreach box $taken {
      lassign $box x0 y0 x1 y1
      if {$x1 >= $x - $width && $x0 <= $x + $width
          && $y1 + $spacing > $candidate - $height / 2 && $y0 - $spacing < $candidate + $height / 2} {
        set free 0
        break
      }
    }
    if {$free} {
      break
    }
  }
  if {!$free} {
    error "eco: no free place for $pin_name beside $neighbour"
  }
  place_pin -pin_name $pin_name -layer $anchor_layer \
    -location [list [expr {double($x) / $dbu}] [expr {double($candidate) / $dbu}]] \
    -pin_size [list [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
  puts "eco: pin $pin_name on $anchor_layer at [expr {double($x) / $dbu}] [expr {double($candidate) / $dbu}], beside $neighbour"
}

write_db $out_dir/5_eco_1_patch.odb

# ============================================================================
# Placement, clock and scan
# ============================================================================

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A new flip-flop goes by its data inputs alone, since its output may run
# to a far pin through buffers that repair adds.
proc placed_neighbours {inst} {
  set points {}
  set sequential [regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {$sequential && ![$iterm isInputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst isPlaced]} {
        lappend points [inst_center $other_inst]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return $points
}

# Each new cell starts at the middle of what it connects to, in rounds, so
# that cells behind other new cells follow them.
for {set round 0} {$round < 4} {incr round} {
  foreach name $new_insts {
    set inst [find_inst $name]
    if {[dict exists $tie_loads $name]} {
      continue
    }
    set points [placed_neighbours $inst]
    if {[llength $points] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    $inst setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
    $inst setPlacementStatus PLACED
  }
}
foreach name $new_insts {
  if {[string match "eco_output_*" $name]} {
    set port [$block findBTerm [string range $name [string length "eco_output_"] end]]
    set box [[lindex [$port getBPins] 0] getBBox]
    [find_inst $name] setLocation [$box xMin] [$box yMin]
  }
}
dict for {tie load} $tie_loads {
  lassign [inst_center [find_inst $load]] x y
  [find_inst $tie] setLocation $x $y
  [find_inst $tie] setPlacementStatus PLACED
}

# ---------------------------------------------------------------- clock
# A new leaf buffer on the parent net of the nearest leaf drives the new
# flip-flops alone, because every leaf already holds its limit of sinks.
set max_fanout 8
if {[llength $new_registers] > 0} {
  set sum_x 0
  set sum_y 0
  foreach name $new_registers {
    lassign [inst_center [find_inst $name]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set center_x [expr {$sum_x / [llength $new_registers]}]
  set center_y [expr {$sum_y / [llength $new_registers]}]
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match "clkbuf_leaf_*" [$inst getName]]} {
      continue
    }
    set parent [[$inst findITerm A] getNet]
    set loads 0
    foreach iterm [$parent getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads >= $max_fanout} {
      continue
    }
    lassign [inst_center $inst] x y
    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no clock leaf with room on its parent net"
  }
  set leaf_buffer "clkbuf_eco_leaf_0"
  set leaf_net    "clknet_eco_leaf_0"
  eco_inst $leaf_buffer [[$best getMaster] getName]
  eco_net $leaf_net
  [$block findNet $leaf_net] setSigType CLOCK
  eco_connect $leaf_buffer A [[[$best findITerm A] getNet] getName]
  eco_connect $leaf_buffer X $leaf_net
  foreach name $new_registers {
    eco_connect $name CLK $leaf_net
  }
  [find_inst $leaf_buffer] setLocation $center_x $center_y
  [find_inst $leaf_buffer] setPlacementStatus PLACED
  set ::eco_leaf_sibling [$best getName]
  puts "eco: [llength $new_registers] new flip-flops on $leaf_buffer, from the parent net of [$best getName]"
}

# ---------------------------------------------------------------- scan
# Each new flip-flop goes into the chain after the nearest scan flip-flop of
# the start, ahead of whatever that flip-flop's scan output fed, buffers
# included, and takes its scan enable from a nearby net with room.
# The way from a flip-flop's output to its successor's scan input, through
# buffers and delay cells that carry the scan data alone. It returns the
# successor's pin and the first pin of the way, which moves to the new
# flip-flop's output, or nothing where a buffer on the way also feeds logic.
proc scan_successor {flop} {
  set net [[$flop findITerm Q] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"} {
      return [list $iterm $iterm]
    }
  }
  foreach first [$net getITerms] {
    set master [[[$first getInst] getMaster] getName]
    if {![$first isInputSignal] || ![regexp {^sg13g2_(buf|dlygate)} $master]} {
      continue
    }
    set current $first
    for {set depth 0} {$depth < 6} {incr depth} {
      set out [[[$current getInst] findITerm X] getNet]
      set loads {}
      foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1 || [llength [$out getBTerms]] != 0} {
        break
      }
      set load [lindex $loads 0]
      if {[[$load getMTerm] getName] eq "SCD"} {
        return [list $load $first]
      }
      set master [[[$load getInst] getMaster] getName]
      if {![regexp {^sg13g2_(buf|dlygate)} $master]} {
        break
      }
      set current $load
    }
  }
  return {}
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

foreach name $new_registers {
  set flop [find_inst $name]
  lassign [inst_center $flop] flop_x flop_y
  set candidates {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]]} {
      continue
    }
    if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
      continue
    }
    lassign [inst_center $inst] x y
    lappend candidates [list [expr {abs($x - $flop_x) + abs($y - $flop_y)}] $inst]
  }
  set stitched 0
  foreach candidate [lsort -integer -index 0 $candidates] {
    set previous [lindex $candidate 1]
    set path [scan_successor $previous]
    if {$path eq ""} {
      continue
    }
    lassign $path successor_pin moved
    set q_net [[$previous findITerm Q] getNet]
    set enable [[$previous findITerm SCE] getNet]
    if {[net_loads $enable] >= $max_fanout} {
      continue
    }
    eco_connect $name SCD [$q_net getName]
    touch [$moved getNet]
    $moved disconnect
    $moved connect [[$flop findITerm Q] getNet]
    eco_connect $name SCE [$enable getName]
    puts "eco: $name stitched after [$previous getName], ahead of [[$successor_pin getInst] getName]"
    set stitched 1
    break
  }
  if {!$stitched} {
    error "eco: no place in a scan chain for $name"
  }
}

# ---------------------------------------------------------------- spares
# Groups of spare gates across the level, for later metal-only fixes. Their
# inputs are tied low and their outputs left open.
if {[info exists ::env(ECO_SPARE_SITES)] && $::env(ECO_SPARE_SITES) ne ""} {
  set spare_kinds $::env(ECO_SPARE_KINDS)
  set group 0
  foreach site $::env(ECO_SPARE_SITES) {
    lassign [split $site :] spare_x spare_y
    incr group
    set member 0
    set tie ""
    set tie_pins 0
    foreach kind $spare_kinds {
      incr member
      set name "spare_${group}_${member}"
      eco_inst $name $kind
      set inst [find_inst $name]
      $inst setLocation [expr {round($spare_x * $dbu)}] [expr {round($spare_y * $dbu)}]
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {$tie eq "" || $tie_pins >= $max_fanout} {
          incr tie_count
          set tie "spare_${group}_tie_$tie_count"
          eco_inst $tie sg13g2_tielo
          eco_net "${tie}_net"
          eco_connect $tie L_LO "${tie}_net"
          [find_inst $tie] setLocation [expr {round($spare_x * $dbu)}] [expr {round($spare_y * $dbu)}]
          [find_inst $tie] setPlacementStatus PLACED
          set tie_pins 0
        }
        $iterm connect [$block findNet "${tie}_net"]
        incr tie_pins
      }
      $inst setDoNotTouch 1
    }
  }
  puts "eco: $group spare groups of [llength $spare_kinds] cells"
}

# ---------------------------------------------------------------- legalize
# Only new cells move: every start cell is locked around the legalizer.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

# Repair of slew, load and setup on what the patch added, with every start
# cell untouchable, then the new buffers legalized
foreach inst $locked {
  $inst setDoNotTouch 1
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement

# Legalizing can move a new cell far from where repair saw it, so timing is
# estimated and repaired once more on the legal places.
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
foreach inst $locked {
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
}
foreach name $removed {
  [find_inst $name] setDoNotTouch 1
}
check_placement -verbose
report_worst_slack -max
report_worst_slack -min

global_connect
write_db $out_dir/5_eco_2_place.odb

# ============================================================================
# Routing
# ============================================================================

dict for {name terminals} $start_terminals {
  set net [$block findNet $name]
  if {$net ne "NULL" && [net_terminals $net] ne $terminals} {
    dict set touched_nets $name 1
  }
}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched_nets] nets routed again"

global_route -end_incremental -congestion_report_file $log_dir/eco_congestion.rpt
repair_antennas
set_propagated_clock [all_clocks]
set route_args [list -output_drc $log_dir/eco_route_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $log_dir/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ---------------------------------------------------------------- report
set report [open $log_dir/eco_summary.txt w]
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]] && ![string match "FILLER*" [$inst getName]]} {
    incr added
  }
}
puts $report "new cells      $added"
puts $report "new registers  [llength $new_registers]"
puts $report "made spare     [llength $removed]"
puts $report "touched nets   [dict size $touched_nets]"
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] || [string match "FILLER*" [$inst getName]]} {
    continue
  }
  set name [$inst getName]
  puts $report [format "  %-40s %-20s %s" $name [[$inst getMaster] getName] [inst_center $inst]]
}
foreach name $removed {
  puts $report "  spare $name"
}
close $report

write_db $out_dir/5_eco_3_route.odb
write_db $out_dir/5_route.odb
write_sdc $out_dir/5_route.sdc
