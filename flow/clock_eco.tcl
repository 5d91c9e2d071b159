# Clock edits on the repaired database
#
# Two clock classes stayed over the sign-off's limits on the layout of commit 0200923 (run rc10), and each
# gets one edit here, on the extracted wires:
#
#   1. Register clock pins over the clock slew limit. The tree stage's late port register move
#      (flow/port_clock_late.tcl) hangs a late port register on a higher tree net, and its slew check reads
#      the tree stage's estimate. After routing, sign-off read u_lane_0.hit_ready at 173.5 ps and
#      u_lane_2.in_event at 162.3 ps at the typical corner (limit 150 ps), each at the far end of a
#      sg13g2_buf_16 net 400 to 550 um long; this stage's slow extraction reads them at 0.233 and 0.206 ns.
#      Every register clock pin over 0.16 ns at the slow corner gets a sg13g2_buf_8 beside it on its own
#      short net. Typical slew was 0.67 to 0.79 of this slow figure on the pins over 0.16 ns, so the bound
#      selects every pin that could reach 130 ps at the typical corner. On rc10 it selects four (the two
#      above, u_lane_1.accept and u_lane_1.count_discard_word), which had 0.247 ns or more of hold and
#      0.17 ns or more of setup at their D and scan pins; the buffer delays each by about 0.08 ns.
#   2. The table read-back capture registers late against the port registers. The tree stage
#      (flow/port_clock.tcl) aims the read-back capture branch at the latest lane's table_read_done launch
#      with a chain of sg13g2_buf_2 delay cells ahead of u_cdc.u_table_rdata_gate, seven on rc10, and all 64
#      registers behind the gate arrived 4.320 to 4.328 ns at the slow corner. Sign-off read them up to
#      0.545 ns after the port registers' mean (4 of 1,027 over the 0.5 ns limit), while their worst setup
#      slack was +1.113 ns. The two delay cells nearest the gate come out (0.10 to 0.11 ns each), which
#      moves the whole branch earlier by about 0.21 ns.
#
# The right place for both is the tree stage, and these edits stand until its own criteria hold them. The
# edited nets are routed again globally and in detail, the antennas that remain get the repair's diode
# rounds, and the result is extracted at both corners.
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

set insts_before [inst_state]
set nets_before [net_state]
global_route -start_incremental -allow_congestion

# 1. A buffer beside each register clock pin over 0.16 ns at the slow corner
set slew_limit 0.16
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set slew_pins {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $slew_limit} {
    lappend slew_pins [list [get_full_name $pin] $slew]
  }
}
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
puts "clock_eco: [llength $slew_pins] register clock pins over $slew_limit ns at the slow corner"
foreach net [$block getNets] {
  if {[string match clock_eco_slew_net* [$net getName]]} {
    $net setSigType CLOCK
  }
}

# 2. Take the two delay cells nearest the read-back gate out of its clock branch
set gate_pin [$block findITerm u_cdc.u_table_rdata_gate.u_cell/CLK]
if {$gate_pin eq "NULL"} {
  utl::error FLW 961 "clock_eco: no clock pin of u_cdc.u_table_rdata_gate"
}
set removed {}
while {[llength $removed] < 2} {
  set out_net [$gate_pin getNet]
  set driver [$out_net getFirstOutput]
  if {$driver eq "NULL" || ![string match port_clock_delay* [[$driver getInst] getName]]} {
    utl::error FLW 962 "clock_eco: the read-back gate's clock comes from no port_clock_delay cell"
  }
  set cell [$driver getInst]
  set in_net [[$cell findITerm A] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $cell} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  lappend removed [$cell getName]
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $out_net
}
puts "clock_eco: [join $removed {, }] taken out ahead of u_cdc.u_table_rdata_gate"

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
set gate_clock [get_pins u_cdc.u_table_rdata_gate.u_cell/CLK]
puts [format "clock_eco: read-back gate clock at %.3f ns" [get_property $gate_clock arrival_max_rise]]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators
