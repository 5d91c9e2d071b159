# Cells that join lanes out of the lane channels

# The table read-back selection and the table write data buffers join several lanes, and the placer put
# some of their gates in a lane's channel, from where their nets must cross an SRAM to reach the other
# lanes. Global routing found too little room over the SRAMs for them. Each combinational cell in a
# channel whose nets reach another lane's channel is moved to the mirror of its place east of the stack,
# and legalization follows.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set halo 2.4
set fold 1.0

proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} [$master getName]]}]
}

# Find each lane's channel between its SRAMs
set channels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TABLE_MACRO)} {
    continue
  }
  regexp {lane[^0-9]*([0-9]+).*bank[^0-9]*([0-9]+)} [$inst getName] -> lane bank
  set box [$inst getBBox]
  dict set channels $lane x2 [$box xMax]
  if {$bank == 0} {
    dict set channels $lane y2 [$box yMin]
  } else {
    dict set channels $lane y1 [$box yMax]
  }
}

proc channel_at {x y} {
  upvar channels channels
  dict for {lane box} $channels {
    if {$x <= [dict get $box x2] && $y >= [dict get $box y1] && $y <= [dict get $box y2]} {
      return $lane
    }
  }
  return ""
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
      lassign [[$other getInst] getLocation] x y
      set channel [uplevel 1 [list channel_at $x $y]]
      if {$channel ne "" && $channel != $lane} {
        dict set reached $channel 1
      }
    }
  }
  return [dict keys $reached]
}

# Move every combinational cell in a channel whose nets reach another lane's channel to the mirror of its
# place east of the stack, where its wires can run to both channels through their mouths
set stack_right [dict get $channels 0 x2]
set band_left [expr {$stack_right + round($halo * $units)}]
set moved {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED" || [is_sequential $inst]} {
    continue
  }
  lassign [$inst getLocation] x y
  set lane [channel_at $x $y]
  if {$lane eq "" || ![llength [other_channels $inst $lane]]} {
    continue
  }
  $inst setLocation [expr {$band_left + round(($stack_right - $x) * $fold)}] $y
  dict incr moved $lane
}
dict for {lane count} $moved {
  puts "channel_strays: $count cells moved out of lane $lane's channel, whose nets reach another lane's channel"
}
