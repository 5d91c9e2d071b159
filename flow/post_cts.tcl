# Timing repair after the clock tree

# Re-read the constraints against the built tree, so that port budgets count from the mean register arrival
set ::clock_tree_built 1
read_sdc $::env(HSR_SDC)

# Estimate clock wires with Metal3's resistance and capacitance, where most of the routed tree runs
# The platform's clock wire estimate made the lane registers' deep leaf nets about 0.15 ns slower
# against the SRAM clock paths than extraction of the routed layout showed, so the advance chosen here
# shrank from about 0.45 ns to 0.25 ns after routing. Each corner's capacitance is scaled as the sign-off
# scales its extraction (flow/corner_rc.tcl).
source $::env(HSR_ROOT)/flow/corner_rc.tcl
hsr_corner_rc
hsr_clock_wire_rc Metal3

# Move far clock gates to the trees that they drive, then far leaf clock buffers to their registers, so that
# no gate or leaf drives a long wire (flow/clock_pull.tcl says why). This runs ahead of the SRAM clock taps:
# run after them, the moves took 0.2 to 0.5 ns off the lanes' register clock arrivals, and the SRAM clock
# advance of the routed layout of commit 748db85 read -0.071 to 0.253 ns against 0.35 to 0.65 ns.
source $::env(HSR_ROOT)/flow/clock_pull.tcl
hsr_gate_pull 100
hsr_clock_pull 150
detailed_placement

# Hang the table SRAM clocks ahead of their lanes
source $::env(HSR_ROOT)/flow/sram_clock.tcl

# Size the reset trees for delay, and move the cells that combine lanes out of the channels, ahead of repair
source $::env(HSR_ROOT)/flow/reset_trees.tcl
source $::env(HSR_ROOT)/flow/channel_strays.tcl
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Buffer the nets that the moves lengthened: in a trial, a table read-back nand4_1 moved out of a channel
# drove 183 fF with 3.3 ns of slew, which timing repair did not mend
repair_design_helper
source $::env(HSR_ROOT)/flow/reset_trees.tcl
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3

# Repair setup and hold at both corners
repair_timing_helper

# Take out the rebuffer chains that repair strings on side paths, and repair again
source $::env(HSR_ROOT)/flow/rebuffer_chains.tcl
repair_without_rebuffer_chains

# Legalize and report
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 1

# Tie the new clock and repair cells to the grid
global_connect
