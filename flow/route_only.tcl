# The routed database as the final one, without the repair stage
#
# A fallback for when the repair stage cannot finish: fill the rows, tie the fill to the grid, take out the
# routing obstructions over the SRAMs and the TopMetal1 straps, and write 5_route.odb and its SDC as the
# repair stage would, with no timing, electrical or antenna repair.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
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
puts "route_only: $removed routing obstructions removed, no repair"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
