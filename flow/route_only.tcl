# The routed database as the final one, without the repair stage
#
# A fallback for when the repair stage cannot finish: fill, tie to the grid and take out the routing
# obstructions as the repair stage does, and write 5_route.odb and its SDC, with no timing, electrical or
# antenna repair.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(HSR_ROOT)/flow/routed_finish.tcl
hsr_finish_routed route_only
puts "route_only: no repair"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
