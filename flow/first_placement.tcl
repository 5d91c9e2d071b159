# After the first global placement

# Hold the lane registers in their channels, then stitch the scan chains by location
source $::env(HSR_ROOT)/flow/lane_registers.tcl
source $::env(HSR_ROOT)/flow/scan_stitch.tcl
