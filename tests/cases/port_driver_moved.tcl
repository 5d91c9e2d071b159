# Output port driver moved away from its pin

read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set port_name sector7_valid
set offset 600.0

# Find the port's driver
set port [$block findBTerm $port_name]
if {$port eq "NULL"} {
  error "port_driver_moved: no port $port_name"
}
set driver ""
foreach iterm [[$port getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
if {$driver eq ""} {
  error "port_driver_moved: $port_name has no driver"
}

# Centre the driver straight north of the south edge pin, so the distance is the offset alone
set pin [$port getBBox]
set box [$driver getBBox]
set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$box getDX] / 2}]
set y [expr {([$pin yMin] + [$pin yMax]) / 2 + round($offset * $units) - [$box getDY] / 2}]
$driver setLocation $x $y
set box [$driver getBBox]
set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - ([$pin xMin] + [$pin xMax]) / 2.0) \
  + abs(([$box yMin] + [$box yMax]) / 2.0 - ([$pin yMin] + [$pin yMax]) / 2.0)) / $units}]
puts "port_driver_moved: [$driver getName] of $port_name now [format %.2f $distance] um from its pin"

write_db $::env(OUTPUT_ODB)
