# Lane channels between the table SRAMs

# Return each lane's channel in microns: from the SRAMs' west to east edge, and from bank 1's pin edge up
# to bank 0's
proc lane_channels {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set channels {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TABLE_MACRO)} {
      continue
    }
    regexp {lane[^0-9]*([0-9]+).*bank[^0-9]*([0-9]+)} [$inst getName] -> lane bank
    set box [$inst getBBox]
    dict set channels $lane x1 [expr {[$box xMin] / double($units)}]
    dict set channels $lane x2 [expr {[$box xMax] / double($units)}]
    dict set channels $lane [expr {$bank == 0 ? "y2" : "y1"}] \
      [expr {($bank == 0 ? [$box yMin] : [$box yMax]) / double($units)}]
  }
  return $channels
}
