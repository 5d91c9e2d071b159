# Deal registers out over a box in columns and hold them
#
# Used by flow/lane_registers.tcl and flow/unit_registers.tcl after the first placement. entries is a list
# of {x y inst}, in any one unit; the box is x1 y1 x2 y2 in um. The entries go into as many columns as the
# box's rows need, spread evenly from x1, in the order of x, each column filled from the box's top row down
# in the order of y, on the cells' site and row grid, and are set FIRM. Returns the number of columns and
# their pitch (um).
proc hsr_deal_columns {entries x1 y1 x2 y2} {
  set site_width 0.48
  set row_height 3.78
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core_bottom [expr {[[$block getCoreArea] yMin] / double($units)}]
  set first_row [expr {int(ceil(($y1 - $core_bottom) / $row_height))}]
  set last_row [expr {int(floor(($y2 - $core_bottom) / $row_height)) - 1}]
  set rows [expr {$last_row - $first_row + 1}]
  set columns [expr {int(ceil([llength $entries] / double($rows)))}]
  set pitch [expr {($x2 - $x1) / max(1, $columns)}]
  set ordered [lsort -real -index 0 $entries]
  for {set column 0} {$column < $columns} {incr column} {
    set slice [lsort -real -decreasing -index 1 [lrange $ordered [expr {$column * $rows}] [expr {($column + 1) * $rows - 1}]]]
    set x [expr {$site_width * round(($x1 + $column * $pitch) / $site_width)}]
    set row 0
    foreach entry $slice {
      set y [expr {$core_bottom + ($last_row - $row) * $row_height}]
      [lindex $entry 2] setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
      [lindex $entry 2] setPlacementStatus FIRM
      incr row
    }
  }
  return [list $columns $pitch]
}
