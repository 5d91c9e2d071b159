# Nets through each lane channel's east mouth, from the global route's guides
#
# For every lane channel, count the signal nets whose guides on the horizontal layers (Metal3, Metal5) cross
# the line 10 um inside the channel's east end, where the lane's wiring leaves the channel, and of these the
# nets with a pin of another unit's register inside the channel. Count also the registers and clock gates of
# other units that sit in each channel. Reads CHECK_ODB (a database with global-route guides) and fails if it
# has none.
read_db $::env(CHECK_ODB)
source $::env(HSR_ROOT)/flow/lane_channels.tcl
set block [ord::get_db_block]
set u [$block getDbUnitsPerMicron]
set channels [lane_channels]
if {[dict size $channels] != 4} {
  puts "FAIL channel_mouths: found [dict size $channels] lane channels, not 4"
  exit 1
}
proc channel_of {inst} {
  global channels u
  lassign [$inst getLocation] x y
  dict for {lane c} $channels {
    if {$x <= [dict get $c x2] * $u && $y >= [dict get $c y1] * $u && $y <= [dict get $c y2] * $u} {
      return $lane
    }
  }
  return ""
}
proc is_register {inst} {
  return [regexp {^sg13g2_(s?df|s?lgcp)} [[$inst getMaster] getName]]
}
set guided 0
set crossing {}
set foreign_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set hits {}
  foreach g [$net getGuides] {
    incr guided
    if {[[$g getLayer] getName] ni {Metal3 Metal5}} {
      continue
    }
    set b [$g getBox]
    dict for {lane c} $channels {
      set line [expr {round(([dict get $c x2] - 10) * $u)}]
      if {[$b xMin] < $line && [$b xMax] > $line && [$b yMax] > [dict get $c y1] * $u && [$b yMin] < [dict get $c y2] * $u} {
        dict set hits $lane 1
      }
    }
  }
  foreach lane [dict keys $hits] {
    dict incr crossing $lane
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[is_register $inst] && ![regexp "^u_lane_$lane\\." [$inst getName]] && [channel_of $inst] eq $lane} {
        dict incr foreign_nets $lane
        break
      }
    }
  }
}
if {$guided == 0} {
  puts "FAIL channel_mouths: $::env(CHECK_ODB) has no global-route guides"
  exit 1
}
set foreign {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [regexp {^u_lane_[0-9]+\.} [$inst getName]] || ![is_register $inst]} {
    continue
  }
  set lane [channel_of $inst]
  if {$lane ne ""} {
    dict incr foreign $lane
  }
}
puts "channel_mouths: [file tail $::env(CHECK_ODB)]"
puts [format "%-5s %14s %32s %27s" lane "nets crossing" "with another unit's register in" "other units' registers in"]
foreach lane [lsort [dict keys $channels]] {
  set row [list $lane]
  foreach d [list $crossing $foreign_nets $foreign] {
    lappend row [expr {[dict exists $d $lane] ? [dict get $d $lane] : 0}]
  }
  puts [format "%-5s %14d %32d %27d" {*}$row]
}
