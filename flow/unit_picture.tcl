# Placement picture by unit

if {![file exists $::env(PICTURE_ODB)]} {
  error "unit_picture: $::env(PICTURE_ODB) does not exist"
}
read_db $::env(PICTURE_ODB)
file mkdir $::env(PICTURE_DIR)
set block [ord::get_db_block]
set units_per_micron [$block getDbUnitsPerMicron]

# Units by instance name, with their colour group
# The gui has eight highlight colours, so the merge is drawn as the selection, a bright yellow outline. It is
# told from lane 1's yellow fill by place, since the two lie far apart.
set units {
  {lane_0   {^u_lane_0\.}                                0}
  {lane_1   {^u_lane_1\.}                                1}
  {lane_2   {^u_lane_2\.}                                2}
  {lane_3   {^u_lane_3\.}                                3}
  {crossbar {^u_crossbar\.}                              4}
  {fifos    {^u_fifo_[0-9]+\.}                           5}
  {road     {^u_road_[0-9]+\.}                           6}
  {ring     {^u_ring\.}                                  7}
  {cdc      {^u_(cdc|core_reset|ring_reset|lane_reset|handshake_reset)\.} 7}
  {status   {^u_status\.}                                7}
  {merge    {^u_merge\.}                                 8}
}
set colours {green yellow cyan magenta red "dark green" "dark magenta" blue "bright yellow outline"}
set unit_names [lmap unit $units {lindex $unit 0}]
set group_of {}
foreach unit $units {
  dict set group_of [lindex $unit 0] [lindex $unit 2]
}

# Name the units of the registers, clock gates and macros
# Synthesis flattens the block and names only these, so logic cells (_N_) have no unit yet. Every other name
# is a buffer of the flow: port, fanout, wire, clock tree or hold buffers.
set unit_of {}
set logic {}
set buffers {}
set buffer_set {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] ni {CORE BLOCK}} {
    continue
  }
  set found ""
  foreach unit $units {
    if {[regexp [lindex $unit 1] $name]} {
      set found [lindex $unit 0]
      break
    }
  }
  if {$found ne ""} {
    dict set unit_of $inst $found
  } elseif {[regexp {^_[0-9]} $name]} {
    lappend logic $inst
  } else {
    dict set buffer_set $inst 1
    lappend buffers $inst
  }
}
puts "unit_picture: [dict size $unit_of] named cells, [llength $logic] logic cells, [llength $buffers] buffers"

# Give each logic cell the unit of the nearest named cell that it feeds, through buffers
# The search runs breadth first from every named cell at once, so a cone shared by two units goes to the
# nearer one.
proc drivers {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        lappend found [$candidate getInst]
      }
    }
  }
  return $found
}

proc loads {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach candidate [$net getITerms] {
      if {[$candidate isInputSignal]} {
        lappend found [$candidate getInst]
      }
    }
  }
  return $found
}

proc spread {direction} {
  global unit_of buffer_set
  set queue [lmap inst [dict keys $unit_of] {list $inst [dict get $unit_of $inst]}]
  set seen {}
  while {[llength $queue]} {
    set next {}
    foreach item $queue {
      lassign $item inst unit
      foreach neighbour [$direction $inst] {
        if {[dict exists $unit_of $neighbour] || [dict exists $seen $neighbour]} {
          continue
        }
        dict set seen $neighbour 1
        if {![dict exists $buffer_set $neighbour]} {
          dict set unit_of $neighbour $unit
        }
        lappend next [list $neighbour $unit]
      }
    }
    set queue $next
  }
}
spread drivers

# Give what feeds no named cell, such as logic before the output ports, the unit of its driver
spread loads
set unassigned 0
foreach inst $logic {
  if {![dict exists $unit_of $inst]} {
    incr unassigned
  }
}
puts "unit_picture: $unassigned logic cells left without a unit"

# Write the legend and the box, the 5 to 95% span, the area-weighted centre and the cell area of each unit
proc microns {value} {
  return [format %.1f [expr {$value / double($::units_per_micron)}]]
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

set legend [open $::env(PICTURE_DIR)/placement_units.txt w]
puts $legend "Units in placement_units.png, written by flow/unit_picture.tcl from $::env(PICTURE_ODB)"
puts $legend "Coordinates in um from the die origin, centres weighted by cell area, SRAMs outlined with their names"
set summary {}
foreach name [concat $unit_names buffers] {
  if {$name eq "buffers"} {
    set members $buffers
    set colour "grey, not filled"
  } else {
    set members [dict keys [dict filter $unit_of value $name]]
    set colour [lindex $colours [dict get $group_of $name]]
  }
  set xs {}
  set ys {}
  set area 0.0
  set weighted_x 0.0
  set weighted_y 0.0
  set cells 0
  foreach inst $members {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set cell_area [expr {double([$box getDX]) * [$box getDY]}]
    lappend xs $x
    lappend ys $y
    set area [expr {$area + $cell_area}]
    set weighted_x [expr {$weighted_x + $x * $cell_area}]
    set weighted_y [expr {$weighted_y + $y * $cell_area}]
    incr cells
  }
  if {$cells == 0} {
    puts "unit_picture: $name has no standard cells"
    puts $legend "$name: $colour, no standard cells"
    continue
  }
  set centre_x [expr {$weighted_x / $area}]
  set centre_y [expr {$weighted_y / $area}]
  dict set summary $name [list $centre_x $centre_y]
  set line [format "%-8s %-22s %6d cells %8.0f um2  box (%s %s) to (%s %s)  5-95%% x %s to %s, y %s to %s  centre (%s %s)" \
    $name $colour $cells [expr {$area / $units_per_micron / $units_per_micron}] \
    [microns [tcl::mathfunc::min {*}$xs]] [microns [tcl::mathfunc::min {*}$ys]] \
    [microns [tcl::mathfunc::max {*}$xs]] [microns [tcl::mathfunc::max {*}$ys]] \
    [microns [percentile $xs 0.05]] [microns [percentile $xs 0.95]] \
    [microns [percentile $ys 0.05]] [microns [percentile $ys 0.95]] \
    [microns $centre_x] [microns $centre_y]]
  puts "unit: $line"
  puts $legend $line
}

# List the SRAMs
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    set line "[$inst getName] at ([microns [$box xMin]] [microns [$box yMin]]) to ([microns [$box xMax]]\
      [microns [$box yMax]]), [$inst getOrient]"
    puts "sram: $line"
    puts $legend "sram $line"
  }
}
close $legend

# Draw the placement with each unit in its own colour, in an offscreen window
proc draw_units {} {
  global unit_of group_of summary units_per_micron
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Misc/Highlight selected" visible true
  gui::set_display_controls "Nets/*" visible false

  # Fill each unit's cells with its colour and leave the SRAMs and buffers as outlines
  dict for {inst unit} $unit_of {
    set group [dict get $group_of $unit]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      continue
    } elseif {$group < 8} {
      gui::highlight_inst [$inst getName] $group
    } else {
      gui::selection_add_inst [$inst getName]
    }
  }

  # Name each unit at its centre
  dict for {unit centre} $summary {
    if {$unit eq "buffers"} {
      continue
    }
    lassign $centre x y
    gui::add_label [expr {$x / $units_per_micron}] [expr {$y / $units_per_micron}] $unit center white 40
  }
  save_image -resolution [expr {$height / 1600.0}] $::env(PICTURE_DIR)/placement_units.png
}
set start [clock seconds]
gui::show draw_units false
puts "unit_picture: drawn in [expr {[clock seconds] - $start}] s"
