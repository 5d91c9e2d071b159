# Clock cells to their loads, after the tree: leaf clock buffers (hsr_clock_pull) and clock gates (hsr_gate_pull)

# Return the net that a cell drives, or NULL
proc hsr_output_net {inst} {
  set out NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set out [$iterm getNet]
    }
  }
  return $out
}

# Move a cell to the centroid of the cells that its output net drives when that centroid stands over
# min_distance (um, Manhattan) from it, and log the move under prefix. With registers_only, a net that also
# drives a cell other than a register or a macro leaves the cell where it is. Returns 1 if the cell moved.
proc hsr_move_to_loads {inst min_distance registers_only prefix} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set out [hsr_output_net $inst]
  if {$out eq "NULL"} {
    return 0
  }
  set count 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$out getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set load_master [$load getMaster]
    if {$registers_only && ![$load_master isSequential] && ![$load_master isBlock]} {
      return 0
    }
    set box [$load getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count == 0} {
    return 0
  }
  set master [$inst getMaster]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  set distance [expr {(abs($centre_x - $x) + abs($centre_y - $y)) / double($dbu)}]
  if {$distance <= $min_distance} {
    return 0
  }
  $inst setLocation [expr {$centre_x - [$master getWidth] / 2}] [expr {$centre_y - [$master getHeight] / 2}]
  puts [format "%s: %s %.0f um to its %d loads, from (%.1f, %.1f) to (%.1f, %.1f)" $prefix [$inst getName] \
    $distance $count [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]
  return 1
}

# Leaf clock buffers to their registers
#
# The tree builder left the leaf buffers of the gated clocks at the east mouths of the lane channels
# (x = 780 to 950 um), while their registers sit in the
# channels up to about 1,000 um to the west. The wire behind each such buffer carries the clock's slew to
# the registers: on the routed layout of commit b01c4e0, 61 register clock pins were over the 150 ps limit
# at the typical corner, the worst (315 ps) behind a status counter's leaf buffer 730 um from its
# registers. Moving a leaf buffer to its registers puts that wire ahead of the buffer, where its parent,
# also a sg13g2_buf_16, drives it and no register reads its slew, and keeps the number of stages on the
# path. A buffer that drives other clock cells as well as registers is not a leaf and stays: a few slow
# clock pins on that layout hang on such buffers, or on a repair buffer in a clock net (wire17210).
#
# Only buffers whose every load is a register or an SRAM are moved, by more than min_distance (um, Manhattan,
# from the buffer to its loads' centroid). The caller legalizes the moved cells and routes their nets again.
# Returns the moved instances.
proc hsr_clock_pull {min_distance} {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]] ||
        [$inst getPlacementStatus] ni {PLACED}} {
      continue
    }
    if {[hsr_move_to_loads $inst $min_distance 1 clock_pull]} {
      lappend moved $inst
    }
  }
  puts "clock_pull: [llength $moved] leaf clock buffers moved to their loads"
  return $moved
}

# Clock gates to the trees that they drive
#
# The placer puts a clock gate by its enable logic and the tree builder puts the root of the gated tree
# among its registers, so that the gate, a sg13g2_slgcp_1, can drive a long wire: on the routed layout of
# commit b01c4e0, u_cdc.u_table_rdata_gate drove 142 fF to its tree's root 360 um away (0.90 ns of slew),
# and the table read-back registers were clocked 1.3 ns after the lane registers that feed them, which broke
# hold by 0.5 ns. Each clock gate whose loads' centroid stands over min_distance (um, Manhattan) from it is
# moved to that centroid, so that the wire runs ahead of it, where a tree buffer drives it, and its enable,
# a data net with the whole cycle, carries the distance instead. The caller legalizes the moved cells.
# Returns the moved instances.
proc hsr_gate_pull {min_distance} {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]] || [$inst getPlacementStatus] ni {PLACED}} {
      continue
    }
    if {[hsr_move_to_loads $inst $min_distance 0 gate_pull]} {
      lappend moved $inst
    }
  }
  puts "gate_pull: [llength $moved] clock gates moved to their loads"
  return $moved
}
