# Crossbar registers above the sector row
#
# In the tiers trial the crossbar's grant logic stayed west of the row's middle and its write enable
# registers went to their FIFOs, so the grant reached sector 15's enable over 1.5 mm in the cycle that
# decides it (-1.516 ns after the tree). Here the write enables, the end flags and the room registers are
# held together above the row where the first placement put them, so that the long wire lies after the
# register, in the cycle that the FIFO has for its write. Each group of four FIFOs gets its write data
# registers above its own four slots.
set grant {}
set groups {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^u_crossbar\.} $name] || [$inst getPlacementStatus] ne "PLACED" ||
      ![regexp {^sg13g2_(s?df|s?lgcp)} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set entry [list [expr {$x / double($units)}] [expr {$y / double($units)}] $inst]
  if {[regexp {^u_crossbar\.(fifo_write|fifo_write_end|room)\\?\[} $name]} {
    lappend grant $entry
  } elseif {[regexp {^u_crossbar\.g_write_group\\?\[([0-9])\\?\]\.} $name -> group]} {
    dict lappend groups $group $entry
  }
}
if {[llength $grant] != 144 || [dict size $groups] != 4} {
  utl::error FLW 935 "sector_row: found [llength $grant] grant registers and [dict size $groups] write groups, not 144 and 4"
}

# Write data of each group over its four slots, just above the FIFO tier
set group_y1 [expr {$y2 + 8.0}]
set group_y2 [expr {$y2 + 78.0}]
dict for {group list} $groups {
  set x1 [expr {[dict get $slot_left [expr {4 * $group}]] - $gap / 2.0 + $margin}]
  set x2 [expr {[dict get $slot_right [expr {4 * $group + 3}]] + $gap / 2.0 - $margin}]
  lassign [hsr_deal_columns $list $x1 $group_y1 $x2 $group_y2] columns pitch
  puts [format "sector_row: write group %d, %d registers and clock gates in %d columns over x = %.1f to %.1f um" \
    $group [llength $list] $columns $x1 $x2]
}

# Grant registers above the write data, at their first placement's centre in x
set grant_width 240.0
set centre [expr {[tcl::mathop::+ {*}[lmap entry $grant {lindex $entry 0}]] / [llength $grant]}]
set low [expr {[dict get $slot_left 0] + $grant_width / 2.0}]
set high [expr {[dict get $slot_right 15] - $grant_width / 2.0}]
set centre [expr {min(max($centre, $low), $high)}]
set grant_x1 [expr {$centre - $grant_width / 2.0}]
set grant_x2 [expr {$centre + $grant_width / 2.0}]
set grant_y1 [expr {$group_y2 + 10.0}]
set grant_y2 [expr {$grant_y1 + 120.0}]
lassign [hsr_deal_columns $grant $grant_x1 $grant_y1 $grant_x2 $grant_y2] columns pitch
puts [format "sector_row: %d grant registers in %d columns over x = %.1f to %.1f um, y = %.1f to %.1f um" \
  [llength $grant] $columns $grant_x1 $grant_x2 $grant_y1 $grant_y2]
