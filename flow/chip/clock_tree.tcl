# ============================================================================
# clock_tree.tcl : roots of the core, receive and SPI trees
# ============================================================================

set block [ord::get_db_block]

proc pad_output_net { pad_name } {
  return [[[[ord::get_db_block] findInst $pad_name] findITerm p2c] getNet]
}

# ---------------------------------------------------------------- local trees
# The receive and SPI domains sit behind the test clock multiplexers beside
# their pads. Each multiplexer's output is the root of a local tree, so that
# rx_clk and spi_sclk reach their registers without the core tree's latency.
# These trees are built first, so that the core tree finds them standing
# behind the multiplexers' test inputs and balances them against clk for
# scan shift.
set local_nets {}
foreach pad_name { u_pad_rx_clk u_pad_spi_sclk } {
  foreach iterm [[pad_output_net $pad_name] getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [[$inst getMaster] getName] == "sg13g2_mux2_1" } {
      lappend local_nets [[[$inst findITerm X] getNet] getName]
    }
  }
}
if { [llength $local_nets] != 2 } {
  utl::error FLW 921 "expected a clock multiplexer behind rx_clk and spi_sclk, found [llength $local_nets]"
}

repair_clock_inverters

set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}

clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -repair_clock_nets -clk_nets $local_nets

# The flow's tree step clones each clock inverter once for every load it
# drives, which put up to 56 leaf inverters on one net of the receive tree.
# The local trees' cells are held until the core tree is built.
set ::local_tree_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend ::local_tree_cells $inst
  }
}
utl::info FLW 923 "[llength $::local_tree_cells] cells in the local trees"

# ---------------------------------------------------------------- core tree
# The core tree runs from the clk pad up the spine. It takes the slices'
# own latency from the clock tree paths of their timing views, so the slice
# clock pins are reached about 0.9 ns ahead of the top-level registers.
set core_net [[pad_output_net u_pad_clk] getName]
set ::env(CTS_ARGS) [list \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -repair_clock_nets \
  -clk_nets $core_net]
utl::info FLW 922 "local clock trees on [join $local_nets {, }], core tree on $core_net"
