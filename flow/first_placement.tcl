# After the first global placement

# Hold the lane registers in their channels and the ring, CDC and status registers at the north, then
# stitch the scan chains by location
source $::env(HSR_ROOT)/flow/lane_registers.tcl
source $::env(HSR_ROOT)/flow/unit_registers.tcl
source $::env(HSR_ROOT)/flow/scan_stitch.tcl
