# Ring, status and CDC registers at the north
#
# The plan puts the ring node, its register file, the status counters and the CDC at the north, west of the
# notch and beside the ring pins. The first placement, which knows neither that no wire may cross an SRAM
# nor where the pins are, pulled many of their registers into the lane channels: on the routed layout of
# commit b01c4e0 the table read-back registers u_cdc.ring_table_rdata sat in lane 2's channel at x = 50 to
# 270 um, so that lane 1's read-back data crossed the stack to them (3.87 ns on one path), and a status
# counter's registers sat at x = 48 to 76 um, 730 um from their clock's leaf buffer. After the first
# placement, every register and clock gate of u_ring, u_status and u_cdc is dealt out over the north box in
# columns in the order of x, each column from the top in the order of y, and held there while the cells
# around it are placed; flow/lane_release.tcl frees them for legalization. Each lane reaches them through
# its own channel's east mouth.
#
# Held at the north in an earlier flow, the table read-back missed setup by 2.79 ns after the tree
# (runs/route_mouths.rst), through gates that the stray move then mirrored far east of their channels; with
# the stray move of flow/channel_strays.tcl that now keeps them at the mouths, and the repair of the nets
# that the tree stage's moves lengthen, it missed by 0.55 ns after the tree. A trial that held the CDC's
# table registers between the SRAMs of lanes 1 and 2 instead took them off the worst paths but read
# -1.369 ns on its first global route against -1.116 ns here, and its global routing stage stopped in
# buffer removal (signal 11 in the global router's removeNet); it was not taken (runs/route_grid.rst).
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core_top [expr {[[$block getCoreArea] yMax] / double($units)}]

# The north box (um): west of the notch, under the ring pins
set notch_left [lindex $::env(HSR_NOTCH) 0]
set box_x1 [expr {$notch_left - 650.0}]
set box_x2 [expr {$notch_left - 10.0}]
set box_y1 [expr {$core_top - 580.0}]
set box_y2 [expr {$core_top - 10.0}]

# The registers and clock gates of the three units
set entries {}
foreach inst [$block getInsts] {
  if {![regexp {^(u_ring|u_cdc|u_status)\.} [$inst getName]] || [[$inst getMaster] isBlock] ||
      ![regexp {^sg13g2_(s?df|s?lgcp|dl)} [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend entries [list [expr {$x / double($units)}] [expr {$y / double($units)}] $inst]
}

# Deal them out in columns in the order of x, each column from the top row down in the order of y
source $::env(HSR_ROOT)/flow/deal_columns.tcl
lassign [hsr_deal_columns $entries $box_x1 $box_y1 $box_x2 $box_y2] columns pitch
set counts {}
foreach entry $entries {
  regexp {^(u_[a-z]+)\.} [[lindex $entry 2] getName] -> unit
  dict incr counts $unit
}
dict for {unit count} $counts {
  puts "unit_registers: $unit, $count registers and clock gates moved to the north and held"
}
puts [format "unit_registers: %d moved in all, in %d columns %.1f um apart over x = %.1f to %.1f um, y = %.1f to %.1f um" \
  [llength $entries] $columns $pitch $box_x1 $box_x2 $box_y1 $box_y2]
