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

# Record every net's pins and their cells' places, to find the nets that repair touches
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

extract_and_report before

# Take out the routing obstructions only at the end, so that new wiring keeps off the stack and the straps too
set before [net_signatures]
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
detailed_placement
check_placement -verbose

# Reroute the nets whose pins changed or moved
set after [net_signatures]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "post_route_repair: $rerouted nets to reroute"
# Two congestion iterations at most: the detailed router takes the overflow that the global route passed on
# at lane 2's channel mouth, and an incremental route that met it ran for over twenty minutes on one thread
global_route -end_incremental -allow_congestion -congestion_iterations 2 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt

# Reroute any net whose wire repair left with a diagonal segment
# A trial on an earlier layout stopped the router with DRT-1010 on such segments, on nets whose cells had
# not been moved.
set diagonal 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  set bad 0
  while {!$bad} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous] && [lindex $previous 0] != [lindex $point 0] && [lindex $previous 1] != [lindex $point 1]} {
        set bad 1
      }
      set previous $point
    }
  }
  if {$bad} {
    odb::dbWire_destroy $wire
    incr diagonal
  }
}
puts "post_route_repair: $diagonal nets with a diagonal segment to reroute"

# Route them with the detailed routing stage's settings, then repair antennas, which that stage leaves to this one
set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_repair_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas -allow_congestion
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_3_repair_antennas.log
if {![design_is_routed]} {
  utl::error FLW 931 "the repaired design has unrouted nets"
}

# Fill the rows and tie the new cells to the grid
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Remove the routing obstructions over the SRAMs and the TopMetal1 straps, which belong to routing only
set removed 0
foreach obstruction [$block getObstructions] {
  set layer [[$obstruction getBBox] getTechLayer]
  if {$layer ne "NULL" && [$layer getName] in {Metal4 Metal5 TopMetal1}} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "post_route_repair: $removed routing obstructions removed"

extract_and_report after
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
