# Cells that combine lanes out of the lane channels

# The table read-back selects among the four lanes' registers, and the placer put its gates in a lane's
# channel, from where their nets must cross an SRAM to reach the other lanes. Global routing could not
# find room over the SRAMs for them. Every combinational cell in a channel that feeds anything but that
# lane's own registers is moved to just east of the stack at the same height, with the channel's depth
# folded into a narrow band, and legalization follows.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set keepout 0.0
set halo 2.4
set fold 0.3

proc lane_of {name} {
  if {[regexp {^u_lane_([0-9]+)\.} $name -> lane]} {
    return $lane
  }
  return other
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} [$master getName]]}]
}

# Mark every combinational cell with the lanes of the registers and macros that it feeds
set owners {}
set visited {}
proc mark_fanin {start owner} {
  upvar owners owners visited visited
  set stack [list $start]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL" || [dict exists $visited "$net $owner"]} {
      continue
    }
    dict set visited "$net $owner" 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[is_sequential $inst]} {
      continue
    }
    dict set owners $inst $owner 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend stack [$iterm getNet]
      }
    }
  }
}

foreach inst [$block getInsts] {
  if {![is_sequential $inst]} {
    continue
  }
  set owner [lane_of [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      mark_fanin [$iterm getNet] $owner
    }
  }
}

# Find each lane's channel between its SRAMs, inside the keep-outs
set channels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TABLE_MACRO)} {
    continue
  }
  regexp {lane[^0-9]*([0-9]+).*bank[^0-9]*([0-9]+)} [$inst getName] -> lane bank
  set box [$inst getBBox]
  dict set channels $lane x2 [$box xMax]
  if {$bank == 0} {
    dict set channels $lane y2 [expr {[$box yMin] - round($keepout * $units)}]
  } else {
    dict set channels $lane y1 [expr {[$box yMax] + round($keepout * $units)}]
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

proc channel_at {x y} {
  upvar channels channels
  dict for {lane box} $channels {
    if {$x <= [dict get $box x2] && $y >= [dict get $box y1] && $y <= [dict get $box y2]} {
      return $lane
    }
  }
  return ""
}

# Move them out
set stack_right [dict get $channels 0 x2]
set band_left [expr {$stack_right + round($halo * $units)}]
set moved {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED" || [is_sequential $inst]} {
    continue
  }
  lassign [$inst getLocation] x y
  set lane [channel_at $x $y]
  if {$lane eq "" || ![dict exists $owners $inst]} {
    continue
  }
  if {[dict keys [dict get $owners $inst]] eq [list $lane]} {
    continue
  }
  $inst setLocation [expr {$band_left + round(($stack_right - $x) * $fold)}] $y
  dict incr moved $lane
}
dict for {lane count} $moved {
  puts "channel_strays: $count cells that combine lanes moved out of lane $lane's channel"
}
