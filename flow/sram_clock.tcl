# Table SRAM clock advance

# Each lane's two SRAM clock pins are driven by one buffer in the middle of the channel, whose input
# taps the lane's own branch of the tree so that the SRAMs are clocked ahead of the lane's registers. The
# advance adds to the SRAM read path and to the SRAM input hold.
#
# The aim is 0.41 ns on this estimate, not the 0.5 ns that the routed layout should show. The slow
# corner's extraction, scaled as the sign-off scales it, read each lane's advance 0.056 to 0.130 ns above
# the estimate of this step on run rc10 (0.529 to 0.547 ns here, 0.585 to 0.657 ns routed, lane 2 over the
# 0.65 ns bound) and 0.011 to 0.095 ns above it on run rc12 (0.333 to 0.416 ns here, 0.391 to 0.511 ns
# routed).
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set advance 0.41
set tolerance 0.08
set driver_master [[ord::get_db] findMaster sg13g2_buf_8]
set max_fanout 8
set trim 0.04
set trim_cell sg13g2_buf_2
set max_trim 6

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the nets from a clock pin up to the clock port, or nothing when a clock gate is on the way
proc tree_path {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    lappend nets $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return $nets
}

proc net_arrival {net} {
  return [late_arrival [get_pins [pin_name [$net getFirstOutput]]]]
}

# Measure the mean late clock arrival at each lane's registers
estimate_parasitics -placement
set lane_sum {}
set lane_count {}
set lane_pins {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {![regexp {^u_lane_([0-9]+)\.} $name -> lane] || [regexp {u_bank_} $name]} {
    continue
  }
  if {![dict exists $lane_sum $lane]} {
    dict set lane_sum $lane 0.0
  }
  dict set lane_sum $lane [expr {[dict get $lane_sum $lane] + [late_arrival $pin]}]
  dict incr lane_count $lane
  dict lappend lane_pins $lane [sta::sta_to_db_pin $pin]
}

# Group the detached SRAM clock pins by lane
set sram_pins {}
foreach iterm $::sram_clock_pins {
  regexp {lane[^0-9]*([0-9]+)} [[$iterm getInst] getName] -> lane
  dict lappend sram_pins $lane $iterm
}

dict for {lane iterms} $sram_pins {
  set mean [expr {[dict get $lane_sum $lane] / [dict get $lane_count $lane]}]
  set target [expr {$mean - $advance}]

  # Put the driver between the two clock pins, in the middle of the channel
  lassign [iterm_centre [lindex $iterms 0]] x0 y0
  lassign [iterm_centre [lindex $iterms 1]] x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]

  # Find the lane register nearest the driver whose clock has no gate, and its path up the tree
  set ranked {}
  foreach iterm [dict get $lane_pins $lane] {
    lassign [iterm_centre $iterm] px py
    lappend ranked [list [expr {abs($px - $x) + abs($py - $y)}] $iterm]
  }
  set path {}
  foreach item [lsort -integer -index 0 $ranked] {
    set path [tree_path [lindex $item 1]]
    if {[llength $path]} {
      break
    }
  }
  if {![llength $path]} {
    utl::error FLW 933 "lane $lane has no register on an ungated branch of the tree"
  }

  # Create the driver and its net
  set driver [odb::dbInst_create $block $driver_master "sram_clock_buffer_$lane"]
  $driver setLocation [expr {$x - [$driver_master getWidth] / 2}] $y
  $driver setPlacementStatus PLACED
  set output [odb::dbNet_create $block "sram_clock_$lane"]
  $output setSigType CLOCK
  [$driver findITerm X] connect $output
  foreach iterm $iterms {
    $iterm connect $output
  }

  # Tap the path where the SRAMs come out about the advance ahead, and move one level when they do not
  set index 0
  set tried {}
  while {1} {
    set tap [lindex $path $index]
    set input [$driver findITerm A]
    $input disconnect
    if {[llength [$tap getITerms]] - 1 >= $max_fanout} {
      set offset ""
    } else {
      $input connect $tap
      estimate_parasitics -placement
      set offset [expr {$mean - [late_arrival [get_pins [pin_name [lindex $iterms 0]]]]}]
    }
    dict set tried $index $offset
    if {$offset ne "" && abs($offset - $advance) <= $tolerance} {
      break
    }
    set next [expr {$offset eq "" || $offset < $advance ? $index + 1 : $index - 1}]
    if {$next < 0 || $next >= [llength $path] || [dict exists $tried $next]} {
      break
    }
    set index $next
  }

  # Keep the best tap that was tried
  set best ""
  dict for {level offset} $tried {
    if {$offset ne "" && ($best eq "" || abs($offset - $advance) < abs([dict get $tried $best] - $advance))} {
      set best $level
    }
  }
  if {$best eq ""} {
    utl::error FLW 934 "lane $lane: no tap on the tree has room for the SRAM clock driver"
  }
  if {$best != $index} {
    set input [$driver findITerm A]
    $input disconnect
    $input connect [lindex $path $best]
    estimate_parasitics -placement
  }
  set tap [lindex $path $best]

  # Take the next tap up for a short advance, when that one is ahead of the target
  # The taps lie 0.1 to 0.3 ns apart, so a tap within the tolerance can still be short by more than the trim.
  set offset [dict get $tried $best]
  set above [expr {$best + 1}]
  if {$offset < $advance - $trim && $above < [llength $path] &&
      [llength [[lindex $path $above] getITerms]] - 1 < $max_fanout} {
    set input [$driver findITerm A]
    $input disconnect
    $input connect [lindex $path $above]
    estimate_parasitics -placement
    set offset [expr {$mean - [late_arrival [get_pins [pin_name [lindex $iterms 0]]]]}]
    if {$offset > $advance} {
      set best $above
      set tap [lindex $path $above]
    } else {
      $input disconnect
      $input connect $tap
      estimate_parasitics -placement
      set offset [dict get $tried $best]
    }
  }

  # Delay the driver with buffers until the advance is no longer long
  # One buffer takes about 0.1 ns off, more than the trim, so the advance can end below the aim.
  set trimmed 0
  while {$offset > $advance + $trim && $trimmed < $max_trim} {
    set buffer [sta::sta_to_db_inst [insert_buffer -load_pins [get_pins sram_clock_buffer_$lane/A] \
      -buffer_cell $trim_cell -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name sram_clock_trim_$lane -net_name sram_clock_trim_net_$lane]]
    [[$buffer findITerm X] getNet] setSigType CLOCK
    incr trimmed
    estimate_parasitics -placement
    set offset [expr {$mean - [late_arrival [get_pins [pin_name [lindex $iterms 0]]]]}]
  }
  foreach iterm $iterms {
    set arrival [late_arrival [get_pins [pin_name $iterm]]]
    puts "sram_clock: lane $lane [pin_name $iterm] at [format %.3f $arrival] ns,\
      [format %.3f [expr {$mean - $arrival}]] ns ahead of the lane's registers (mean [format %.3f $mean] ns),\
      tapped on [$tap getName], $best levels above a lane register, $trimmed trim buffers"
  }
}
