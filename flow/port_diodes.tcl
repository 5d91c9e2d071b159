# Antenna diodes at the input ports

# Put a diode beside every input port, since the chip's nets reach the block's inputs on any layer
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  utl::error FLW 921 "sg13g2_antennanp is missing from the libraries"
}
set core [$block getCoreArea]
set die [$block getDieArea]
lassign $::env(HSR_NOTCH) notch_left notch_bottom
set notch_core_left [expr {round($notch_left * $units) - ([$die xMax] - [$core xMax])}]
set notch_core_bottom [expr {round($notch_bottom * $units) - ([$core yMin] - [$die yMin])}]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} {
    utl::error FLW 922 "input port [$bterm getName] is not placed"
  }

  # Start from the nearest point of the core and let legalization find the site
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
  if {$x > $notch_core_left && $y > $notch_core_bottom} {
    set x [expr {$notch_core_left - [$diode_master getWidth]}]
  }
  set inst [odb::dbInst_create $block $diode_master "port_diode_[incr diodes]"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}
puts "port_diodes: $diodes diodes at the input ports"

# Tie the diodes to the grid and legalize them
global_connect
detailed_placement
check_placement
