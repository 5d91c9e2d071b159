# After the first global placement

# Hold the lane registers in their channels and the ring, CDC and status registers at the north, then
# stitch the scan chains by location
source $::env(HSR_ROOT)/flow/lane_registers.tcl
source $::env(HSR_ROOT)/flow/unit_registers.tcl
# Hold the sector FIFOs and road buffers in a row under their pins, with the crossbar registers above
switch -- $::env(HSR_SECTOR_ROW) {
  none {}
  grant {
    source $::env(HSR_ROOT)/flow/sector_row.tcl
  }
  default {
    utl::error FLW 934 "HSR_SECTOR_ROW is '$::env(HSR_SECTOR_ROW)', not none or grant"
  }
}
source $::env(HSR_ROOT)/flow/scan_stitch.tcl
