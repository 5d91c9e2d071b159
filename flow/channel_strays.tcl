# Cells that join lanes out of the lane channels

# The table read-back selection and the table write data buffers join several lanes, and the placer put
# some of their gates in a lane's channel, from where their nets must cross an SRAM to reach the other
# lanes. Global routing found too little room over the SRAMs for them. Each combinational cell in a
# channel whose nets reach another lane's channel is moved to the mirror of its place east of the stack,
# and legalization follows.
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

# Move every combinational cell in a channel whose nets reach another lane's channel to the mirror of its
# place east of the stack, where its wires can run to both channels through their mouths
set stack_right [expr {round([dict get $::hsr_channels 0 x2] * $units)}]
set band_left [expr {$stack_right + round($halo * $units)}]
set moved {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED" || [is_sequential $inst] ||
      [on_clock_net $inst]} {
    continue
  }
  set lane [channel_at $inst]
  if {$lane eq "" || ![llength [other_channels $inst $lane]]} {
    continue
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$band_left + $stack_right - $x}] $y
  dict incr moved $lane
}
dict for {lane count} $moved {
  puts "channel_strays: $count cells moved out of lane $lane's channel, whose nets reach another lane's channel"
}
