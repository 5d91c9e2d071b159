# Sector row with the crossbar registers

# Place the pins now, because the first placement runs before the pin placement stage and the slots are
# taken from the pins. flow/pins.tcl places them again before that stage.
source $::env(HSR_ROOT)/flow/pins.tcl
source $::env(HSR_ROOT)/flow/deal_columns.tcl

# Return the placed flops and clock gates whose names match a pattern, as {x y inst} in um
proc hsr_placed_registers {pattern} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set entries {}
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]] || [$inst getPlacementStatus] ne "PLACED" ||
        ![regexp {^sg13g2_(s?df|s?lgcp)} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend entries [list [expr {$x / double($units)}] [expr {$y / double($units)}] $inst]
  }
  return $entries
}

# Find each sector's pin span
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set slot_left {}
set slot_right {}
foreach bterm [$block getBTerms] {
  if {![regexp {^sector([0-9]+)_} [$bterm getName] -> sector]} {
    continue
  }
  set x [expr {[[$bterm getBBox] xMin] / double($units)}]
  dict set slot_left $sector [expr {[dict exists $slot_left $sector] ? min([dict get $slot_left $sector], $x) : $x}]
  dict set slot_right $sector [expr {[dict exists $slot_right $sector] ? max([dict get $slot_right $sector], $x) : $x}]
}
if {[dict size $slot_left] != 16} {
  utl::error FLW 931 "sector_row: found the pins of [dict size $slot_left] sectors, not 16"
}

# Group the FIFO and road buffer registers by sector
set row_registers {}
foreach entry [hsr_placed_registers {^u_(fifo|road)_[0-9]+\.}] {
  regexp {^u_(fifo|road)_([0-9]+)\.} [[lindex $entry 2] getName] -> unit sector
  dict lappend row_registers "$unit $sector" $entry
}

# Deal each sector's road buffer along the south edge and its FIFO above it, both over the sector's slot
# widened to half the gap to the next. The row stops at 760 um, below the notch. The two units have about
# 44,000 um2 of cells a sector, which at the placement density of 0.42 fill a 117 um slot to about 890 um.
set core_bottom [expr {[[$block getCoreArea] yMin] / double($units)}]
set keepout 10.0
set margin 2.0
set slot_pitch [expr {[dict get $slot_left 1] - [dict get $slot_left 0]}]
set gap [expr {$slot_pitch - ([dict get $slot_right 0] - [dict get $slot_left 0])}]
set row_bottom [expr {$core_bottom + $keepout}]
set road_top [expr {$core_bottom + 300.0}]
set row_top [expr {$core_bottom + 760.0}]
set moved 0
for {set sector 0} {$sector < 16} {incr sector} {
  set left [expr {[dict get $slot_left $sector] - $gap / 2.0 + $margin}]
  set right [expr {[dict get $slot_right $sector] + $gap / 2.0 - $margin}]
  set boxes [list road [list $left $row_bottom $right $road_top] fifo [list $left [expr {$road_top + 2 * $margin}] $right $row_top]]
  foreach {unit box} $boxes {
    if {![dict exists $row_registers "$unit $sector"]} {
      utl::error FLW 932 "sector_row: u_${unit}_$sector has no registers"
    }
    set entries [dict get $row_registers "$unit $sector"]
    lassign [hsr_deal_columns $entries {*}$box] columns pitch
    incr moved [llength $entries]
    puts [format "sector_row: u_%s_%d, %d registers and clock gates in %d columns %.1f um apart over x = %.1f to %.1f um, y = %.1f to %.1f um" \
      $unit $sector [llength $entries] $columns $pitch {*}[lmap index {0 2 1 3} {lindex $box $index}]]
  }
}
puts [format "sector_row: %d moved in all and held, over y = %.1f to %.1f um" $moved $row_bottom $row_top]

# Sort the crossbar registers into grant registers and write group data
set grant {}
set groups {}
foreach entry [hsr_placed_registers {^u_crossbar\.}] {
  set name [[lindex $entry 2] getName]
  if {[regexp {^u_crossbar\.(fifo_write|fifo_write_end|room)\\?\[} $name]} {
    lappend grant $entry
  } elseif {[regexp {^u_crossbar\.g_write_group\\?\[([0-9])\\?\]\.} $name -> group]} {
    dict lappend groups $group $entry
  }
}
if {[llength $grant] != 144 || [dict size $groups] != 4} {
  utl::error FLW 935 "sector_row: found [llength $grant] grant registers and [dict size $groups] write groups, not 144 and 4"
}

# Deal each write group's data registers over its four slots, just above the row
set group_bottom [expr {$row_top + 8.0}]
set group_top [expr {$row_top + 78.0}]
for {set group 0} {$group < 4} {incr group} {
  set entries [dict get $groups $group]
  set left [expr {[dict get $slot_left [expr {4 * $group}]] - $gap / 2.0 + $margin}]
  set right [expr {[dict get $slot_right [expr {4 * $group + 3}]] + $gap / 2.0 - $margin}]
  lassign [hsr_deal_columns $entries $left $group_bottom $right $group_top] columns pitch
  puts [format "sector_row: write group %d, %d registers and clock gates in %d columns over x = %.1f to %.1f um" \
    $group [llength $entries] $columns $left $right]
}

# Hold the write enables, end flags and room registers together above the write data, centred where the
# first placement put them. The wire to a far sector then follows the register, in the FIFO's write
# cycle, and stays out of the cycle that decides the grant.
set grant_width 240.0
set centre [expr {[tcl::mathop::+ {*}[lmap entry $grant {lindex $entry 0}]] / [llength $grant]}]
set lowest [expr {[dict get $slot_left 0] + $grant_width / 2.0}]
set highest [expr {[dict get $slot_right 15] - $grant_width / 2.0}]
set centre [expr {min(max($centre, $lowest), $highest)}]
set grant_left [expr {$centre - $grant_width / 2.0}]
set grant_right [expr {$centre + $grant_width / 2.0}]
set grant_bottom [expr {$group_top + 10.0}]
set grant_top [expr {$grant_bottom + 120.0}]
lassign [hsr_deal_columns $grant $grant_left $grant_bottom $grant_right $grant_top] columns pitch
puts [format "sector_row: %d grant registers in %d columns over x = %.1f to %.1f um, y = %.1f to %.1f um" \
  [llength $grant] $columns $grant_left $grant_right $grant_bottom $grant_top]
