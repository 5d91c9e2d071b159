# Finish a routed database for the final stage

# Fill the rows, tie the new cells to the grid, and take out the routing obstructions over the SRAMs and the
# TopMetal1 straps, which belong to routing only. The final stage writes 6_final.odb before its own deletion
# of routing obstructions, so they are taken out here. The notch's obstructions are reserved by the database
# and stay. Used by the repair stage and by the fallback without repair.
proc hsr_finish_routed {stage} {
  set block [ord::get_db_block]
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  set removed 0
  foreach obstruction [$block getObstructions] {
    set layer [[$obstruction getBBox] getTechLayer]
    if {[$obstruction isSystemReserved]} {
      continue
    }
    if {$layer ne "NULL" && [$layer getName] in {Metal4 Metal5 TopMetal1}} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  puts "$stage: $removed routing obstructions removed"
}
