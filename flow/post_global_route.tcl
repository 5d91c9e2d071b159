# After the stage's global route: its congestion picture, antenna repair, and timing repair once more

source $::env(HSR_ROOT)/flow/congestion_picture.tcl

proc post_global_route_report {label} {
  estimate_parasitics -global_routing
  puts "post_global_route: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 1
}
post_global_route_report "stage's global route"

# Repair antennas on the global routes, with jumpers and diodes, and a fifth in hand for the step to the
# detailed routes, which the router lays along the guides but not on them
repair_antennas -iterations 5 -ratio_margin 20 -allow_congestion
check_placement -verbose
post_global_route_report "after antenna repair"

# Repair setup and hold once more, since the full global route and the jumpers moved the estimate that
# flow/grt_repair.tcl repaired against: on the layout of this commit's parent, setup went from +0.014 to
# -0.287 ns and hold from -0.041 to -0.431 ns (the table read-back registers, whose gated clock arrives late)
set ::env(SETUP_SLACK_MARGIN) $::hsr_grt_setup_margin
set ::env(HOLD_SLACK_MARGIN) $::hsr_grt_hold_margin
repair_timing_helper
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_iterations 5

# Antennas again on the nets that the repair changed
repair_antennas -iterations 2 -ratio_margin 20 -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
global_connect
post_global_route_report "after the second repair"
