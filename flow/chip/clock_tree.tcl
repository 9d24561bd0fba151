# ============================================================================
# clock_tree.tcl : roots of the core, receive and SPI trees
# ============================================================================

set block [ord::get_db_block]

proc pad_output_net { pad_name } {
  return [[[[ord::get_db_block] findInst $pad_name] findITerm p2c] getNet]
}

# Output nets of the clock gates below a clock net, through buffers,
# inverters and other gates. A tree that is built on a listed net leaves the
# nets behind its gates as they are, so these are listed with their root.
proc gated_nets { net } {
  set found {}
  set nets  [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set gate   [expr { [$master findMTerm GCLK] != "NULL" }]
      if { $gate } {
        set output [$inst findITerm GCLK]
      } elseif { [string match *_buf_* [$master getName]] } {
        set output [$inst findITerm X]
      } elseif { [string match *_inv_* [$master getName]] } {
        set output [$inst findITerm Y]
      } else {
        continue
      }
      if { [$output getNet] == "NULL" } {
        continue
      }
      if { $gate } {
        lappend found [[$output getNet] getName]
      }
      lappend nets [$output getNet]
    }
  }
  return $found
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

# ---------------------------------------------------------------- gated banks
# A clock gate drives its bank directly or through a subtree of its own.
# These subtrees are built first and held, so that the local and core trees
# find them behind their gates and balance each gated bank against the
# free registers. Listed together with their roots, the gated branches were
# left unbalanced, and their banks were reached up to 3.2 ns after the clk
# pin, against 2.5 ns for the latest free register.
set core_net [pad_output_net u_pad_clk]
set gated    [gated_nets $core_net]
foreach net_name $local_nets {
  lappend gated {*}[gated_nets [$block findNet $net_name]]
}

proc hold_new_cells { existing } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![dict exists $existing [$inst getName]] } {
      $inst setDoNotTouch 1
      lappend ::held_tree_cells $inst
    }
  }
}

proc cell_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

set ::held_tree_cells {}
if { [llength $gated] > 0 } {
  set existing [cell_names]
  clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -repair_clock_nets -clk_nets $gated
  hold_new_cells $existing
}
utl::info FLW 924 "[llength $gated] gated nets, [llength $::held_tree_cells] cells in their subtrees"

# ---------------------------------------------------------------- local trees
set existing [cell_names]
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -repair_clock_nets -clk_nets $local_nets

# The flow's tree step clones each clock inverter once for every load it
# drives, which put up to 56 leaf inverters on one net of the receive tree.
# The local trees' cells are held until the core tree is built.
hold_new_cells $existing
utl::info FLW 923 "[llength $::held_tree_cells] cells in the gated subtrees and local trees"

# ---------------------------------------------------------------- transmit group
# The eleven transmit registers, the tx_clk divider among them, stand beside
# their pads along about 1 mm of the east edge, and tx_clk and the data
# leave the pins within the 1.2 ns window only as far as these registers
# are clocked together. The core tree, left to itself, put them on branches
# of different depth, up to 0.54 ns apart at the slow corner. They get a
# subtree of their own behind one buffer at their middle, built and held
# before the core tree, which then reaches that buffer as one sink.
# Each transmit pad is traced back from its core-side pin, through the
# buffers and inverters that stand between, to the register that drives it.
proc transmit_path { pad } {
  set cells {}
  set nets  {}
  set load  [$pad findITerm c2p]
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set net [$load getNet]
    lappend nets $net
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    lappend cells $inst
    if { [[$inst getMaster] isSequential] } {
      return [list $inst $load $cells $nets]
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        set load $iterm
      }
    }
  }
  utl::error FLW 931 "no register drives [$pad getName]"
}

set dbu [$block getDbUnitsPerMicron]
set transmit_clock_pins {}
set x_sum 0
set y_sum 0
foreach pad [$block getInsts] {
  if { ![regexp {^u_pad_tx_} [$pad getName]] } {
    continue
  }
  set register [lindex [transmit_path $pad] 0]
  set clock_pin [$register findITerm CLK]
  if { $clock_pin == "NULL" || [$clock_pin getNet] != $core_net } {
    utl::error FLW 926 "transmit register [$register getName] is not clocked from [$core_net getName]"
  }
  lappend transmit_clock_pins "[$register getName]/CLK"
  set box [$register getBBox]
  set x_sum [expr { $x_sum + ([$box xMin] + [$box xMax]) / 2.0 }]
  set y_sum [expr { $y_sum + ([$box yMin] + [$box yMax]) / 2.0 }]
}
if { [llength $transmit_clock_pins] != 11 } {
  utl::error FLW 927 "expected 11 transmit registers, found [llength $transmit_clock_pins]"
}
set count [llength $transmit_clock_pins]
set existing [cell_names]
# The router names the buffer and its net with a number added, so the
# buffer is taken from what insert_buffer returns.
set transmit_root [insert_buffer -buffer_cell sg13g2_buf_16 \
  -load_pins [get_pins $transmit_clock_pins] \
  -buffer_name transmit_clock_root -net_name transmit_clock \
  -location [list [expr { $x_sum / $count / $dbu }] [expr { $y_sum / $count / $dbu }]]]
if { $transmit_root == "" || $transmit_root == "NULL" || [[$transmit_root findITerm X] getNet] == "NULL" } {
  utl::error FLW 929 "no buffer transmit_clock_root ahead of the transmit registers"
}
set transmit_net [[[$transmit_root findITerm X] getNet] getName]
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -repair_clock_nets -clk_nets $transmit_net
hold_new_cells $existing
utl::info FLW 928 "transmit registers behind [$transmit_root getName] on $transmit_net, [llength $::held_tree_cells] held tree cells"

# ---------------------------------------------------------------- core tree
# The core tree runs from the clk pad up the spine. It takes the slices'
# own latency from the clock tree paths of their timing views, so the slice
# clock pins are reached about 0.9 ns ahead of the top-level registers.
set ::env(CTS_ARGS) [list \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -repair_clock_nets \
  -clk_nets [$core_net getName]]
utl::info FLW 922 "local clock trees on [join $local_nets {, }], core tree on [$core_net getName]"
