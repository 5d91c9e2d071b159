# Repair after detailed routing, by engineering change on the routed database
#
# Reads the parasitics that flow/post_route_extract.tcl wrote, repairs slew, capacitance, setup and hold at
# both corners, takes the wires off every net that the repair or the legalization after it touched, routes
# those nets again, globally and in detail, and repairs the antennas that remain as the platform flow does
# after detailed routing. Every other wire stays as the routing stage laid it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(HSR_SDC)
set block [ord::get_db_block]
# Margins for the sign-off's own extraction of the final layout
set setup_margin 0.1
set hold_margin 0.05
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_3_repair_before.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Each cell's master, place and orientation, and each net's pins, to find what the repair touched
proc inst_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}
proc net_state {} {
  set state {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set state [$net getName] [lsort $terms]
  }
  return $state
}
set insts_before [inst_state]
set nets_before [net_state]

global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
detailed_placement
check_placement -verbose

# Take the wires off the nets of every new, resized or moved cell, and off every net whose pins changed
set insts_after [inst_state]
set nets_after [net_state]
set touched {}
dict for {name state} $insts_after {
  if {[dict exists $insts_before $name] && [dict get $insts_before $name] eq $state} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
dict for {name terms} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $terms} {
    dict set touched $name 1
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "post_route_repair: [dict size $touched] nets touched, wires taken off $destroyed of them"
global_route -end_incremental -allow_congestion -congestion_iterations 5 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_repair_drc.rpt -verbose 1 -drc_report_iter_step 5]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

# Antennas that remain, with diodes and the router's own incremental pass, as the platform flow does
set antenna_passes 0
while {[check_antennas] && $antenna_passes < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_passes
}
check_antennas -report_file $::env(REPORTS_DIR)/5_3_repair_antennas.log
if {![design_is_routed]} {
  utl::error FLW 931 "the repaired design has unrouted nets"
}

# Fill, tie the new cells to the grid and take out the routing obstructions
source $::env(HSR_ROOT)/flow/routed_finish.tcl
hsr_finish_routed post_route_repair

# Write the database ahead of extraction, which drops the router's patches, then extract the repaired
# layout for the report
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_repair_after.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_3_repair_after.spef
}
puts "post_route_repair: after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5 -digits 3
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5 -digits 3
}
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
