# Parasitics and timing model of one corner

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)

# Read this corner's libraries and the final database
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Extract with the kit's rules and scale the capacitance to the corner
# The kit's extraction rules are nominal only. The corners take 12% more capacitance at slow and 12% less
# at fast, with the resistance unchanged, which is how the sign-off timing reads its corners.
set capacitance_scale [dict get {slow 1.12 fast 0.88} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor 1.0 -cc_factor $capacitance_scale -gndc_factor $capacitance_scale
write_spef $views/hsr_$corner.spef
puts "write_views: parasitics of the $corner corner, capacitance scaled by $capacitance_scale"

# Read the functional constraints without the port drivers
# The chip times its own drivers, and a driver left in the constraints would be counted into every arc.
set ::env(SIGNOFF_MODE) func
set ::hsr_no_driving_cell 1
set ::clock_tree_built 1
read_sdc $::env(HSR_SDC)

# Take the outside load off the outputs before the parasitics are read
# The chip adds its own load to each output's pin capacitance. A load changed after the parasitics are read
# stays in the delays until they are read again, and write_timing_model would keep the SDC's 20 fF in every
# clock-to-output.
set_load 0 [all_outputs]
read_spef $views/hsr_$corner.spef

# Write the timing model without the source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name hsr_$corner -cell_name hsr $views/hsr_$corner.lib
puts "write_views: timing model $views/hsr_$corner.lib"
