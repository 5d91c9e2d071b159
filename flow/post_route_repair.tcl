# Repair after detailed routing, by engineering change on the routed database
#
# Reads the parasitics that flow/post_route_extract.tcl wrote for each corner, repairs slew, capacitance,
# setup and hold at both
# corners, takes the wires off every net that the moves, the repair or the legalization after them touched,
# routes those nets again, globally and in detail, and repairs the antennas that remain with diodes. Every
# other wire stays as the routing stage laid it, and every cell that the repair did not touch stays locked
# in its place through legalization.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(HSR_ROOT)/flow/repair_round.tcl
load_design $::hsr_repair_input $::hsr_repair_input_sdc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(HSR_SDC)
set block [ord::get_db_block]

# A later round starts from a finished database: take its fill out, so that legalization finds room, and lay
# the routing obstructions again, which the finish took out
if {$::hsr_repair_round > 1} {
  remove_fillers
  source $::env(HSR_ROOT)/flow/routing_obstructions.tcl
  hsr_routing_obstructions post_route_repair
}

# Margins for the sign-off's extraction, which the corner files already follow (flow/post_route_extract.tcl)
set setup_margin 0.05
set hold_margin 0.05

# Snapshots, legalization, unrouting, antenna rounds and extraction shared with the closure rounds
source $::env(HSR_ROOT)/flow/routed_eco.tcl
hsr_routed_settings
set insts_before [inst_state]
set nets_before [net_state]

# The global router follows every net that the stage changes, from here to the detailed route. On this
# routed database it takes each untouched net's route from its wires.
global_route -start_incremental -allow_congestion

# The clock tree is not edited here: the tree stage places its leaf buffers (flow/clock_pull.tcl), and the
# stage's earlier version, which moved leaf buffers further than 150 um from their registers at this point,
# moved none on the layout of the second release candidate
set pulled_nets {}

# Parasitics: the placement estimate for every net, then the extracted values of each corner over it for
# every net whose wires are still those that were extracted. The nets that the repair makes or changes keep
# the estimate. The global routes' estimate does not serve here: the
# global router takes a routed net's route from its wires, and the repair's rebuffering could not build a
# tree from such a route for a net whose wires reach a pin outside the pin's routing cell (RSZ-0074 in a
# trial). Without any estimate, the changed nets fall back to wire load models and are not rebuffered
# (EST-0027 and RSZ-0075 in the stage's first version). The estimate takes each corner's capacitance scaled
# as the extracted files are (flow/corner_rc.tcl).
source $::env(HSR_ROOT)/flow/corner_rc.tcl
hsr_corner_rc
estimate_parasitics -placement
set net_list $::env(RESULTS_DIR)/${::hsr_repair_tag}_pulled_nets.txt
set handle [open $net_list w]
puts $handle [join [dict keys $pulled_nets] "\n"]
close $handle
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
foreach corner $::env(CORNERS) {
  set spef $::env(RESULTS_DIR)/${::hsr_repair_tag}_before_$corner.spef
  set kept $::env(RESULTS_DIR)/${::hsr_repair_tag}_kept_$corner.spef
  exec $python $::env(HSR_ROOT)/scripts/spef_without_nets.py $spef $kept $net_list >@ stdout
  read_spef -corner $corner $kept
}
puts "post_route_repair: before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Repair
repair_design -slew_margin 10 -cap_margin 10 -verbose
# Setup repair sizes and buffers only. Pin swaps, gate clones and buffer removal reconnect routed nets, whose
# routes the incremental global router takes from their wires: on the routed layout of the flow with the
# tracks on the cells' grid, a pin swap stopped the stage with GRT-0703 (no segment was found in the
# routing that connects to the pin position) after 70 iterations of setup repair.
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
legalize_changed $insts_before
puts "post_route_repair: after repair, in the estimate"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Take the wires off the nets of every new, resized or moved cell, and off every net whose pins changed
lassign [hsr_unroute_touched $insts_before $nets_before] touched_count destroyed
puts "post_route_repair: $touched_count nets touched, wires taken off $destroyed of them"
global_route -end_incremental -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt
if {[env_var_exists_and_non_empty HSR_REPAIR_STOP_BEFORE_ROUTE]} {
  puts "post_route_repair: stopped before routing, as HSR_REPAIR_STOP_BEFORE_ROUTE asks"
  write_db $::env(RESULTS_DIR)/${::hsr_repair_tag}_stop.odb
  exit
}

set route_args [list -output_drc $::env(REPORTS_DIR)/${::hsr_repair_tag}_drc.rpt -verbose 1 -drc_report_iter_step 5]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
file delete -force $::env(REPORTS_DIR)/${::hsr_repair_tag}_drc.rpt
detailed_route {*}$route_args

# Antennas that remain, with diodes and the router's incremental pass (flow/routed_eco.tcl)
lassign [hsr_antenna_rounds $route_args $::env(REPORTS_DIR)/${::hsr_repair_tag}_drc.rpt] violations antenna_passes
check_antennas -report_file $::env(REPORTS_DIR)/${::hsr_repair_tag}_antennas.log
if {![design_is_routed]} {
  utl::error FLW 931 "the repaired design has unrouted nets"
}
# A database with router violations goes on to the final stage, where the sign-off's DRC judges it, but
# the stage says so here
if {$violations > 0} {
  utl::warn FLW 932 "the repaired layout keeps $violations router violations"
} else {
  puts "post_route_repair: no router violations after $antenna_passes antenna rounds"
}

# Fill, tie the new cells to the grid and take out the routing obstructions
source $::env(HSR_ROOT)/flow/routed_finish.tcl
hsr_finish_routed post_route_repair

# Write the database ahead of extraction, which drops the router's patches, then extract the repaired
# layout for the report, at each corner's capacitance
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
hsr_extract_corners $::env(RESULTS_DIR)/${::hsr_repair_tag}_after
puts "post_route_repair: after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5 -digits 3
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5 -digits 3
}
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
