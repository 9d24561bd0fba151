# ============================================================================
# global_place.tcl : capture registers freed after global placement
# ============================================================================

# The capture registers were held in place for global placement. From here
# on legalization and repair may move and size them a little.
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr freed
  }
}
puts "Placement: $freed capture registers freed"
