# ============================================================================
# pdn.tcl : chip power grid from the core pads to the slices
# ============================================================================

# ---------------------------------------------------------------- connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# The ring lies in the 30 um between the core and the pads and takes the
# 16 core supply pads on both top metals. TopMetal2 straps cross the whole
# core, over the slices, and TopMetal1 straps and Metal1 rails serve the
# top-level rows. Straps and rails stop at the keep-out's obstructions.
# The ring's lines are 10 um wide, and the kit's rules want 5.0 um beside a
# TopMetal2 line wider than 5.0 um that runs alongside another for more
# than 50 um (TM2.bR), so VDD and VSS stand 5.0 um apart: 3 + 10 + 5 + 10
# = 28 um of the 30 um band.
define_pdn_grid -name core -voltage_domains CORE

add_pdn_ring -grid core -layers { TopMetal1 TopMetal2 } \
  -widths 10.0 -spacings 5.0 -core_offsets 3.0 -connect_to_pads

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring

add_pdn_connect -grid core -layers { Metal1 TopMetal1 }
add_pdn_connect -grid core -layers { TopMetal1 TopMetal2 }

# ---------------------------------------------------------------- slices
# Each slice brings its supply up to TopMetal1 pins. The chip's TopMetal2
# straps join them by vias alone, and an obstruction keeps the chip's own
# TopMetal1 straps off the slices whatever their abstract says.
set block [ord::get_db_block]
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "mobara_slice" } {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $top_metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

define_pdn_grid -name slices -macro -cells mobara_slice -grid_over_boundary
add_pdn_connect -grid slices -layers { TopMetal1 TopMetal2 }
