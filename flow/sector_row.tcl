# Sector row trials
#
# Trials of the plan's row of sector FIFO slices and road buffers along the south edge, each sector under
# its own 51 pins, chosen by HSR_SECTOR_ROW (side or tiers; the flow's default, none, leaves this file out).
# Both trials ended worse at global route than the placement without them, which the release uses (see the
# run record of the sector row trials).
#
# The first placement runs before the pins exist, so the pins are placed here first, as flow/pins.tcl
# places them again before the pin placement stage. Each unit's registers and clock gates are then dealt
# out over its box in the order that the first placement gave them and held while the rest is placed;
# flow/lane_release.tcl frees them for legalization. The two units have 497,000 um2 of synthesized cells,
# about 44,000 um2 a sector, which at the placement density of 0.42 fills a slot of 117 um to about 890 um,
# so the registers are held up to 760 um, below the notch. side also holds the road merge above the row
# under the notch's inner corner, where the plan puts it; tiers leaves it to the placer. grant arranges the
# tiers and holds the crossbar's grant and write data registers above them (flow/sector_row_grant.tcl).
source $::env(HSR_ROOT)/flow/pins.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($units)}]
set keepout 10.0
set margin 2.0
set slice_height 760.0
set road_tier_height 300.0

# Each sector's pin span, and where its FIFO's outputs end (the first road pin)
set fifo_right {}
set road_left {}
set slot_left {}
set slot_right {}
foreach bterm [$block getBTerms] {
  if {![regexp {^sector([0-9]+)_(.*)$} [$bterm getName] -> sector rest]} {
    continue
  }
  set x [expr {[[$bterm getBBox] xMin] / double($units)}]
  dict set slot_left $sector [expr {[dict exists $slot_left $sector] ? min([dict get $slot_left $sector], $x) : $x}]
  dict set slot_right $sector [expr {[dict exists $slot_right $sector] ? max([dict get $slot_right $sector], $x) : $x}]
  if {[regexp {^road} $rest]} {
    dict set road_left $sector [expr {[dict exists $road_left $sector] ? min([dict get $road_left $sector], $x) : $x}]
  } else {
    dict set fifo_right $sector [expr {[dict exists $fifo_right $sector] ? max([dict get $fifo_right $sector], $x) : $x}]
  }
}
if {[dict size $slot_left] != 16} {
  utl::error FLW 931 "sector_row: found the pins of [dict size $slot_left] sectors, not 16"
}

# The registers and clock gates of each sector's FIFO and road buffer
set entries {}
foreach inst [$block getInsts] {
  if {![regexp {^u_(fifo|road)_([0-9]+)\.} [$inst getName] -> unit sector] || [[$inst getMaster] isBlock] ||
      ![regexp {^sg13g2_(s?df|s?lgcp)} [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend entries "$unit $sector" [list [expr {$x / double($units)}] [expr {$y / double($units)}] $inst]
}

# Give each unit its box in its sector's slot, widened to half the gap to the next slot
# side: the FIFO west of the split between its last pin and the first road pin, the road buffer east of it,
# both from the south keep-out up to the slice height. tiers: the road buffer along the south edge up to
# the road tier's height, the FIFO above it up to the slice height, both over the whole slot.
source $::env(HSR_ROOT)/flow/deal_columns.tcl
set arrangement $::env(HSR_SECTOR_ROW)
if {$arrangement ni {side tiers grant}} {
  utl::error FLW 934 "sector_row: HSR_SECTOR_ROW is '$arrangement', not side, tiers or grant"
}
set slot_pitch [expr {[dict get $slot_left 1] - [dict get $slot_left 0]}]
set gap [expr {$slot_pitch - ([dict get $slot_right 0] - [dict get $slot_left 0])}]
set y1 [expr {$core_bottom + $keepout}]
set y2 [expr {$core_bottom + $slice_height}]
set road_top [expr {$core_bottom + $road_tier_height}]
set moved 0
for {set sector 0} {$sector < 16} {incr sector} {
  set split [expr {([dict get $fifo_right $sector] + [dict get $road_left $sector]) / 2.0}]
  set left [expr {[dict get $slot_left $sector] - $gap / 2.0 + $margin}]
  set right [expr {[dict get $slot_right $sector] + $gap / 2.0 - $margin}]
  if {$arrangement eq "side"} {
    set boxes [list fifo [list $left $y1 [expr {$split - $margin}] $y2] road [list [expr {$split + $margin}] $y1 $right $y2]]
  } else {
    set boxes [list road [list $left $y1 $right $road_top] fifo [list $left [expr {$road_top + 2 * $margin}] $right $y2]]
  }
  foreach {unit box} $boxes {
    if {![dict exists $entries "$unit $sector"]} {
      utl::error FLW 932 "sector_row: u_${unit}_$sector has no registers"
    }
    set list [dict get $entries "$unit $sector"]
    lassign [hsr_deal_columns $list {*}$box] columns pitch
    incr moved [llength $list]
    puts [format "sector_row: u_%s_%d, %d registers and clock gates in %d columns %.1f um apart over x = %.1f to %.1f um, y = %.1f to %.1f um" \
      $unit $sector [llength $list] $columns $pitch {*}[lmap index {0 2 1 3} {lindex $box $index}]]
  }
}
puts [format "sector_row: %d moved in all and held, over y = %.1f to %.1f um" $moved $y1 $y2]
if {$arrangement eq "tiers"} {
  return
}
if {$arrangement eq "grant"} {
  source $::env(HSR_ROOT)/flow/sector_row_grant.tcl
  return
}

# Hold the merge above the row, under the notch's inner corner
set merge_width 390.0
lassign $::env(HSR_NOTCH) notch_left notch_bottom
set merge_x1 [expr {$notch_left - $merge_width / 2.0}]
set merge_x2 [expr {$notch_left + $merge_width / 2.0}]
set merge_y1 [expr {$y2 + 20.0}]
# The core edge under the notch lies a keep-out below the notch's bottom
set merge_y2 [expr {$notch_bottom - 2 * $keepout}]
set merge {}
foreach inst [$block getInsts] {
  if {[regexp {^u_merge\.} [$inst getName]] && ![[$inst getMaster] isBlock] &&
      [regexp {^sg13g2_(s?df|s?lgcp)} [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    lassign [$inst getLocation] x y
    lappend merge [list [expr {$x / double($units)}] [expr {$y / double($units)}] $inst]
  }
}
if {[llength $merge] == 0} {
  utl::error FLW 933 "sector_row: u_merge has no registers"
}
lassign [hsr_deal_columns $merge $merge_x1 $merge_y1 $merge_x2 $merge_y2] columns pitch
puts [format "sector_row: u_merge, %d registers and clock gates in %d columns %.1f um apart over x = %.1f to %.1f um, y = %.1f to %.1f um" \
  [llength $merge] $columns $pitch $merge_x1 $merge_x2 $merge_y1 $merge_y2]
