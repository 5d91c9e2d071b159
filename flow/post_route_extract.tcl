# Extraction of the routed database for the repair stage, in a session of its own
#
# Extraction orders each net's wires into connected paths, and the detailed router then reads some of
# them back as diagonal segments (DRT-1010): a trial that repaired and routed again in the same session
# as extraction stopped on 60 such nets, while the same database read without extraction routed on.
# So extraction runs here, and flow/post_route_repair.tcl reads the parasitics from the files.
#
# The kit's extraction rules are nominal only. Each corner gets its own file, with 12% more capacitance at
# the slow corner and 12% less at the fast one and the resistance unchanged, which is how the sign-off
# timing reads its corners (scripts/write_views.tcl scales the hand-off views the same way). The repair
# then aims at the sign-off's figures rather than the nominal ones, which read the slow corner's setup
# 0.8 ns better on the routed layout of commit b01c4e0 (-1.185 ns against -1.985 ns). Scaled, this
# script read -1.985 ns setup and -0.511 ns hold on that layout, the sign-off's own figures.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(HSR_ROOT)/flow/repair_round.tcl
load_design $::hsr_repair_input $::hsr_repair_input_sdc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(HSR_SDC)
source $::env(HSR_ROOT)/flow/routed_eco.tcl
hsr_extract_corners $::env(RESULTS_DIR)/${::hsr_repair_tag}_before
puts "post_route_extract: routed database before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5 -digits 3
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5 -digits 3
}
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_antennas -report_file $::env(REPORTS_DIR)/${::hsr_repair_tag}_antennas_before.log
