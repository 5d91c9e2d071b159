# Repair after detailed routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(HSR_SDC)
set block [ord::get_db_block]
set setup_margin 0.05
set hold_margin 0.05

# Extract the routed wires for both corners
proc extract_and_report {label} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_3_repair_$label.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  puts "post_route_repair: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  foreach corner $::env(CORNERS) {
    report_checks -path_delay max -scenes $corner -format end -group_path_count 5 -digits 3
    report_checks -path_delay min -scenes $corner -format end -group_path_count 5 -digits 3
  }
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

extract_and_report before

# Take out the routing obstructions only at the end, so that new wiring keeps off the stack and the straps too
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
detailed_placement
check_placement -verbose

# Route every signal net again from its global route
# The detailed router cannot read back the routed wires of this design: on the database of the routing
# stage it stopped with DRT-1010 ("Unsupported non-orthogonal wire") on 59 nets whose wires are orthogonal
# in the database, among them port nets and nets that repair had not touched. Its reader joined two
# orthogonal paths of one wire into one diagonal segment, and no rule that predicts which wires it mis-reads
# was found. An earlier trial that rerouted only the touched nets stopped the same way. So every signal
# wire is destroyed, the incremental global route gives the nets that repair changed new global routes,
# and the whole design is routed in detail once more from the guides, which takes about as long as the
# routing stage.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "post_route_repair: wires of all $destroyed routed signal nets destroyed"
# Two congestion iterations at most: the detailed router takes the overflow that the global route passed on
# at lane 2's channel mouth, and an incremental route that met it ran for over twenty minutes on one thread
global_route -end_incremental -allow_congestion -congestion_iterations 2 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt

# Repair antennas on the global routes, with jumpers and diodes, ahead of the detailed route, as the global
# routing stage would: a repair after the detailed route would need the router to read its wires back
set antenna_iterations 5
if {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_GRT]} {
  set antenna_iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
}
repair_antennas -iterations $antenna_iterations -allow_congestion
check_placement -verbose

set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_repair_drc.rpt -verbose 1 -drc_report_iter_step 5]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/5_3_repair_antennas.log
if {![design_is_routed]} {
  utl::error FLW 931 "the repaired design has unrouted nets"
}

# Fill, tie the new cells to the grid and take out the routing obstructions
source $::env(HSR_ROOT)/flow/routed_finish.tcl
hsr_finish_routed post_route_repair

extract_and_report after
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
