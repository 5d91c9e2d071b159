# Hold slack at the fast corner alone, for the closure round (flow/closure_eco_stage.tcl)
#
# Run with the fast corner's libraries only (CORNERS=fast on the flow's command line). With both corners in
# one session, the clock arrivals behind the clock gates mix the corners' latencies, as the sign-off notes
# for divided clocks: on the layout of commit 856b5ef such a session read 30 endpoints under 0.05 ns of hold
# at the fast corner, where the sign-off, one corner at a time, read three. This session writes each
# endpoint under 0.4 ns of hold slack with its slack; the closure round measures its own reading of the same
# endpoints against these and repairs only on the difference.
source $::env(SCRIPTS_DIR)/load.tcl
set tag [dict get {1 5_5_eco 2 5_6_eco} [expr {[info exists ::env(HSR_ECO_ROUND)] ? $::env(HSR_ECO_ROUND) : 1}]]
load_design ${tag}_input.odb ${tag}_input.sdc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(HSR_SDC)
if {$::env(CORNERS) ne "fast"} {
  utl::error FLW 955 "eco_hold_endpoints runs with the fast corner alone, not '$::env(CORNERS)'"
}
read_spef $::env(RESULTS_DIR)/${tag}_before_fast.spef
report_worst_slack -min -digits 3
set handle [open $::env(RESULTS_DIR)/${tag}_hold_fast.tsv w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.4] {
  puts $handle "[get_full_name [get_property $path endpoint]]\t[get_property $path slack]"
  incr count
}
close $handle
puts "eco_hold_endpoints: $count endpoints under 0.4 ns of hold slack at the fast corner"
