# Extraction of the routed database for the repair stage, in a session of its own
#
# Extraction orders each net's wires into connected paths, and the detailed router then reads some of
# them back as diagonal segments (DRT-1010): a trial that repaired and routed again in the same session
# as extraction stopped on 60 such nets, while the same database read without extraction routed on.
# So extraction runs here, and flow/post_route_repair.tcl reads the parasitics from the file.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(HSR_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_repair_before.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_3_repair_before.spef
}
puts "post_route_extract: routed database before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5 -digits 3
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5 -digits 3
}
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_antennas -report_file $::env(REPORTS_DIR)/5_3_repair_antennas_before.log
