# ============================================================================
# pad_cells.tcl : port registers and clock muxes beside their pads
# ============================================================================

set block [ord::get_db_block]

# ---------------------------------------------------------------- pad cells
# Each receive capture register, each transmit output register (the tx_clk
# divider among them) and the clock multiplexer behind each forwarded or
# serial clock is found from its pad's core-side net, through any
# single-input cell that stands between. These cells are placed in the core
# rows beside the pad's pin and fixed there, one after the other along the
# edge, so that the receive capture and its local rx_clk tree, and the
# transmit outputs, keep short wires to the pins.
set pad_rules {
  {^u_pad_(rx_data_[0-9]+|rx_valid|rx_first)$} p2c registers
  {^u_pad_tx_}                                  c2p registers
  {^u_pad_(rx_clk|spi_sclk)$}                   p2c loads
}

set register_names {}
foreach register [all_registers -cells] {
  dict set register_names [[sta::sta_to_db_inst $register] getName] 1
}

proc signal_inputs { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc pad_side_cells { pad pin_name kind register_names } {
  set cells {}
  set net   [[$pad findITerm $pin_name] getNet]
  for { set depth 0 } { $depth < 4 } { incr depth } {
    set registers {}
    set passes    {}
    set loads     {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { $inst == $pad || [lsearch -exact $cells $inst] >= 0 } {
        continue
      }
      set inward [expr { $pin_name == "p2c" ? [$iterm isInputSignal] : [$iterm isOutputSignal] }]
      if { !$inward } {
        continue
      }
      lappend loads $inst
      if { [dict exists $register_names [$inst getName]] } {
        lappend registers $inst
      } elseif { [llength [signal_inputs $inst]] == 1 } {
        lappend passes $inst
      }
    }
    if { $kind == "loads" } {
      return $loads
    }
    if { [llength $registers] > 0 } {
      return [concat $cells $registers]
    }
    if { [llength $passes] != 1 } {
      return {}
    }
    set pass [lindex $passes 0]
    lappend cells $pass
    if { $pin_name == "p2c" } {
      foreach iterm [$pass getITerms] {
        if { [$iterm isOutputSignal] } {
          set net [$iterm getNet]
        }
      }
    } else {
      set net [[lindex [signal_inputs $pass] 0] getNet]
    }
  }
  return {}
}

proc row_at { y } {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if { [$box yMin] <= $y && $y < [$box yMax] && [$row getSite] != "NULL" } {
      return $row
    }
  }
  return NULL
}

# ---------------------------------------------------------------- placement
proc place_beside_pad { pad pin_name cells } {
  set core       [[ord::get_db_block] getCoreArea]
  set pad_box    [$pad getBBox]
  set pin_box    [[$pad findITerm $pin_name] getBBox]
  set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set pin_y [expr { max([$core yMin], min([$core yMax] - $row_height, $pin_y)) }]

  set step 0
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    set along [expr { ($step % 2 ? -1 : 1) * (($step + 1) / 2) }]
    if { [$pad_box xMax] <= [$core xMin] || [$pad_box xMin] >= [$core xMax] } {
      set y [expr { $pin_y + $along * $row_height }]
      if { [$pad_box xMax] <= [$core xMin] } {
        set x [$core xMin]
      } else {
        set x [expr { [$core xMax] - $width }]
      }
    } else {
      set x [expr { $pin_x + $along * $width - $width / 2 }]
      if { [$pad_box yMin] >= [$core yMax] } {
        set y [expr { [$core yMax] - $row_height }]
      } else {
        set y [$core yMin]
      }
    }
    set x [expr { [$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width }]
    set row [row_at $y]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    incr step
  }
}

set placed 0
foreach inst [$block getInsts] {
  foreach { pattern pin_name kind } $pad_rules {
    if { ![regexp $pattern [$inst getName]] } {
      continue
    }
    set cells [pad_side_cells $inst $pin_name $kind $register_names]
    if { [llength $cells] == 0 } {
      utl::error FLW 914 "no $kind found on the core side of [$inst getName]"
    }
    place_beside_pad $inst $pin_name $cells
    incr placed [llength $cells]
  }
}
utl::info FLW 915 "$placed cells placed beside their pads"
