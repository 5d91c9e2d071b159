# Cells that join lanes out of the lane channels

# The table read-back selection and the table write data buffers join several lanes, and the placer put
# some of their gates in a lane's channel, from where their nets must cross an SRAM to reach the other
# lanes. Global routing found too little room over the SRAMs for them. Each combinational cell in a
# channel whose nets reach another lane's channel, and which has more pins on its nets outside its channel
# than in it, is moved out of the channel's east mouth, and legalization follows.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set halo 2.4

proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} [$master getName]]}]
}

# Return the lane whose channel holds a cell, or nothing
source $::env(HSR_ROOT)/flow/lane_channels.tcl
set ::hsr_channels [lane_channels]
proc channel_at {inst} {
  lassign [$inst getLocation] x y
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {lane box} $::hsr_channels {
    if {$x <= [dict get $box x2] * $units && $y >= [dict get $box y1] * $units && $y <= [dict get $box y2] * $units} {
      return $lane
    }
  }
  return ""
}

# Return whether a cell sits on a clock net, such as a buffer of the clock tree
# The move runs after the tree, and it took the tree's buffers for combinational cells: a leaf buffer of
# lane 1's stage clock mirrored to (1586, 1419) um drove four registers at x = 242 to 336 um through 260 fF,
# and 76 register clock pins broke the clock slew limit at the typical corner.
proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Return the channels, other than its own, that a cell's nets reach
proc other_channels {inst lane} {
  set reached {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set channel [channel_at [$other getInst]]
      if {$channel ne "" && $channel != $lane} {
        dict set reached $channel 1
      }
    }
  }
  return [dict keys $reached]
}

# Return the number of pins on a cell's signal nets, other than its own, that stand in its own channel, and
# the number that stand elsewhere
proc pin_shares {inst lane} {
  set own 0
  set elsewhere 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      if {[channel_at [$other getInst]] eq $lane} {
        incr own
      } else {
        incr elsewhere
      }
    }
  }
  return [list $own $elsewhere]
}

# Return the worst setup slack (ns) at a cell's outputs in the placement estimate, or nothing
proc output_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set slack [get_property [sta::find_pin [$iterm getName]] slack_max]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# The move first took each cell to the mirror of its place east of the stack, which lengthened its wires in
# the channel by twice its distance from the stack's east edge. On the routed layout of commit b01c4e0 the
# worst setup path ran through a nor2_1 in lane 2's channel at x = 405 um that it mirrored to x = 1163 um,
# from where it drove 164 fF back to its register (1.92 ns); in a trial with the ring, CDC and status
# registers at the north, a table read-back nand2_1 at x = 38 um went to x = 1553 um and its path missed
# by 4.4 ns. Each cell now goes just out of the mouth, at its own height, its order kept in a band a tenth
# as wide as the channel, so that a wire in the channel grows by the cell's distance from the mouth alone.
# A cell whose setup slack would not cover that detour, at detour_delay ns a millimetre of buffered wire
# and slack_margin ns in hand, stays in its channel.
set detour_delay 0.5
set slack_margin 0.3
set compress 0.1
estimate_parasitics -placement

set stack_right [expr {round([dict get $::hsr_channels 0 x2] * $units)}]
set band_left [expr {$stack_right + round($halo * $units)}]
set moved {}
set kept {}
set local {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED" || [is_sequential $inst] ||
      [on_clock_net $inst]} {
    continue
  }
  set lane [channel_at $inst]
  if {$lane eq "" || ![llength [other_channels $inst $lane]]} {
    continue
  }
  # A cell with as many pins in its own channel as elsewhere stays: moved, it lengthens the wires to its
  # own channel as much as it shortens the others. On the third candidate (commit b8ddbc3) the move took a
  # nor2 of lane 1's hit_ready logic, with two of its three pins in lane 1's channel, from x = 451 to
  # 834 um, and the routed path into hit_ready missed setup by 2.890 ns after repair; on the second
  # candidate it took lane 3's read-back nand2 in lane 1's channel 535 um east, and the read-back missed
  # by 1.997 ns.
  lassign [pin_shares $inst $lane] own elsewhere
  if {$own >= $elsewhere} {
    dict incr local $lane
    continue
  }
  lassign [$inst getLocation] x y
  set new_x [expr {$band_left + round($compress * ($stack_right - $x))}]
  set detour [expr {($new_x - $x) / double($units) / 1000.0}]
  set slack [output_slack $inst]
  if {$slack ne "" && $slack < $detour * $detour_delay + $slack_margin} {
    dict incr kept $lane
    continue
  }
  $inst setLocation $new_x $y
  dict incr moved $lane
}
dict for {lane count} $moved {
  puts "channel_strays: $count cells moved out of lane $lane's channel, whose nets reach another lane's channel"
}
dict for {lane count} $local {
  puts "channel_strays: $count such cells kept in lane $lane's channel, with as many pins there as elsewhere"
}
dict for {lane count} $kept {
  puts "channel_strays: $count such cells kept in lane $lane's channel, whose setup slack would not cover the detour"
}
