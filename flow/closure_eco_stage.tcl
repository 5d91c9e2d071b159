# Closure round after the repair stage (make eco)
#
# Reads the repair stage's finished database and its extraction (copied by scripts/eco_input.sh), makes the
# direct edits of flow/closure_eco.tcl, legalizes only the new cells, takes the wires off every touched net,
# routes those nets again, globally and in detail, repairs the antennas that remain, fills, and writes
# 5_route.odb for the final stage. The snapshots, the legalization, the unrouting of touched nets, the
# antenna rounds and the extraction are the repair stage's, in flow/routed_eco.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
# Two rounds (HSR_ECO_ROUND): the second reads the first's result and extraction and mends what the first
# round's routing left (on the release run's first round: two setup endpoints 0.06 ns short and a port
# buffer's driver at 0.61 pF against 0.6 pF). Its SRAM clock advance moves only lanes under 0.39 ns, just
# over the bound on the late arrivals, so that lanes that the first round brought within it stay.
set eco_round [expr {[info exists ::env(HSR_ECO_ROUND)] ? $::env(HSR_ECO_ROUND) : 1}]
set tag [dict get {1 5_5_eco 2 5_6_eco} $eco_round]
set sram_low [dict get {1 0.42 2 0.39} $eco_round]
puts "closure_eco: round $eco_round reads ${tag}_input.odb"
load_design ${tag}_input.odb ${tag}_input.sdc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(HSR_SDC)
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# The input is a finished database: take its fill out, so that legalization finds room, and lay the routing
# obstructions again, which the finish took out
remove_fillers
source $::env(HSR_ROOT)/flow/routing_obstructions.tcl
hsr_routing_obstructions closure_eco

# The routing stage's global routing settings, as the repair stage sets them
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} {Metal2 0.65 Metal3 0.05 Metal4 0.15 Metal5 0.0 TopMetal1 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Snapshots, legalization, unrouting, antenna rounds and extraction, as in the repair stage
source $::env(HSR_ROOT)/flow/routed_eco.tcl
# Put the nets whose pins the repair commands changed on the estimate
proc touch_changed {nets_before} {
  set block [ord::get_db_block]
  dict for {name terms} [net_state] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $terms} {
      hsr_eco::touch [$block findNet $name]
    }
  }
}
set insts_before [inst_state]
set nets_before [net_state]

global_route -start_incremental -allow_congestion

# Parasitics and the fast corner's hold reading
source $::env(HSR_ROOT)/flow/corner_rc.tcl
hsr_corner_rc
source $::env(HSR_ROOT)/flow/closure_eco.tcl
set hsr_eco::prefix [dict get {1 eco_ 2 eco2_} $eco_round]
hsr_eco::read_parasitics $results/$tag
hsr_eco::hold_baseline $results/${tag}_hold_fast.tsv
hsr_eco::report "the repair stage's layout, extracted"

# Clock edits first, since they move the registers' clock arrivals that the data edits are judged on
# SRAM clock advance, against the bound of 0.35 to 0.65 ns: taps are moved below 0.42 ns, aiming at 0.5 ns
# within 0.62 ns. These read the late arrivals; make clock-report takes the mean of early and late, which
# read 0.03 to 0.05 ns less in the trials. A trial that also chose the driver's size on the estimate, which
# took the drivers down to sg13g2_buf_2 and the taps up to the tree's second level, read 0.31 to 0.46 ns
# after routing where it expected 0.50 to 0.54 ns, and left the crossbar's clock gate enables 0.49 ns short.
hsr_eco::fix_sram_advance $sram_low 0.62 0.5
# Port skew, against 0.5 ns from the mean: the groups that sit over 0.42 ns early, and those over 0.45 ns
# late (this session read the late registers 0.05 ns further from the mean than the sign-off did on the
# release run's first round, where the SRAM clock taps' new branches had moved them 0.05 ns later)
hsr_eco::fix_port_skew clk 0.42
hsr_eco::fix_late_ports clk 0.45
# Clock slew, against 150 ps at the typical corner: 0.17 ns at the slow corner read 0.14 ns at the typical
# one on the layout of commit 856b5ef, whose ten pins over the limit read 0.23 to 0.26 ns at the slow corner
hsr_eco::fix_clock_slew 0.17
# Output ports driven from over 200 um away get a buffer at the pin
hsr_eco::fix_output_ports 200 sg13g2_buf_4
# Macro pins within a tenth of their 0.595 ns slew limit, and drivers within a tenth of their capacitance
# limit. The repair's own repair_design with a tenth in hand was tried here and strung buffers of strength 1
# and 2 on nets that it read on the estimate; after routing, one drove 143 fF with 0.9 ns of slew on a
# crossbar clock gate enable that then missed setup by 0.59 ns.
hsr_eco::fix_macro_pins 0.53
hsr_eco::fix_capacitance 0.9
hsr_eco::report "after the clock and electrical edits"
# Setup: slow edges over 0.6 ns on the paths under 0.25 ns of slack (a path launched behind a copied clock
# driver read 0.1 ns better here than extracted after routing, as the copy's input reads no wire on its
# net's extracted values), then the repair's sizing and buffering
# for what is left (on the layout of commit 856b5ef, buffers of strength 1 and 2 driving eight loads and a
# nand2 on 0.33 pF, on paths that the clock edits had moved). Its moves are those of the repair stage, and
# the nets whose pins it changes go on the estimate.
hsr_eco::fix_setup 0.25 0.6
set nets_before_repair [net_state]
repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
touch_changed $nets_before_repair
hsr_eco::refresh
hsr_eco::report "after the setup edits and repair"
# Hold: 0.08 ns of margin at the fast corner, for the estimate on the edited nets, where setup has 0.5 ns
# to cover a delay cell
hsr_eco::fix_hold 0.08 0.5
hsr_eco::report "after the hold edits"
dict for {lane pins} [hsr_eco::lane_clock_pins] {
  puts "closure_eco: lane $lane SRAM clock advance [format %.3f [hsr_eco::sram_advance $lane $pins]] ns in the estimate"
}

legalize_changed $insts_before

# Take the wires off the nets of every new, resized or moved cell, and off every net whose pins changed
lassign [hsr_unroute_touched $insts_before $nets_before] touched_count destroyed
puts "closure_eco: $touched_count nets touched, wires taken off $destroyed of them"
global_route -end_incremental -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_${tag}.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/${::tag}_drc.rpt -verbose 1 -drc_report_iter_step 5]
file delete -force $::env(REPORTS_DIR)/${::tag}_drc.rpt
detailed_route {*}$route_args

lassign [hsr_antenna_rounds $route_args $::env(REPORTS_DIR)/${tag}_drc.rpt] violations antenna_passes
check_antennas -report_file $::env(REPORTS_DIR)/${tag}_antennas.log
if {![design_is_routed]} {
  utl::error FLW 931 "the closure round left unrouted nets"
}
if {$violations > 0} {
  utl::warn FLW 932 "the closure round's layout keeps $violations router violations"
} else {
  puts "closure_eco: no router violations after $antenna_passes antenna rounds"
}

source $::env(HSR_ROOT)/flow/routed_finish.tcl
hsr_finish_routed closure_eco
report_design_area
orfs_write_db $results/5_route.odb
write_sdc -no_timestamp $results/5_route.sdc

# Extract the result at both corners' capacitance, for the report
hsr_extract_corners $results/${tag}_after
puts "closure_eco: after the closure round, extracted"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5 -digits 3
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5 -digits 3
}
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
dict for {lane pins} [hsr_eco::lane_clock_pins] {
  puts "closure_eco: lane $lane SRAM clock advance [format %.3f [hsr_eco::sram_advance $lane $pins]] ns extracted"
}
