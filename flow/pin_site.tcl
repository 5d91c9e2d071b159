# Legal site nearest a pin

# Return the lower left corner (um) of the free row position nearest to the centre of a pin for a cell of the
# given width, and the unit step that leads from the pin into the core
proc hsr_pin_site {bterm width} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set best {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set x1 [expr {[$row_box xMin] / double($units)}]
    set x2 [expr {[$row_box xMax] / double($units) - $width}]
    set y [expr {[$row_box yMin] / double($units)}]
    set x [expr {min(max($px, $x1), $x2)}]
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $x $y]
    }
  }
  lassign $best distance x y
  if {abs($x - $px) > abs($y - $py)} {
    set direction [list [expr {$x > $px ? 1 : -1}] 0]
  } else {
    set direction [list 0 [expr {$y > $py ? 1 : -1}]]
  }
  return [list $x $y $direction]
}

# Put a cell on the site and row grid at (x, y) um, with the given placement status
proc hsr_place_on_grid {inst x y status} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set site_width 0.48
  set row_height 3.78
  set core [$block getCoreArea]
  set x0 [expr {[$core xMin] / double($units)}]
  set y0 [expr {[$core yMin] / double($units)}]
  set x [expr {$x0 + $site_width * round(($x - $x0) / $site_width)}]
  set y [expr {$y0 + $row_height * round(($y - $y0) / $row_height)}]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus $status
}
