# ============================================================================
# global_route.tcl : routing layers and capacity of the chip
# ============================================================================

# Signals stay on Metal2 to Metal5. The grid owns the top metals.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Crowded Metal2 slows detailed routing, so the lower layers keep tracks in
# hand. Keeping a third of Metal2 and half of Metal3 overflowed about 70
# gcell edges in the spine, where the slices' pin bands meet its logic, and
# the repairs' reroutes left a few more. These smaller shares leave none.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.1

# ---------------------------------------------------------------- slice antennas
# The slice's abstract carries no antenna areas, so the router cannot judge
# a net that crosses its edge. Each slice input and each gate driven by a
# slice output gets a diode beside it before the nets are routed.
set block        [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set targets      {}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mobara_slice"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend targets [list $net $x $y]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isCore]} {
          lappend targets [list $net {*}[[$load getInst] getLocation]]
        }
      }
    }
  }
}

set diodes 0
foreach target $targets {
  lassign $target net x y
  set diode [odb::dbInst_create $block $diode_master slice_antenna_$diodes]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
utl::info FLW 941 "$diodes antenna diodes at the slices' edges"

global_connect
detailed_placement
check_placement
