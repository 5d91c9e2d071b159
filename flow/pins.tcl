# Pin placement from the pin order file

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($units)}]
set die_right [expr {[$die xMax] / double($units)}]
set die_bottom [expr {[$die yMin] / double($units)}]
set die_top [expr {[$die yMax] / double($units)}]
lassign $::env(HSR_NOTCH) notch_left notch_bottom notch_right notch_top
set vertical_pitch 1.92
set horizontal_pitch 2.52
set pin_length 0.72
set corner_clearance 20.0

# Read the groups
set groups {}
set file [open $::env(HSR_PIN_ORDER)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set pins [lassign $line edge group]
  lappend groups [list $edge $group $pins]
}
close $file

# Check that every signal port is listed once
set listed {}
foreach entry $groups {
  foreach pin [lindex $entry 2] {
    if {[dict exists $listed $pin]} {
      utl::error FLW 911 "pin $pin is listed twice in $::env(HSR_PIN_ORDER)"
    }
    if {[$block findBTerm $pin] eq "NULL"} {
      utl::error FLW 912 "pin $pin of $::env(HSR_PIN_ORDER) is not a port of the block"
    }
    dict set listed $pin 1
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
    utl::error FLW 913 "port [$bterm getName] is missing from $::env(HSR_PIN_ORDER)"
  }
}

proc snap_to_track {value step} {
  return [expr {$step * round($value / $step)}]
}

# Find each lane's channel between its two table SRAMs
set channel_bottom {}
set channel_top {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TABLE_MACRO)} {
    continue
  }
  regexp {lane[^0-9]*([0-9]+).*bank[^0-9]*([0-9]+)} [$inst getName] -> lane bank
  set box [$inst getBBox]
  if {$bank == 0} {
    dict set channel_top $lane [expr {[$box yMin] / double($units)}]
  } else {
    dict set channel_bottom $lane [expr {[$box yMax] / double($units)}]
  }
  set macro_right [expr {[$box xMax] / double($units)}]
}

# Place a row of pins centred on a point of an edge
# Each pin is given by its centre, half its length inside the die, because ppl would snap a pin on the
# notch's inner edge to the bounding box of the die.
proc place_row {pins edge centre} {
  upvar vertical_pitch vertical_pitch horizontal_pitch horizontal_pitch pin_length pin_length
  upvar die_left die_left die_bottom die_bottom die_top die_top notch_left notch_left
  set count [llength $pins]
  set pitch [expr {$edge in {south north} ? $vertical_pitch : $horizontal_pitch}]
  set start [expr {$centre - ($count - 1) * $pitch / 2.0}]
  set index 0
  foreach pin $pins {
    set along [expr {$start + $index * $pitch}]
    switch $edge {
      west {
        place_pin -pin_name $pin -layer Metal3 -location [list [expr {$die_left + $pin_length / 2}] [snap_to_track $along 0.42]] \
          -pin_size [list $pin_length 0.2]
      }
      notch {
        place_pin -pin_name $pin -layer Metal3 -location [list [expr {$notch_left - $pin_length / 2}] [snap_to_track $along 0.42]] \
          -pin_size [list $pin_length 0.2]
      }
      south {
        place_pin -pin_name $pin -layer Metal2 -location [list [snap_to_track $along 0.48] [expr {$die_bottom + $pin_length / 2}]] \
          -pin_size [list 0.2 $pin_length]
      }
      north {
        place_pin -pin_name $pin -layer Metal2 -location [list [snap_to_track $along 0.48] [expr {$die_top - $pin_length / 2}]] \
          -pin_size [list 0.2 $pin_length]
      }
    }
    incr index
  }
  return [list [expr {$start}] [expr {$start + ($count - 1) * $pitch}]]
}

# Split the south and north edges into equal slots, one a group
set south_groups [lmap entry $groups {expr {[lindex $entry 0] eq "south" ? $entry : [continue]}}]
set north_groups [lmap entry $groups {expr {[lindex $entry 0] eq "north" ? $entry : [continue]}}]
set south_start [expr {$macro_right + $corner_clearance}]
set south_slot [expr {($die_right - $corner_clearance - $south_start) / [llength $south_groups]}]
# Keep the north pins east of the SRAM stack, since nets from pins above it cross the macros
set north_start [expr {$macro_right + $corner_clearance}]
set north_slot [expr {($notch_left - $corner_clearance - $north_start) / [llength $north_groups]}]

set south_index 0
set north_index 0
foreach entry $groups {
  lassign $entry edge group pins
  switch $edge {
    west {
      regexp {([0-9]+)$} $group -> lane
      set centre [expr {([dict get $channel_bottom $lane] + [dict get $channel_top $lane]) / 2}]
    }
    south {
      set centre [expr {$south_start + ($south_index + 0.5) * $south_slot}]
      incr south_index
    }
    north {
      set centre [expr {$north_start + ($north_index + 0.5) * $north_slot}]
      incr north_index
    }
    notch {
      set centre [expr {$notch_bottom + $corner_clearance + ([llength $pins] - 1) * $horizontal_pitch / 2}]
    }
    default {
      utl::error FLW 914 "unknown edge $edge for group $group"
    }
  }
  lassign [place_row $pins $edge $centre] first last
  if {$edge eq "south" && $last - $first > $south_slot || $edge eq "north" && $last - $first > $north_slot} {
    utl::error FLW 915 "group $group does not fit its slot on the $edge edge"
  }
  puts "pins: $edge $group, [llength $pins] pins from [format %.2f $first] to [format %.2f $last] um"
}
