# Floorplan and scan targets of the placed design

set odb_file $::env(CHECK_ODB)
set target 50.0
set tolerance 5.0
set keepout 10.0
set channel_range {165.0 180.0}
set core_chains 8
set failures 0

proc pass {check detail} {
  puts "ok   $check: $detail"
}

proc fail {check detail} {
  puts "FAIL $check: $detail"
  incr ::failures
}

proc microns {value} {
  return [format %.2f [expr {$value / double($::units)}]]
}

puts "check_floorplan: reading $odb_file"
if {![file exists $odb_file]} {
  puts "FAIL database: $odb_file does not exist"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set ::units [$block getDbUnitsPerMicron]

# Routing layers
# Signals may start on Metal1 or leave it to the cells' pins and rails, and must end on TopMetal1.
foreach {setting allowed} {MIN_ROUTING_LAYER {Metal1 Metal2} MAX_ROUTING_LAYER TopMetal1} {
  if {$::env($setting) in $allowed} {
    pass "routing layers" "$setting is $::env($setting)"
  } else {
    fail "routing layers" "$setting is $::env($setting), expected [join $allowed { or }]"
  }
}
set top_metal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
}
if {$top_metal2 == 0} {
  pass "routing layers" "no supply wire or pin on TopMetal2"
} else {
  fail "routing layers" "$top_metal2 supply wires or pins on TopMetal2"
}

# Supply pins on TopMetal1
foreach net_name {VDD VSS} {
  set layers {}
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[dict keys $layers] eq "TopMetal1"} {
    pass "supply pins" "$net_name has [dict get $layers TopMetal1] pins on TopMetal1"
  } else {
    fail "supply pins" "$net_name pins on layers {$layers}, expected TopMetal1 only"
  }
}

# Utilization over the notched core
set core_points [[$block getCoreAreaPolygon] getPoints]
set core_area 0.0
set count [$core_points size]
for {set index 0} {$index < $count} {incr index} {
  set here [$core_points get $index]
  set next [$core_points get [expr {($index + 1) % $count}]]
  set core_area [expr {$core_area + [$here getX] * double([$next getY]) - [$next getX] * double([$here getY])}]
}
set core_area [expr {abs($core_area) / 2 / $units / $units}]
if {$::env(HSR_OUTLINE_SHAPE) eq "rectangle"} {
  set core [$block getCoreArea]
  lassign [lmap value $::env(HSR_NOTCH) {expr {round($value * $units)}}] x1 y1 x2 y2
  set overlap_x [expr {max(0, min($x2, [$core xMax]) - max($x1, [$core xMin]))}]
  set overlap_y [expr {max(0, min($y2, [$core yMax]) - max($y1, [$core yMin]))}]
  set core_area [expr {$core_area - $overlap_x * double($overlap_y) / $units / $units}]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
# Judge a database from before the tree and repair with the plan's allowance for their cells
set growth [expr {[info exists ::env(CELL_GROWTH)] && $::env(CELL_GROWTH) ne "" ? $::env(CELL_GROWTH) : 0.0}]
set cell_area [expr {$cell_area * (1 + $growth)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set detail "[format %.1f $utilization]% ([format %.0f $cell_area] um2 cells + [format %.0f $macro_area] um2 macros\
  over [format %.0f $core_area] um2), target $target +- $tolerance"
if {$growth > 0} {
  append detail ", cells counted [format %.1f [expr {100 * $growth}]]% larger for the tree and repair to come"
}
if {abs($utilization - $target) <= $tolerance} {
  pass utilization $detail
} else {
  fail utilization $detail
}

# Placed cells, fill and decap left out
set cell_limit 63500
set cell_count 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_(fill|decap)_} [[$inst getMaster] getName]]} {
    incr cell_count
  }
}
set detail "$cell_count instances without sg13g2_fill_* and sg13g2_decap_*, at most $cell_limit"
if {$cell_count <= $cell_limit} {
  pass "placed cells" $detail
} else {
  fail "placed cells" $detail
}

# Table SRAMs by lane and bank
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TABLE_MACRO)} {
    continue
  }
  if {[regexp {lane[^0-9]*([0-9]+).*bank[^0-9]*([0-9]+)} [$inst getName] -> lane bank]} {
    dict set banks $lane $bank $inst
  } else {
    fail "macro orientation" "[$inst getName] has no lane and bank in its name"
  }
}
if {[llength [dict keys $banks]] != 4} {
  fail "macro orientation" "found table SRAMs in lanes {[dict keys $banks]}, expected 0 to 3"
}

# Macro orientation, pin edges and keep-outs
set core [$block getCoreArea]
set previous_bottom ""
set channels {}
set keepout_bands {}
foreach lane [lsort -integer [dict keys $banks]] {
  set upper [dict get $banks $lane 0]
  set lower [dict get $banks $lane 1]
  set upper_box [$upper getBBox]
  set lower_box [$lower getBBox]
  foreach inst [list $upper $lower] expected {R0 MX} bank {0 1} {
    if {[$inst getOrient] eq $expected} {
      pass "macro orientation" "lane $lane bank $bank [$inst getName] is $expected"
    } else {
      fail "macro orientation" "lane $lane bank $bank [$inst getName] is [$inst getOrient], expected $expected"
    }
    if {[[$inst getBBox] xMin] != [$core xMin]} {
      fail "macro orientation" "[$inst getName] is not on the west edge of the core"
    }
  }

  # Bank 0 has its pins on its lower edge and bank 1 on its upper edge, so the channel lies between
  set channel [expr {([$upper_box yMin] - [$lower_box yMax]) / double($units)}]
  dict set channels $lane [list [$lower_box yMax] [$upper_box yMin]]
  if {$channel >= [lindex $channel_range 0] && $channel <= [lindex $channel_range 1]} {
    pass "macro orientation" "lane $lane pin edges face a [format %.2f $channel] um channel"
  } else {
    fail "macro orientation" "lane $lane channel is [format %.2f $channel] um, expected $channel_range"
  }
  if {$previous_bottom ne "" && [$upper_box yMax] >= $previous_bottom} {
    fail "macro orientation" "lane $lane is not south of lane [expr {$lane - 1}]"
  }
  set previous_bottom [$lower_box yMin]

  # Keep-out bands on both pin edges, blocked and free of cells
  set bands [list \
    [list [$upper_box xMin] [expr {[$upper_box yMin] - round($keepout * $units)}] [$upper_box xMax] [$upper_box yMin]] \
    [list [$lower_box xMin] [$lower_box yMax] [$lower_box xMax] [expr {[$lower_box yMax] + round($keepout * $units)}]]]
  foreach band $bands inst [list $upper $lower] {
    lappend keepout_bands [list $band "[$inst getName] pin edge"]
  }
}

# Keep-out bands blocked, and free of cells once placement is legal
set row_origins {}
foreach row [$block getRows] {
  dict set row_origins [lindex [$row getOrigin] 1] [lindex [$row getOrigin] 0]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set legal 1
foreach cell [$block getInsts] {
  if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
    continue
  }
  lassign [$cell getOrigin] x y
  if {![dict exists $row_origins $y] || ($x - [dict get $row_origins $y]) % $site_width} {
    set legal 0
    break
  }
}
if {!$legal} {
  puts "note keep-out: cells are not legalized yet, so only the blockages are checked"
}
set intruders [lrepeat [llength $keepout_bands] 0]
foreach cell [$block getInsts] {
  if {!$legal || [[$cell getMaster] isBlock] || ![$cell isPlaced]} {
    continue
  }
  set box [$cell getBBox]
  set index 0
  foreach entry $keepout_bands {
    lassign [lindex $entry 0] x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      lset intruders $index [expr {[lindex $intruders $index] + 1}]
    }
    incr index
  }
}
foreach entry $keepout_bands count $intruders {
  lassign $entry band where
  lassign $band x1 y1 x2 y2
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
      set covered 1
    }
  }
  set where "$where ([microns $y1] to [microns $y2] um)"
  if {$covered && $count == 0} {
    pass keep-out "$keepout um blocked at $where"
  } else {
    fail keep-out "$where: blocked $covered, $count cells inside"
  }
}

# Pin sides and order
set die [$block getDieArea]
lassign [lmap value $::env(HSR_NOTCH) {expr {round($value * $units)}}] notch_left notch_bottom notch_right notch_top
set macro_right [[[dict get $banks 0 0] getBBox] xMax]
set file [open $::env(HSR_PIN_ORDER)]
set groups {}
while {[gets $file line] >= 0} {
  if {![regexp {^\s*(#|$)} $line]} {
    lappend groups [lassign $line edge group] $edge $group
  }
}
close $file
set seen {}
foreach {pins edge group} $groups {
  set previous ""
  set problems {}
  foreach pin $pins {
    dict set seen $pin 1
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} {
      lappend problems "$pin is no port"
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
      lappend problems "$pin has [llength $boxes] pin shapes"
      continue
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$layer ni {Metal2 Metal3 Metal4 Metal5 TopMetal1}} {
      lappend problems "$pin on $layer"
    }
    switch $edge {
      west {
        set on_edge [expr {[$box xMin] == [$die xMin]}]
        set along $y
        regexp {([0-9]+)$} $group -> lane
        lassign [dict get $channels $lane] low high
        if {$y < $low || $y > $high} {
          lappend problems "$pin at y [microns $y] is outside the lane $lane channel"
        }
      }
      south {
        set on_edge [expr {[$box yMin] == [$die yMin]}]
        set along $x
        if {$x <= $macro_right} {
          lappend problems "$pin at x [microns $x] is under the lane sandwiches"
        }
      }
      north {
        set on_edge [expr {[$box yMax] == [$die yMax]}]
        set along $x
        if {$x <= $macro_right} {
          lappend problems "$pin at x [microns $x] is above the lane sandwiches"
        }
      }
      notch {
        set on_edge [expr {[$box xMax] == $notch_left && $y > $notch_bottom && $y < $notch_top}]
        set along $y
      }
    }
    if {!$on_edge} {
      lappend problems "$pin at ([microns $x], [microns $y]) is not on the $edge edge"
    }
    if {$previous ne "" && $along <= $previous} {
      lappend problems "$pin is out of order"
    }
    set previous $along
  }
  if {[llength $problems]} {
    fail "pin order" "$edge $group: [join [lrange $problems 0 4] {; }]"
  } else {
    pass "pin order" "$edge $group, [llength $pins] pins in order"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $seen [$bterm getName]]} {
    fail "pin order" "port [$bterm getName] is not in the pin order file"
  }
}

# Port distances to the first cells
# An input is measured to every cell on its net and an output to its driver. A clock port is left out
# until the tree is built, because before that its net reaches the register clock pins themselves.
set port_limit 200
set port_distances {}
set unmeasured {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set net [$bterm getNet]
  set cells {}
  set clock_pins 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isClocked]} {
        incr clock_pins
      }
      if {[$bterm getIoType] ne "OUTPUT" || [$iterm isOutputSignal]} {
        lappend cells [$iterm getInst]
      }
    }
  }
  if {[$bterm getIoType] ne "OUTPUT" && $clock_pins > 0} {
    puts "note port distance: $name is left out, its net reaches $clock_pins clock pins before the tree is built"
    continue
  }
  if {[llength $cells] == 0} {
    lappend unmeasured "$name has no cell on its net"
    continue
  }

  # Measure from the pin's centre to the farthest cell's centre
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
  set worst ""
  foreach inst $cells {
    if {![$inst isPlaced]} {
      lappend unmeasured "$name reaches [$inst getName], which is not placed"
      set worst ""
      break
    }
    set box [$inst getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $pin_x) \
      + abs(([$box yMin] + [$box yMax]) / 2.0 - $pin_y)) / $units}]
    if {$worst eq "" || $distance > [lindex $worst 0]} {
      set worst [list $distance $name "[$inst getName] ([[$inst getMaster] getName])"]
    }
  }
  if {$worst ne ""} {
    lappend port_distances $worst
  }
}

# Judge the farthest ports, and list those beyond the limit
set shown [expr {[info exists ::env(PORT_OFFENDERS)] && $::env(PORT_OFFENDERS) ne "" ? $::env(PORT_OFFENDERS) : 10}]
set port_distances [lsort -real -decreasing -index 0 $port_distances]
set far_ports [lmap entry $port_distances {expr {[lindex $entry 0] > $port_limit ? $entry : [continue]}}]
set checked [expr {[llength $port_distances] + [llength $unmeasured]}]
if {[llength $port_distances]} {
  lassign [lindex $port_distances 0] distance name where
  set farthest "worst $name at [format %.2f $distance] um to $where"
} else {
  set farthest "none measured"
}
if {[llength $far_ports] || [llength $unmeasured] || $checked == 0} {
  fail "port distance" "[llength $far_ports] of $checked ports beyond $port_limit um and [llength $unmeasured]\
    without a placed cell, $farthest"
  foreach problem [lrange $unmeasured 0 [expr {$shown - 1}]] {
    puts "     $problem"
  }
  foreach entry [lrange $far_ports 0 [expr {$shown - 1}]] {
    lassign $entry distance name where
    puts "     $name [format %.2f $distance] um to $where"
  }
} else {
  pass "port distance" "$checked ports within $port_limit um, $farthest"
}

# Trace a pin's net back through buffers to its driver: {port NAME}, {pin ITERM} or nothing
proc driver_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} {
      return [list pin $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Trace a clock pin back through gates, buffers and inverters to its port, once a net
proc clock_source {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL" && [dict exists $::clock_sources $net]} {
    return [dict get $::clock_sources $net]
  }
  set source [trace_clock $iterm]
  if {$net ne "NULL"} {
    dict set ::clock_sources $net $source
  }
  return $source
}
set ::clock_sources {}

proc trace_clock {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [driver_of $iterm] kind driver
    if {$kind eq "port"} {
      return $driver
    } elseif {$kind ne "pin"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match sg13g2_inv_* $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Tell whether a flop is a synchronizer's first stage, fed by a tie cell or by another domain
proc first_stage {inst} {
  lassign [driver_of [$inst findITerm D]] kind driver
  if {$kind ne "pin"} {
    return 0
  }
  set source [[$driver getInst] getMaster]
  if {[string match sg13g2_tie* [$source getName]]} {
    return 1
  }
  if {![string match sg13g2_sdf* [$source getName]]} {
    return 0
  }
  return [expr {[clock_source [[$driver getInst] findITerm CLK]] ne [clock_source [$inst findITerm CLK]]}]
}

# Follow each scan chain from its scan_out port back to its scan_in port
set in_chain {}
set chain_lengths {}
set scan_flops [lmap inst [$block getInsts] {expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] ? $inst : [continue]}}]
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_out eq "NULL" || $scan_in eq "NULL"} {
    fail "scan chains" "chain $chain has no scan_in or scan_out port"
    continue
  }
  set link [list pin ""]
  foreach iterm [[$scan_out getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set link [list pin $iterm]
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} {
        set link [driver_of [$inst findITerm A]]
      }
    }
  }
  set flops {}
  set domains {}
  set problem ""
  while 1 {
    lassign $link kind driver
    if {$kind eq "port"} {
      if {$driver ne [$scan_in getName]} {
        set problem "reaches port $driver"
      } elseif {[llength $flops] == 0} {
        set problem "holds no flop"
      }
      break
    }
    if {$kind ne "pin" || $driver eq ""} {
      set problem "is broken after [llength $flops] flops"
      break
    }
    set inst [$driver getInst]
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [[$driver getMTerm] getName] ne "Q"} {
      set problem "reaches [$inst getName] pin [[$driver getMTerm] getName]"
      break
    }
    if {[dict exists $in_chain $inst]} {
      set problem "shares [$inst getName] with chain [dict get $in_chain $inst]"
      break
    }
    dict set in_chain $inst $chain
    lappend flops $inst
    dict incr domains [clock_source [$inst findITerm CLK]]
    set link [driver_of [$inst findITerm SCD]]
  }
  set expected [expr {$chain == $core_chains ? "ring_clk" : "clk"}]
  if {$problem ne ""} {
    fail "scan chains" "chain $chain $problem"
  } elseif {[dict keys $domains] ne $expected} {
    fail "scan chains" "chain $chain clock domains {$domains}, expected $expected alone"
  } elseif {[first_stage [lindex $flops 0]]} {
    fail "scan chains" "chain $chain ends on synchronizer first stage [[lindex $flops 0] getName]"
  } else {
    pass "scan chains" "chain $chain, [llength $flops] flops on $expected"
  }
  dict set chain_lengths $chain [llength $flops]
}
set core_lengths [lmap chain [lsort -integer [dict keys $chain_lengths]] {expr {$chain < $core_chains ? [dict get $chain_lengths $chain] : [continue]}}]
if {[llength $core_lengths] == $core_chains} {
  set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
  if {$spread <= 1} {
    pass "scan chains" "core chains balanced ($core_lengths)"
  } else {
    fail "scan chains" "core chains differ by $spread flops ($core_lengths)"
  }
}
set outside [expr {[llength $scan_flops] - [dict size $in_chain]}]
if {$outside == 0} {
  pass "scan chains" "all [llength $scan_flops] scan flops are stitched"
} else {
  fail "scan chains" "$outside of [llength $scan_flops] scan flops are in no chain"
}

puts "check_floorplan: $failures failed"
if {$failures > 0} {
  exit 1
}
