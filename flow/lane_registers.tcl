# Lane registers in their own channels

# Global placement does not know that no wire may cross an SRAM, so it pulls the outer lanes toward the
# die centre, into the next lane's channel. Each lane's registers and clock gates are spread over its own
# channel, in the order that the first placement gave them, and held there while the cells around them
# are placed. flow/lane_release.tcl frees them for legalization.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set keepout 10.0
set site_width 0.48
set row_height 3.78
set margin 5.0

# Take each lane's channel inside the keep-outs and a margin at both ends
source $::env(HSR_ROOT)/flow/lane_channels.tcl
set channels {}
dict for {lane box} [lane_channels] {
  dict set channels $lane [dict create x1 [expr {[dict get $box x1] + $margin}] x2 [expr {[dict get $box x2] - $margin}] \
    y1 [expr {[dict get $box y1] + $keepout}] y2 [expr {[dict get $box y2] - $keepout}]]
}

# Collect each lane's registers and clock gates
set registers {}
foreach inst [$block getInsts] {
  if {![regexp {^u_lane_([0-9]+)\.} [$inst getName] -> lane] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {^sg13g2_(s?df|s?lgcp)} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend registers $lane [list $y $x $inst]
  }
}

# Deal them out column by column in the order of x, each column from the channel's top in the order of y
set core_bottom [expr {[[$block getCoreArea] yMin] / double($units)}]
dict for {lane entries} $registers {
  set box [dict get $channels $lane]
  set first_row [expr {ceil(([dict get $box y1] - $core_bottom) / $row_height)}]
  set last_row [expr {floor(([dict get $box y2] - $core_bottom) / $row_height) - 1}]
  set rows [expr {int($last_row - $first_row + 1)}]
  set columns [expr {int(ceil([llength $entries] / double($rows)))}]
  set pitch [expr {([dict get $box x2] - [dict get $box x1]) / $columns}]
  set ordered [lsort -real -index 1 $entries]
  for {set column 0} {$column < $columns} {incr column} {
    set slice [lsort -real -decreasing -index 0 [lrange $ordered [expr {$column * $rows}] [expr {($column + 1) * $rows - 1}]]]
    set x [expr {$site_width * round(([dict get $box x1] + $column * $pitch) / $site_width)}]
    set row 0
    foreach entry $slice {
      set inst [lindex $entry 2]
      set y [expr {$core_bottom + ($last_row - $row) * $row_height}]
      $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
      $inst setPlacementStatus FIRM
      incr row
    }
  }
  puts "lane_registers: lane $lane, [llength $entries] registers in $columns columns of its channel, [format %.1f $pitch] um apart"
}
