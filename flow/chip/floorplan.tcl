# ============================================================================
# floorplan.tcl : slice columns, spine and keep-out
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc to_dbu { microns } {
  return [expr { round($microns * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc to_microns { dbu_value } {
  return [expr { double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc snap { value step origin } {
  return [expr { $origin + round(($value - $origin) / $step) * $step }]
}

# ---------------------------------------------------------------- geometry
set core        [$block getCoreArea]
set core_left   [to_microns [$core xMin]]
set core_bottom [to_microns [$core yMin]]
set core_right  [to_microns [$core xMax]]
set core_top    [to_microns [$core yMax]]

set site        [[lindex [$block getRows] 0] getSite]
set site_width  [to_microns [$site getWidth]]
set row_height  [to_microns [$site getHeight]]

# West and east channels between the core edge and the slice columns hold
# the receive capture and transmit output registers beside their pads.
set channel_width 20.0
set keepout_side  250.0

# ---------------------------------------------------------------- slices
# Six slices stand in two columns of three. The west column is mirrored
# (MY) so that the pins of both columns face the spine between them.
set slice_names {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "mobara_slice" } {
    lappend slice_names [$inst getName]
  }
}
if { [llength $slice_names] != 6 } {
  utl::error FLW 911 "expected 6 slices, found [llength $slice_names]"
}
set slices [lmap name [lsort -dictionary $slice_names] { $block findInst $name }]

set slice_master [[lindex $slices 0] getMaster]
set slice_width  [to_microns [$slice_master getWidth]]
set slice_height [to_microns [$slice_master getHeight]]

set west_x   [snap [expr { $core_left + $channel_width }] $site_width $core_left]
set east_x   [snap [expr { $core_right - $channel_width - $slice_width }] $site_width $core_left]

# Slices start on row boundaries with at least one row between them, so
# that snapping a slice's pins to the tracks never makes it touch the next.
set slice_step    [expr { (ceil($slice_height / $row_height) + 1) * $row_height }]
set column_height [expr { 2 * $slice_step + $slice_height }]
set column_y [snap [expr { ($core_bottom + $core_top - $column_height) / 2 }] $row_height $core_bottom]
set spine_width [expr { $east_x - $west_x - $slice_width }]

# Slices 0 to 2 fill the west column and 3 to 5 the east column, south to
# north.
foreach inst $slices index { 0 1 2 3 4 5 } {
  set level [expr { $index % 3 }]
  set y [expr { $column_y + $level * $slice_step }]
  if { $index < 3 } {
    place_macro -macro_name [$inst getName] -location [list $west_x $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation R0
  }
  $inst setPlacementStatus FIRM
}

set slices_top [expr { $column_y + $column_height }]
utl::info FLW 912 [format "spine %.1f um wide, bands %.1f um below and %.1f um above the slices" \
  $spine_width [expr { $column_y - $core_bottom }] [expr { $core_top - $slices_top }]]

# ---------------------------------------------------------------- keep-out
# The square at the northeast core corner holds no cell, wire or strap.
# Rows are cut back from it so that no Metal1 rail enters it either.
set keepout_left   [expr { $core_right - $keepout_side }]
set keepout_bottom [expr { $core_top - $keepout_side }]
if { $keepout_bottom < $slices_top } {
  utl::error FLW 913 "keep-out overlaps the east slice column"
}

create_blockage -region [list $keepout_left $keepout_bottom $core_right $core_top]

foreach layer [$tech getLayers] {
  if { [$layer getType] == "ROUTING" } {
    odb::dbObstruction_create $block $layer \
      [to_dbu $keepout_left] [to_dbu $keepout_bottom] [to_dbu $core_right] [to_dbu $core_top]
  }
}

foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= [to_dbu $keepout_bottom] || [$box xMax] <= [to_dbu $keepout_left] } {
    continue
  }
  set name     [$row getName]
  set origin   [$row getOrigin]
  set row_site [$row getSite]
  set orient   [$row getOrient]
  set sites    [expr { ([to_dbu $keepout_left] - [lindex $origin 0]) / [$row_site getWidth] }]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site [lindex $origin 0] [lindex $origin 1] \
    $orient HORIZONTAL $sites [$row_site getWidth]
}
