# Local clock buffers for far registers

# The tree builder hangs a few registers on branch nets, and some leaf nets keep a register or two far from
# their buffer, so that the register's clock pin sees the slew of a wire that runs the length of a lane
# channel: on the routed layout of the grant placement, 15 register clock pins were over 150 ps at the
# typical corner, the worst (241 ps) 700 um from a branch buffer at the channel's east mouth. Each group of
# registers more than min_distance (um, Manhattan) from their net's driver gets a sg13g2_buf_8 at its
# centroid, on the same net, which drives the group on a short net of its own.
proc hsr_clock_strays {min_distance group_distance} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set inserted 0
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set box [[[$net getFirstOutput] getInst] getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]

    # Collect the far register clock pins
    set far {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isSequential] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $min_distance} {
        lappend far [list $x $y $iterm $distance]
      }
    }

    # Group them around the farthest one left, and buffer each group
    while {[llength $far]} {
      set far [lsort -real -decreasing -index 3 $far]
      lassign [lindex $far 0] seed_x seed_y
      set group {}
      set rest {}
      foreach entry $far {
        lassign $entry x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $group_distance} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set far $rest
      set centre_x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 0}]] / [llength $group]}]
      set centre_y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
      set pins [lmap entry $group {get_pins "[[[lindex $entry 2] getInst] getName]/CLK"}]
      set buffer [sta::sta_to_db_inst [insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_8 \
        -location [list $centre_x $centre_y] -buffer_name clock_stray_buffer -net_name clock_stray_net]]
      [[$buffer findITerm X] getNet] setSigType CLOCK
      incr inserted
      incr moved [llength $group]
    }
  }
  puts "clock_strays: $moved register clock pins over $min_distance um from their driver put behind $inserted local buffers"
}
