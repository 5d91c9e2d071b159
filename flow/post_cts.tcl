# Timing repair after the clock tree

# Re-read the constraints against the built tree, so that port budgets count from the mean register arrival
set ::clock_tree_built 1
read_sdc $::env(HSR_SDC)

# Estimate clock wires with Metal4's resistance and capacitance
# On the routed layout of the grant placement, the extracted clock arrivals at the slow corner matched this
# estimate within 0.09 ns on each lane's register mean and within 0.06 ns on each lane's SRAM clock advance.
# The Metal3 estimate of earlier flows read the lane registers 0.30 to 0.50 ns late against extraction, so
# the advance that the SRAM taps were chosen for came out 0.05 to 0.30 ns short after routing. Each corner's
# capacitance is scaled as the sign-off scales its extraction (flow/corner_rc.tcl).
source $::env(HSR_ROOT)/flow/corner_rc.tcl
hsr_corner_rc
hsr_clock_wire_rc Metal4

# Move far clock gates to the trees that they drive, then far leaf clock buffers to their registers, so that
# no gate or leaf drives a long wire (flow/clock_pull.tcl says why). This runs ahead of the SRAM clock taps:
# run after them, the moves took 0.2 to 0.5 ns off the lanes' register clock arrivals, and the SRAM clock
# advance of the routed layout of commit 748db85 read -0.071 to 0.253 ns against 0.35 to 0.65 ns.
source $::env(HSR_ROOT)/flow/clock_pull.tcl
hsr_gate_pull 100
hsr_clock_pull 150
source $::env(HSR_ROOT)/flow/clock_strays.tcl
hsr_clock_strays 250 100
detailed_placement

# Buffer the clock inputs at their pins, and delay the gated branches whose port registers come out early
source $::env(HSR_ROOT)/flow/port_clock.tcl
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

# Move the port registers that the tree clocks late one level up
source $::env(HSR_ROOT)/flow/port_clock_late.tcl

# Legalize and report
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 1

# Tie the new clock and repair cells to the grid
global_connect
