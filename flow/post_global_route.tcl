# After the stage's global route: its congestion picture, then antenna repair on the global routes
#
# Timing is not repaired again here. The full global route moved the estimate that flow/grt_repair.tcl had
# repaired against (setup +0.014 to -0.287 ns and hold -0.041 to -0.431 ns on the clock-fix layout, the hold
# on the table read-back registers, whose gated clock arrives late). A second repair_timing here stopped on
# EST-0104 (inconsistent parasitics state) in two runs, after antenna repair and directly after the route;
# in the estimator's public source (read, not the installed build's), estimate_parasitics does not clear
# the nets that edits marked invalid, and the global_connect at the end of flow/grt_repair.tcl, which this
# file repeats, is the likely edit, but taking it out was not tried. The
# repair stage after detailed routing (flow/post_route_repair.tcl) repairs what remains, on extracted
# parasitics.

source $::env(HSR_ROOT)/flow/congestion_picture.tcl

# Repair antennas on the global routes, with jumpers and diodes, and a fifth in hand for the step to the
# detailed routes, which the router lays along the guides but not on them
repair_antennas -iterations 5 -ratio_margin 20 -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
global_connect

estimate_parasitics -global_routing
puts "post_global_route: after antenna repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 1
