# Table SRAM placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78
set sandwich_gap 10.0
set keepout 10.0

# Find the table SRAMs and their lane and bank from the hierarchy
set ::table_banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TABLE_MACRO)} {
    continue
  }
  set name [$inst getName]
  if {![regexp {lane[^0-9]*([0-9]+).*bank[^0-9]*([0-9]+)} $name -> lane bank]} {
    utl::error FLW 901 "SRAM $name has no lane and bank in its name"
  }
  dict set ::table_banks $lane $bank $inst
}
if {[lsort -integer [dict keys $::table_banks]] ne {0 1 2 3}} {
  utl::error FLW 902 "expected table SRAMs in lanes 0 to 3, found lanes [dict keys $::table_banks]"
}

# Measure the macro and the core
set master [[dict get $::table_banks 0 0] getMaster]
set macro_width [expr {[$master getWidth] / double($units)}]
set macro_height [expr {[$master getHeight] / double($units)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($units)}]
set core_bottom [expr {[$core yMin] / double($units)}]
set core_top [expr {[$core yMax] / double($units)}]

# Give the lane channels whatever height the four sandwiches leave
set channel [expr {$row_height * floor(($core_top - $core_bottom - 8 * $macro_height - 3 * $sandwich_gap) / 4 / $row_height)}]

# Snap both macros of a sandwich and the sandwiches themselves to whole rows
set bank_step [expr {$row_height * round(($macro_height + $channel) / $row_height)}]
set lane_step [expr {$bank_step + $row_height * round(($macro_height + $sandwich_gap) / $row_height)}]
set first_bottom [expr {$core_bottom + $row_height * floor(($core_top - $macro_height - $core_bottom) / $row_height)}]
puts "macro_place: $macro_width x $macro_height um, channel [format %.2f [expr {$bank_step - $macro_height}]] um,\
  gap [format %.2f [expr {$lane_step - $bank_step - $macro_height}]] um"

# Stack the lane sandwiches down the west edge, lane 0 at the north
# Bank 0 faces its pins down into the channel and bank 1, mirrored, faces them up.
for {set lane 0} {$lane < 4} {incr lane} {
  set top_bottom [expr {$first_bottom - $lane * $lane_step}]
  set lower_bottom [expr {$top_bottom - $bank_step}]
  foreach {bank y orientation} [list 0 $top_bottom R0 1 $lower_bottom MX] {
    set inst [dict get $::table_banks $lane $bank]
    place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts "macro_place: lane $lane bank $bank [$inst getName] at ($core_left, [format %.2f $y]) $orientation"
  }

  # Keep cells off both pin edges
  set channel_bottom [expr {$lower_bottom + $macro_height}]
  set channel_top $top_bottom
  set macro_right [expr {$core_left + $macro_width}]
  create_blockage -region [list $core_left [expr {$channel_top - $keepout}] $macro_right $channel_top]
  create_blockage -region [list $core_left $channel_bottom $macro_right [expr {$channel_bottom + $keepout}]]

  # Fill the gap to the next sandwich, which only the upper layers can reach
  if {$lane < 3} {
    set next_top [expr {$lower_bottom - $lane_step + $bank_step + $macro_height}]
    create_blockage -region [list $core_left $next_top $macro_right $lower_bottom]
  }
}

# Keep cells off the east edge of the stack
# A cell's n-well reaches 0.24 um past its outline and the SRAM's n-well fills its own, and the two must
# stand 1.8 um apart (rule NW.b1), so the halo is five sites.
set halo [expr {5 * $site_width}]
create_blockage -region [list $macro_right $core_bottom [expr {$macro_right + $halo}] $core_top]
puts "macro_place: [format %.2f $halo] um halo east of the SRAMs"

# Fill the strip under the lowest sandwich
# Logic placed there talks to lane 3 across its lower SRAM, where only TopMetal1 runs north and south,
# and global routing overflows over that SRAM.
if {$lower_bottom - $core_bottom > $row_height} {
  create_blockage -region [list $core_left $core_bottom $macro_right $lower_bottom]
  puts "macro_place: strip under lane 3 blocked, [format %.2f [expr {$lower_bottom - $core_bottom}]] um tall"
}
