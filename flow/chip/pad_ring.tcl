# ============================================================================
# pad_ring.tcl : pad ring of the chip, 18 pads a side
# ============================================================================

# ---------------------------------------------------------------- pad order
# Rows run west to east (south, north) and south to north (west, east), in
# the order of the specification's pin table (section 2).
# The receive bus climbs the west row and goes on along the north row. The
# transmit group fills the south end of the east row with tx_clk as its
# sixth of eleven pads, and the clock pad sits between a core supply pair
# in the middle of the south row.
set pad_rows {
  IO_SOUTH {
    u_pad_scan_in_0   u_pad_scan_in_1   u_pad_scan_in_2   u_pad_scan_in_3
    u_pad_test_mode   u_pad_scan_en     u_pad_rst_n       u_pad_vdd_7
    u_pad_clk         u_pad_vss_7       u_pad_spi_sclk    u_pad_spi_cs_n
    u_pad_spi_mosi    u_pad_spi_miso    u_pad_scan_out_0  u_pad_scan_out_1
    u_pad_scan_out_2  u_pad_scan_out_3
  }
  IO_EAST {
    u_pad_tx_valid    u_pad_tx_first    u_pad_tx_data_0   u_pad_tx_data_1
    u_pad_tx_data_2   u_pad_tx_clk      u_pad_tx_data_3   u_pad_tx_data_4
    u_pad_tx_data_5   u_pad_tx_data_6   u_pad_tx_data_7   u_pad_iovdd_3
    u_pad_iovss_3     u_pad_alarm       u_pad_vdd_5       u_pad_vss_5
    u_pad_vdd_6       u_pad_vss_6
  }
  IO_NORTH {
    u_pad_rx_data_11  u_pad_rx_data_12  u_pad_rx_data_13  u_pad_rx_data_14
    u_pad_rx_data_15  u_pad_vdd_1       u_pad_vss_1       u_pad_iovdd_1
    u_pad_iovss_1     u_pad_vdd_2       u_pad_vss_2       u_pad_vdd_3
    u_pad_vss_3       u_pad_iovdd_2     u_pad_iovss_2     u_pad_vdd_4
    u_pad_vss_4       u_pad_xoff
  }
  IO_WEST {
    u_pad_vdd_0       u_pad_vss_0       u_pad_rx_valid    u_pad_rx_first
    u_pad_rx_data_0   u_pad_rx_data_1   u_pad_rx_data_2   u_pad_rx_data_3
    u_pad_iovdd_0     u_pad_iovss_0     u_pad_rx_data_4   u_pad_rx_data_5
    u_pad_rx_clk      u_pad_rx_data_6   u_pad_rx_data_7   u_pad_rx_data_8
    u_pad_rx_data_9   u_pad_rx_data_10
  }
}

# The transmit group stands closer together than the other pads, to keep
# the forwarded clock's skew to its data small.
set transmit_pads  11
set transmit_pitch 90

# ---------------------------------------------------------------- pad check
# Every pad instance of the netlist must have exactly one place above.
set block [ord::get_db_block]
set netlist_pads {}
foreach inst [$block getInsts] {
  if { [string match u_pad_* [$inst getName]] } {
    lappend netlist_pads [$inst getName]
  }
}
set table_pads {}
foreach { row pads } $pad_rows {
  lappend table_pads {*}$pads
}
set missing {}
foreach name $netlist_pads {
  if { [lsearch -exact $table_pads $name] < 0 } {
    lappend missing $name
  }
}
set absent {}
foreach name $table_pads {
  if { [lsearch -exact $netlist_pads $name] < 0 } {
    lappend absent $name
  }
}
if { [llength $missing] || [llength $absent] || [llength $table_pads] != 72 } {
  utl::error FLW 901 "pad table and netlist differ: not placed {$missing}, not in netlist {$absent}"
}

# ---------------------------------------------------------------- supply connections
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# ---------------------------------------------------------------- rows
# Bond pads and seal ring take the outer 140 um, the pads the next 180 um.
set pad_depth  $::env(IO_LENGTH)
set pad_width  $::env(IO_WIDTH)
set pad_offset [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) }]

make_fake_io_site -name IOLibSite  -width 1          -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites \
  -horizontal_site IOLibSite \
  -vertical_site   IOLibSite \
  -corner_site     IOLibCSite \
  -offset          $pad_offset

# ---------------------------------------------------------------- pads
# Locations are the pads' lower edges along the row in whole microns, so
# every gap is a whole number of filler widths. No two pads abut:
# the kit's supply pads break its rules next to another pad, and a filler
# stands in every gap.
set dbu [$block getDbUnitsPerMicron]

proc place_row_pads { row pads first pitch } {
  set location $first
  foreach name $pads {
    place_pad -row $row -location $location $name
    set location [expr { $location + $pitch }]
  }
}

foreach { row pads } $pad_rows {
  foreach io_row [$block getRows] {
    if { [$io_row getName] == $row } {
      set bbox [$io_row getBBox]
    }
  }
  if { $row == "IO_SOUTH" || $row == "IO_NORTH" } {
    set start [expr { [$bbox xMin] / $dbu }]
    set end   [expr { [$bbox xMax] / $dbu }]
  } else {
    set start [expr { [$bbox yMin] / $dbu }]
    set end   [expr { [$bbox yMax] / $dbu }]
  }
  set pitch [expr { int(($end - $start) / [llength $pads]) }]
  set margin [expr { int(($end - $start - ([llength $pads] - 1) * $pitch - $pad_width) / 2) }]
  set first  [expr { $start + $margin }]
  set last   [expr { $end - $margin - $pad_width }]

  if { $row == "IO_EAST" } {
    set group [lrange $pads 0 [expr { $transmit_pads - 1 }]]
    set rest  [lrange $pads $transmit_pads end]
    place_row_pads $row $group $first $transmit_pitch
    set rest_first [expr { $first + $transmit_pads * $transmit_pitch }]
    set rest_pitch [expr { int(($last - $rest_first) / ([llength $rest] - 1)) }]
    place_row_pads $row $rest $rest_first $rest_pitch
  } else {
    place_row_pads $row $pads $first $pitch
  }
}

# ---------------------------------------------------------------- corners and fillers
place_corners sg13g2_Corner

set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row { IO_NORTH IO_EAST IO_SOUTH IO_WEST } {
  place_io_fill -row $row {*}$io_fillers
}

connect_by_abutment

# ---------------------------------------------------------------- bond pads
set bondpad_y [expr { -1.0 * $::env(IO_BONDPAD_SIZE) }]
place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_* -offset "5.0 $bondpad_y"

# Each signal port takes its bond pad's outline on TopMetal2. The bond pad
# carries the pin on every layer from Metal2 up, so the port is drawn on
# Metal5, the top signal layer, and no signal net is declared above it.
# Supply ports stay on TopMetal2 with the grid.
set block        [ord::get_db_block]
set port_layer   [[ord::get_db_tech] findLayer Metal5]
set moved_ports  0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $port_layer {*}$corners
      incr moved_ports
    }
  }
}
utl::info FLW 951 "$moved_ports port shapes on Metal5"

remove_io_rows
