# Lane logic back to its own channel

# Global placement does not know that no wire may cross an SRAM, so it pulls the outer lanes' logic into
# the next lane's channel, toward the die centre. Each cell that serves one lane alone and sits in
# another lane's channel is moved by the distance between the two channels, which keeps its place
# relative to the others and lands it in its own channel. Legalization follows.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set keepout 10.0
set halo 2.4
set fold 0.25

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

# Move each lane's cells out of the other lanes' channels
set members {}
set moved {}
set total {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set lane [lane_of [$inst getName]]
  if {$lane eq "other" && [dict exists $owners $inst] && [dict size [dict get $owners $inst]] == 1} {
    set lane [lindex [dict keys [dict get $owners $inst]] 0]
  }
  if {$lane eq "other"} {
    continue
  }
  dict incr total $lane
  dict set members $inst $lane
  lassign [$inst getLocation] x y
  set channel [channel_at $x $y]
  if {$channel eq "" || $channel == $lane} {
    continue
  }
  set own [dict get $channels $lane]
  set other [dict get $channels $channel]
  set shift [expr {([dict get $own y1] + [dict get $own y2] - [dict get $other y1] - [dict get $other y2]) / 2}]
  set y [expr {min(max($y + $shift, [dict get $own y1]), [dict get $own y2] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  dict incr moved $lane
}

# Move every other cell out of the channels, to just east of the SRAM stack
# The channels serve their lanes, and other units placed there crowd the lane logic moved back above.
# The channel's depth is folded into a band east of the halo, so the cells keep their order.
set stack_right [dict get $channels 0 x2]
set band_left [expr {$stack_right + round($halo * $units)}]
set evicted 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED" || [dict exists $members $inst]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {[channel_at $x $y] eq ""} {
    continue
  }
  $inst setLocation [expr {$band_left + round(($stack_right - $x) * $fold)}] $y
  incr evicted
}
puts "lane_channels: $evicted cells of other units moved out of the channels"

foreach lane [lsort [dict keys $total]] {
  set count [expr {[dict exists $moved $lane] ? [dict get $moved $lane] : 0}]
  puts "lane_channels: lane $lane, $count of its [dict get $total $lane] cells moved back from another lane's channel"
}

# Tie the cells added since the power grid to its nets
global_connect
