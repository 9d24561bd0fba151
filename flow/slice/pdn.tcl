# ============================================================================
# pdn.tcl : slice power grid
# ============================================================================

# ---------------------------------------------------------------- supplies
# The array supply of the SRAMs joins the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- cell grid
# The TopMetal1 straps are the slice's supply pins. The chip's TopMetal2
# straps cross them, so nothing of the slice uses TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 50.4 -offset 12.6

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ---------------------------------------------------------------- macro grids
# The SRAM supply pins run upright on Metal4 across each macro. Metal5
# straps cross them and reach up to the TopMetal1 straps.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $sram_masters} {
    lappend sram_masters $master
  }
}

foreach master $sram_masters {
  define_pdn_grid -macro -name $master -cells $master -voltage_domains CORE

  add_pdn_stripe -grid $master -layer Metal5 -width 2.0 -pitch 20.0 -offset 6.0

  add_pdn_connect -grid $master -layers {Metal4 Metal5}
  add_pdn_connect -grid $master -layers {Metal5 TopMetal1}
}
