# Reset paths into the table SRAMs

set odb_file $::env(CHECK_ODB)
set corner $::env(REPORT_CORNER)
set macro $::env(TABLE_MACRO)
set sram_count 8
set failures 0

proc pass {check detail} {
  puts "PASS $check: $detail"
}

proc fail {check detail} {
  puts "FAIL $check: $detail"
  incr ::failures
}

proc ns {value} {
  return [format %.3f $value]
}

# Stop on anything that cannot be read
proc stop {detail} {
  puts "FAIL read: $detail"
  puts "check_reset_paths: FAIL"
  exit 1
}

# Find paths and keep their start, end and slack
# A path end is freed by the next search, so it is read at once. A register is named by its instance.
proc find_paths {args} {
  set found {}
  foreach path_end [find_timing_paths {*}$args] {
    set start_name [get_full_name [get_property $path_end startpoint]]
    if {[llength [get_ports -quiet $start_name]] == 0} {
      set start_name [file dirname $start_name]
    }
    lappend found [list $start_name [get_full_name [get_property $path_end endpoint]] \
      [get_property $path_end slack]]
  }
  return $found
}

# Read the functional mode, since shift holds both resets by case analysis
set ::SIGNOFF_MODE func
puts "check_reset_paths: $odb_file in mode func at the $corner corner"
if {![file exists $odb_file]} {
  stop "$odb_file does not exist"
}

# Enable the clear and preset arcs before the timing graph is built
# OpenSTA leaves them out by default, so a path from a clear pin to the flop's output is never timed.
if {[llength [info commands sta::set_preset_clr_arcs_enabled]]} {
  sta::set_preset_clr_arcs_enabled 1
} elseif {[info exists ::sta_preset_clear_arcs_enabled]} {
  set ::sta_preset_clear_arcs_enabled 1
} else {
  stop "this OpenSTA offers no switch for the clear and preset arcs"
}

# Read the corner, the database and the parasitics
if {[catch {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
  read_db $odb_file
} result]} {
  stop $result
}
set spef ""
if {[info exists ::env(CHECK_SPEF)]} {
  set spef $::env(CHECK_SPEF)
}
if {$spef ne "" && ![file exists $spef]} {
  stop "$spef does not exist"
}

# Propagate the clocks only on a routed database, which has its tree
set ::clock_tree_built [expr {$spef ne ""}]
if {[catch {
  read_sdc $::env(HSR_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {$spef ne ""} {
    puts "check_reset_paths: parasitics from $spef, clocks propagated"
    read_spef $spef
  } else {
    puts "check_reset_paths: parasitics estimated from placement, clocks ideal"
    estimate_parasitics -placement
  }
} result]} {
  stop $result
}

# Collect every SRAM input but the clock
set srams [get_cells -quiet -hierarchical * -filter "ref_name == $macro"]
if {[llength $srams] != $sram_count} {
  stop "found [llength $srams] instances of $macro, expected $sram_count"
}
set sram_pins {}
set pins_of {}
foreach sram $srams {
  set pins {}
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "A_CLK"} {
      lappend pins $pin
    }
  }
  dict set pins_of [get_full_name $sram] $pins
  lappend sram_pins {*}$pins
}
puts "check_reset_paths: [llength $sram_pins] SRAM inputs in $sram_count instances of $macro"

# Collect the clear and set pins and the reset inputs
set async_pins [all_registers -async_pins]
if {[llength $async_pins] == 0} {
  stop "the design has no clear or set pins"
}
set reset_ports [get_ports {rst_n ring_rst_n}]
puts "check_reset_paths: [llength $async_pins] clear and set pins"

# Make sure that the arcs are live, by a path that goes on past a clear pin to a data pin
set probe [find_paths -through $async_pins -to [all_registers -data_pins] -path_delay max \
  -group_path_count 1 -endpoint_path_count 1]
if {[llength $probe] == 0} {
  fail "clear arcs" "no path continues through a clear or set pin, so the arcs are not enabled"
} else {
  lassign [lindex $probe 0] start end
  pass "clear arcs" "enabled, for example from $start to $end"
}

# Look for paths to the SRAM inputs through a clear or set pin, and from the reset inputs
set limit [llength $sram_pins]
set through_clear [find_paths -through $async_pins -to $sram_pins -path_delay min_max -unconstrained \
  -group_path_count $limit -endpoint_path_count 1]
set from_reset [find_paths -from $reset_ports -to $sram_pins -path_delay min_max -unconstrained \
  -group_path_count $limit -endpoint_path_count 1]
foreach path [lrange $through_clear 0 9] {
  lassign $path start end
  fail "SRAM inputs" "$end is reached through a clear or set pin from $start"
}
foreach path [lrange $from_reset 0 9] {
  lassign $path start end
  fail "SRAM inputs" "$end is reached from the reset input $start"
}
if {[llength $through_clear] > 10 || [llength $from_reset] > 10} {
  puts "check_reset_paths: [llength $through_clear] paths through clear pins and [llength $from_reset] from the\
    reset inputs in all, the first ten of each listed"
}
if {[llength $through_clear] + [llength $from_reset] == 0} {
  pass "SRAM inputs" "none of the $limit is reached through a clear or set pin or from rst_n or ring_rst_n"
}

# List each SRAM with its worst setup path
foreach sram [dict keys $pins_of] {
  set pins [dict get $pins_of $sram]
  set paths [lsort -real -index 2 [find_paths -to $pins -path_delay max -group_path_count [llength $pins] \
    -endpoint_path_count 1]]
  if {[llength $paths] == 0} {
    fail "SRAM list" "$sram: no timed path reaches any of its [llength $pins] inputs"
    continue
  }
  set reached [llength [lsort -unique [lmap path $paths {lindex $path 1}]]]
  lassign [lindex $paths 0] start end slack
  puts "sram: $sram, [llength $pins] inputs checked, $reached on timed paths, worst setup [ns $slack] ns\
    from $start to $end"
}

# Find the registers behind the SRAM inputs
set drivers [get_fanin -to $sram_pins -startpoints_only -only_cells -flat]
set driver_clocks [get_pins -of_objects $drivers -filter "is_register_clock"]
puts "check_reset_paths: [llength $drivers] registers drive the SRAM inputs"

# Report the lane reset synchronizer's clear of those registers, the designed path
set lane_reset_clocks [get_pins -quiet -of_objects [get_cells -quiet u_lane_reset.*] -filter "is_register_clock"]
if {[llength $lane_reset_clocks] == 0} {
  stop "no register of the lane reset synchronizer u_lane_reset"
}
set driver_data {}
foreach pin [get_pins -of_objects $drivers -filter "direction == input"] {
  if {$pin ni $driver_clocks} {
    lappend driver_data $pin
  }
}
set cleared [find_paths -from $lane_reset_clocks -to $driver_data -path_delay max \
  -group_path_count [llength $driver_data] -endpoint_path_count 1]
set cleared_cells [lsort -unique [lmap path $cleared {file dirname [lindex $path 1]}]]
puts "check_reset_paths: the lane reset reaches the data inputs of [llength $cleared_cells] of them"

# Trace the clock of each register back to its clock gates
set gate_cell sg13g2_slgcp_1
set gates {}
foreach clock_pin $driver_clocks {
  set iterm [sta::sta_to_db_pin $clock_pin]
  while {$iterm ne ""} {
    set driver ""
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend inputs $term
      }
    }
    set iterm ""
    if {[[$inst getMaster] getName] eq $gate_cell} {
      lappend gates [$inst getName]
      set iterm [$inst findITerm CLK]
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    }
  }
}
set gates [lsort -unique $gates]
if {[llength $gates] == 0} {
  stop "no $gate_cell found on the clocks of the registers behind the SRAM inputs"
}
set gate_pins [get_pins [lmap gate $gates {string cat $gate /GATE}]]
puts "check_reset_paths: [llength $gates] clock gates clock them: [join $gates {, }]"

# Check the enables of those clock gates
# A glitch on an enable can clock the registers between edges, so the enables follow the rule of the SRAM
# inputs. The lane reset synchronizer alone may reach them through a clear pin, because it is asserted on a
# clk edge, so the path is timed from that edge.
set other_starts [all_inputs -no_clocks]
foreach pin [all_registers -clock_pins] {
  if {$pin ni $lane_reset_clocks} {
    lappend other_starts $pin
  }
}
set undesigned [find_paths -from $other_starts -through $async_pins -to $gate_pins -path_delay min_max \
  -unconstrained -group_path_count [llength $gate_pins] -endpoint_path_count 1]
set from_reset [find_paths -from $reset_ports -to $gate_pins -path_delay min_max -unconstrained \
  -group_path_count [llength $gate_pins] -endpoint_path_count 1]
foreach path [concat $undesigned $from_reset] {
  lassign $path start end
  fail "clock gate enables" "$end is reached through a clear pin or from a reset input, from $start"
}
if {[llength $undesigned] + [llength $from_reset] == 0} {
  pass "clock gate enables" "none of the [llength $gate_pins] is reached through a clear or set pin other than\
    from u_lane_reset, or from rst_n or ring_rst_n"
}

# Time the lane reset's paths through the clear pins to the enables
foreach delay {max min} check {setup hold} {
  set designed [find_paths -from $lane_reset_clocks -through $async_pins -to $gate_pins -path_delay $delay \
    -group_path_count [llength $gate_pins] -endpoint_path_count 1]
  foreach path $designed {
    lassign $path start end slack
    set detail "$end from $start through a clear pin, $check slack [ns $slack] ns"
    if {$slack < 0.0} {
      fail "lane reset to clock gates" $detail
    } else {
      pass "lane reset to clock gates" $detail
    }
  }
  if {[llength $designed] == 0} {
    puts "check_reset_paths: the lane reset reaches no clock gate enable through a clear pin ($check)"
  }
}

# Time the lane reset's clear of the status counters into the snapshot hold registers
# A snapshot taken at the edge that launches the lane reset loads its hold registers at the next edge. The
# counters clear asynchronously, so the clear must have passed the reset tree and the counters by then, or
# the hold registers load a mix of counts and zeros.
set counter_clears {}
foreach pin $async_pins {
  if {[string match u_status.g_counter*.count* [get_full_name $pin]]} {
    lappend counter_clears $pin
  }
}
set hold_data [get_pins -quiet u_status.g_counter*.hold*/D]
if {[llength $counter_clears] == 0 || [llength $hold_data] == 0} {
  stop "found [llength $counter_clears] counter clear pins and [llength $hold_data] hold register inputs in u_status"
}
foreach delay {max min} check {setup hold} {
  set counted [find_paths -from $lane_reset_clocks -through $counter_clears -to $hold_data -path_delay $delay \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $counted] == 0} {
    fail "lane reset to snapshot hold" "no $check path from u_lane_reset through a counter clear to a hold register"
    continue
  }
  lassign [lindex $counted 0] start end slack
  set detail "worst $check slack [ns $slack] ns, $end from $start through a counter clear,\
    [llength $counter_clears] clear pins and [llength $hold_data] hold registers"
  if {$slack < 0.0} {
    fail "lane reset to snapshot hold" $detail
  } else {
    pass "lane reset to snapshot hold" $detail
  }
}

if {$failures > 0} {
  puts "check_reset_paths: FAIL, $failures failed"
  exit 1
}
puts "check_reset_paths: PASS"
