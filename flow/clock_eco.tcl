# Clock slew guard on the repaired database
#
# The tree stage moves late port registers up the tree (flow/port_clock_late.tcl) with a slew check on
# its estimate, which cannot judge a move onto an upper tree net: a buffer beside such a register reads
# almost no gain there. On run rc10, two of the four registers moved onto upper nets routed 162 and 174 ps
# at the typical corner, over the sign-off's 150 ps, and the other two read 0.180 and 0.198 ns at the
# slow corner. This stage judges the moves on the extracted wires: a register clock pin over 0.16 ns at
# the slow corner gets a sg13g2_buf_8 beside it on its own short net. Typical slew was 0.67 to 0.79 of the
# slow figure on run rc10's pins over 0.16 ns, so the bound selects every pin that could reach 130 ps at
# the typical corner. With no pin over the bound, the repaired database passes through unedited.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_repaired.odb 5_5_repaired.sdc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(HSR_SDC)
set block [ord::get_db_block]

# Take the fill out and lay the routing obstructions again, as the repair's edits do
remove_fillers
source $::env(HSR_ROOT)/flow/routing_obstructions.tcl
hsr_routing_obstructions clock_eco
source $::env(HSR_ROOT)/flow/routed_eco.tcl
hsr_routed_settings

# Read the extraction of the repair pass that the repair stage kept
# Extracting here instead leaves wires that the detailed router then refuses (DRT-1010, non-orthogonal
# wires at pin access points), so the pass's own files are read, as the repair's edits do.
set kept ""
foreach pass {5_5_eco 5_4_eco} {
  if {![catch {exec cmp -s $::env(RESULTS_DIR)/5_5_repaired.odb $::env(RESULTS_DIR)/$pass.odb}]} {
    set kept $pass
    break
  }
}
if {$kept eq ""} {
  utl::error FLW 960 "clock_eco: 5_5_repaired.odb equals neither edit pass of the repair stage"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/${kept}_after_$corner.spef
}
puts "clock_eco: the repaired layout, on the extraction of $kept"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Find the register clock pins over 0.16 ns at the slow corner
set slew_limit 0.16
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set slew_pins {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $slew_limit} {
    lappend slew_pins [list [get_full_name $pin] $slew]
  }
}
puts "clock_eco: [llength $slew_pins] register clock pins over $slew_limit ns at the slow corner"

# Pass the repaired database through when no pin is over the bound
if {![llength $slew_pins]} {
  file copy -force $::env(RESULTS_DIR)/5_5_repaired.odb $::env(RESULTS_DIR)/5_6_clock_eco.odb
  file copy -force $::env(RESULTS_DIR)/5_5_repaired.sdc $::env(RESULTS_DIR)/5_6_clock_eco.sdc
  puts "clock_eco: no edit, the repaired database passes through"
  exit
}

set insts_before [inst_state]
set nets_before [net_state]
global_route -start_incremental -allow_congestion

# Buffer each of them
foreach entry $slew_pins {
  lassign $entry name slew
  set pin [get_pins $name]
  set iterm [$block findITerm $name]
  set box [$iterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {[$box yMax] + $row_height}]]
  insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_8 -location [list $x $y] \
    -buffer_name clock_eco_slew -net_name clock_eco_slew_net
  puts [format "clock_eco: %s at %.3f ns gets a sg13g2_buf_8 beside it" $name $slew]
}
foreach net [$block getNets] {
  if {[string match clock_eco_slew_net* [$net getName]]} {
    $net setSigType CLOCK
  }
}

legalize_changed $insts_before

# Route the touched nets again, repair the antennas that remain, finish and extract
lassign [hsr_unroute_touched $insts_before $nets_before] touched_count destroyed
puts "clock_eco: $touched_count nets touched, wires taken off $destroyed of them"
global_route -end_incremental -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_eco.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/5_6_clock_eco_drc.rpt -verbose 1 -drc_report_iter_step 5]
file delete -force $::env(REPORTS_DIR)/5_6_clock_eco_drc.rpt
detailed_route {*}$route_args
lassign [hsr_antenna_rounds $route_args $::env(REPORTS_DIR)/5_6_clock_eco_drc.rpt] violations antenna_passes
if {![design_is_routed]} {
  utl::error FLW 963 "clock_eco: the edited design has unrouted nets"
}
if {$violations > 0} {
  utl::error FLW 964 "clock_eco: the edited layout keeps $violations router violations"
}
puts "clock_eco: no router violations after $antenna_passes antenna rounds"
source $::env(HSR_ROOT)/flow/routed_finish.tcl
hsr_finish_routed clock_eco
orfs_write_db $::env(RESULTS_DIR)/5_6_clock_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_6_clock_eco.sdc
hsr_extract_corners $::env(RESULTS_DIR)/5_6_clock_eco_after

# Report the edited pins and the worst paths on the extraction
puts "clock_eco: after the edits, extracted"
foreach entry $slew_pins {
  set name [lindex $entry 0]
  puts [format "clock_eco: %s now %.3f ns" $name [get_property [get_pins $name] slew_max]]
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators
