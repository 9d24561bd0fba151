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
