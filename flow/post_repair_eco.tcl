# Engineering change after the repair: one edit for each cause that the repair leaves, on the extracted wires
#
# The repair (flow/post_route_repair.tcl) sizes and buffers on the placement estimate of every net that it
# makes or changes, and the detailed router then lays some of those nets around the SRAM stack or around a
# congested channel, at up to twice the estimate's length. On the layout of the second release candidate
# that left 73 SRAM input pins over their slew limit (table write data, up to 0.965 ns against 0.595 ns at
# the slow corner), 9 driver pins over their capacitance limit and one net over the antenna ratio
# (399.9 against 200, at a crossbar register's D pin) after both rounds of the repair. A second repair
# round did not mend them and took the worst setup slack from -0.234 to -1.997 ns, when its incremental
# routes doubled the capacitance of two table read-back nets (0.146 to 0.336 pF). So the repair runs once,
# and this stage reads its extracted wires and makes these edits, each for a measured cause:
#
#   1. SRAM input pins over nine tenths of their slew limit at the slow corner: a buffer beside the pin, on
#      the channel side of the macro, so that the long net ends in a standard cell input (limit 2.5 ns) and
#      the SRAM pin sees a few micrometres of wire.
#   2. Gate pins on a net over the antenna ratio: a sg13g2_buf_8 beside the pin, whose input gate area
#      (0.7254 um2) is 3.2 times that of a register's D pin (0.2262 um2), so that the long wire's ratio
#      falls by as much, and the pin itself sees a short wire.
#   3. Drivers over their capacitance limit on the extracted wires: the same cell a size up, or more, until
#      its slow Liberty limit covers the extracted load with a quarter in hand. repair_design cannot see
#      these: it builds each net's tree on the placement estimate, which on that candidate read the two
#      read-back nets at 0.146 pF where extraction read 0.336 pF. Drivers of standard cell pins over their
#      slew limit go a size up. A driver with no larger cell gets a sg13g2_buf_8 beside it that takes its
#      load. repair_design does not run here: in a trial of this stage it split a
#      fanout of nine on a crossbar transport path with a sg13g2_buf_1 that drove 0.215 pF, and that
#      path missed setup by 1.658 ns.
#   4. Setup endpoints under a margin on the extracted wires: repair_timing -setup with sizing
#      alone, no buffers, pin swaps, clones or removals, since a size change keeps each net's pins and
#      its extracted wires stay a fair measure until the net is routed again.
#   5. Hold endpoints under a margin on the extracted wires: repair_timing -hold, as the repair runs it. In a trial of this stage on that candidate's database, the rerouted nets left one scan
#      input at -0.001 ns at the fast corner.
#
# It makes no clock tree edit. The edited nets, and every net of a cell that
# legalization moved, are routed again globally and in detail, the antennas that remain get the repair's
# diode rounds, and the result is extracted at both corners.
source $::env(SCRIPTS_DIR)/load.tcl
# Pass 1 reads the repair's database; pass 2 reads pass 1's
if {[info exists ::env(HSR_ECO_PASS)] && $::env(HSR_ECO_PASS) == 2} {
  load_design 5_4_eco.odb 5_4_eco.sdc
} else {
  load_design 5_route.odb 5_route.sdc
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(HSR_SDC)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
# Two passes: the second reads the first's extraction and edits what the first pass's routes left. On the
# second candidate's database, a pass of the first version of this stage and a second pass of this one took
# the worst setup slack from -1.997 to -1.958 and then to -0.004 ns, and left one driver over its
# capacitance limit (0.32 against 0.30 pF).
set pass [expr {[info exists ::env(HSR_ECO_PASS)] ? $::env(HSR_ECO_PASS) : 1}]
if {$pass == 1} {
  set input_spef 5_3_repair_after
  set tag 5_4_eco
} elseif {$pass == 2} {
  set input_spef 5_4_eco_after
  set tag 5_5_eco
} else {
  utl::error FLW 951 "post_repair_eco: HSR_ECO_PASS is $pass; the stage has passes 1 and 2"
}
puts "post_repair_eco: pass $pass reads ${input_spef}_*.spef"

# The repair's finished database: take its fill out, so that legalization finds room, and lay the routing
# obstructions again, which the finish took out
remove_fillers
source $::env(HSR_ROOT)/flow/routing_obstructions.tcl
hsr_routing_obstructions post_repair_eco
source $::env(HSR_ROOT)/flow/routed_eco.tcl
hsr_routed_settings

# The repair's extracted wires, for every net
foreach corner $::env(CORNERS) {
  set spef $::env(RESULTS_DIR)/${input_spef}_$corner.spef
  if {![file exists $spef]} {
    utl::error FLW 941 "post_repair_eco: the repair's extraction $spef is missing"
  }
  read_spef -corner $corner $spef
}
puts "post_repair_eco: the repair's extracted layout"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

set insts_before [inst_state]
set nets_before [net_state]
global_route -start_incremental -allow_congestion

# Return a placed instance's location beside an instance pin, out of the macro for a macro pin (dbu)
proc hsr_beside_pin {iterm cell_height} {
  set inst [$iterm getInst]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] - 2 * $cell_height}]
    } else {
      set y [expr {[$box yMax] + $cell_height}]
    }
  }
  return [list $x $y]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# 1. SRAM input pins over nine tenths of their slow corner's slew limit, at the worst corner's slew
# The limit is the SRAM's slow Liberty max_transition on its input pins; the stage stops if the file says
# otherwise
set sram_slew_limit 0.5952
set sram_lib [lindex $::env(ADDITIONAL_SLOW_LIBS) 0]
set handle [open $sram_lib]
set sram_lib_text [read $handle]
close $handle
if {![regexp "max_transition\\s*:\\s*\"?$sram_slew_limit\"?" $sram_lib_text]} {
  utl::error FLW 942 "post_repair_eco: $sram_lib has no input max_transition of $sram_slew_limit ns"
}
set sram_buffers 0
set sram_worst 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TABLE_MACRO)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    # The database keeps the brackets of bus pin names escaped, as get_pins takes them
    set pin [get_pins [$iterm getName]]
    set slew [get_property $pin slew_max]
    if {$slew <= 0.9 * $sram_slew_limit} {
      continue
    }
    set sram_worst [expr {max($sram_worst, $slew)}]
    lassign [hsr_beside_pin $iterm $row_height] x y
    insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_4 \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_sram_pin -net_name eco_sram_pin_net
    incr sram_buffers
  }
}
puts [format "post_repair_eco: %d SRAM input pins over %.3f ns at the slow corner (worst %.3f ns) get a buffer beside them" \
  $sram_buffers [expr {0.9 * $sram_slew_limit}] $sram_worst]

# 2. Gate pins on a net over the antenna ratio
set antenna_report $::env(REPORTS_DIR)/${tag}_antennas_before.log
check_antennas -report_file $antenna_report
set handle [open $antenna_report]
set antenna_lines [split [read $handle] "\n"]
close $handle
set antenna_pins {}
set pin_name ""
foreach line $antenna_lines {
  if {[regexp {^\s*Pin:\s+(\S+)\s} $line -> name]} {
    set pin_name $name
  } elseif {[string match "*(VIOLATED)*" $line]} {
    if {$pin_name eq ""} {
      utl::error FLW 943 "post_repair_eco: a violation without its pin in $antenna_report"
    }
    dict set antenna_pins $pin_name 1
  }
}
foreach name [dict keys $antenna_pins] {
  set pin [get_pins $name]
  if {[llength $pin] != 1} {
    utl::error FLW 944 "post_repair_eco: the antenna report's pin $name is not in the design"
  }
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    utl::error FLW 944 "post_repair_eco: the antenna report's pin $name is not in the database"
  }
  lassign [hsr_beside_pin $iterm $row_height] x y
  insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_8 \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_antenna_pin -net_name eco_antenna_pin_net
}
puts "post_repair_eco: [dict size $antenna_pins] gate pins over the antenna ratio get a sg13g2_buf_8 beside them"

# 3. Drivers over their capacitance limit on the extracted wires, and drivers of standard cell pins over their
# slew limit, a size up (net_state does not see a size change, so these nets keep their extracted values below)
# Each standard cell's output capacitance limit, from the slow library
proc hsr_cell_cap_limits {lib_file} {
  set limits {}
  set cell ""
  set handle [open $lib_file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
      set cell $name
    } elseif {$cell ne "" && ![dict exists $limits $cell] &&
              [regexp {max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      dict set limits $cell $value
    }
  }
  close $handle
  return $limits
}
set cap_limits [hsr_cell_cap_limits [lindex $::env(SLOW_LIB_FILES) 0]]
if {![dict exists $cap_limits sg13g2_buf_1]} {
  utl::error FLW 947 "post_repair_eco: no capacitance limits read from [lindex $::env(SLOW_LIB_FILES) 0]"
}

# Return the violators of one electrical check as pairs of pin name and measured value
proc hsr_violators {check} {
  sta::redirect_string_begin
  report_check_types $check -violators -digits 4
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin limit value slack]} {
      lappend found [list $pin $value]
    } elseif {[string match "*VIOLATED*" $line]} {
      utl::error FLW 948 "post_repair_eco: unread line of report_check_types $check: $line"
    }
  }
  return $found
}

# Return a cell's database instance from its timing name
proc hsr_db_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 949 "post_repair_eco: $name is not in the database"
  }
  return $inst
}

# Swap a cell for the same function a size up until the limit covers the load; return the new master or ""
proc hsr_size_up {inst load} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_)([0-9]+)$} $master -> base size]} {
    return ""
  }
  foreach bigger {2 4 8 16} {
    if {$bigger <= $size} {
      continue
    }
    set candidate [[ord::get_db] findMaster $base$bigger]
    if {$candidate eq "NULL" || ![dict exists $::cap_limits $base$bigger]} {
      continue
    }
    if {$load eq "" || [dict get $::cap_limits $base$bigger] >= 1.25 * $load} {
      $inst swapMaster $candidate
      return $base$bigger
    }
  }
  return ""
}

# A driver with no larger cell gets a sg13g2_buf_8 beside it, which takes its whole load: on the third
# candidate a sg13g2_nor2_2, the library's largest nor2, drove 0.386 pF with 1.75 ns of slew into lane 1's
# hit_ready, where a sg13g2_buf_8 may drive 2.4 pF
proc hsr_buffer_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    insert_buffer -net [get_nets [[$iterm getNet] getName]] -buffer_cell sg13g2_buf_8 \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_drive -net_name eco_drive_net
    return 1
  }
  return 0
}

set sized 0
set buffered 0
set unsized {}
set done_drivers {}
foreach violator [hsr_violators -max_capacitance] {
  lassign $violator pin load
  set inst [hsr_db_inst [file dirname $pin]]
  if {[dict exists $done_drivers [$inst getName]]} {
    continue
  }
  dict set done_drivers [$inst getName] 1
  if {[hsr_size_up $inst $load] ne ""} {
    incr sized
  } elseif {![[$inst getMaster] isBlock] && [hsr_buffer_driver $inst]} {
    incr buffered
  } else {
    lappend unsized $pin
  }
}
foreach violator [hsr_violators -max_slew] {
  set pin [lindex $violator 0]
  set load_inst [hsr_db_inst [file dirname $pin]]
  if {[[$load_inst getMaster] isBlock]} {
    continue
  }
  set iterm [$load_inst findITerm [file tail $pin]]
  set net [$iterm getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
    lappend unsized $pin
    continue
  }
  set driver_inst [$driver getInst]
  if {[dict exists $done_drivers [$driver_inst getName]]} {
    continue
  }
  dict set done_drivers [$driver_inst getName] 1
  if {[hsr_size_up $driver_inst ""] ne ""} {
    incr sized
  } elseif {[hsr_buffer_driver $driver_inst]} {
    incr buffered
  } else {
    lappend unsized $pin
  }
}
puts "post_repair_eco: $sized drivers a size up and $buffered behind a sg13g2_buf_8 for their capacitance or their loads' slew on the extracted wires"
if {[llength $unsized]} {
  utl::warn FLW 950 "post_repair_eco: no larger cell for [join $unsized {, }]"
}

# Parasitics as the repair reads them: the placement estimate for every net, then the extracted values over
# it for every net that the edits above left as it was
source $::env(HSR_ROOT)/flow/corner_rc.tcl
hsr_corner_rc
estimate_parasitics -placement
set touched {}
set nets_now [net_state]
dict for {name terms} $nets_now {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $terms} {
    dict set touched $name 1
  }
}
set net_list $::env(RESULTS_DIR)/${tag}_edited_nets.txt
set handle [open $net_list w]
# Only nets that were extracted are left out; the new ones are not in the files
set edited {}
foreach name [dict keys $touched] {
  if {[dict exists $nets_before $name]} {
    lappend edited $name
  }
}
puts $handle [join $edited "\n"]
close $handle
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
foreach corner $::env(CORNERS) {
  set kept $::env(RESULTS_DIR)/${tag}_kept_$corner.spef
  exec $python $::env(HSR_ROOT)/scripts/spef_without_nets.py $::env(RESULTS_DIR)/${input_spef}_$corner.spef \
    $kept $net_list >@ stdout
  read_spef -corner $corner $kept
}
puts "post_repair_eco: after the pin buffers and the sizing for capacitance"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators

# 4. Setup endpoints under the margin, by sizing alone
# The margin is the release's setup target of +0.075 ns with 0.025 ns in hand for the routes that follow;
# the first trial, at the repair's 0.05 ns, read +0.082 ns in the estimate and -0.004 ns after routing
repair_timing -setup -setup_margin 0.10 -skip_buffering -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -skip_size_down -verbose

# 5. Hold endpoints under the margin
# The margin is the release's hold target of +0.050 ns with 0.02 ns in hand: the first trial, at 0.05 ns,
# read +0.042 ns after routing
repair_timing -hold -hold_margin 0.07 -setup_margin 0.05 -verbose
legalize_changed $insts_before
puts "post_repair_eco: after the edits, in the estimate"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Route the touched nets again, repair the antennas that remain, finish and extract
lassign [hsr_unroute_touched $insts_before $nets_before] touched_count destroyed
puts "post_repair_eco: $touched_count nets touched, wires taken off $destroyed of them"
global_route -end_incremental -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/${tag}_drc.rpt -verbose 1 -drc_report_iter_step 5]
file delete -force $::env(REPORTS_DIR)/${tag}_drc.rpt
detailed_route {*}$route_args
lassign [hsr_antenna_rounds $route_args $::env(REPORTS_DIR)/${tag}_drc.rpt] violations antenna_passes
check_antennas -report_file $::env(REPORTS_DIR)/${tag}_antennas.log
if {![design_is_routed]} {
  utl::error FLW 945 "post_repair_eco: the edited design has unrouted nets"
}
if {$violations > 0} {
  utl::warn FLW 946 "the edited layout keeps $violations router violations"
} else {
  puts "post_repair_eco: no router violations after $antenna_passes antenna rounds"
}
source $::env(HSR_ROOT)/flow/routed_finish.tcl
hsr_finish_routed post_repair_eco
report_design_area
orfs_write_db $::env(RESULTS_DIR)/${tag}.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/${tag}.sdc
hsr_extract_corners $::env(RESULTS_DIR)/${tag}_after
puts "post_repair_eco: after the edits"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5 -digits 3
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5 -digits 3
}
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# The pass's figures on its extraction: worst setup and hold slack, pins over their slew or capacitance
# limit, nets over the antenna ratio and router violations
proc hsr_worst {min_max} {
  sta::redirect_string_begin
  report_worst_slack -$min_max -digits 4
  set text [sta::redirect_string_end]
  if {![regexp "worst slack $min_max (\\S+)" $text -> value] || ![string is double -strict $value]} {
    utl::error FLW 952 "post_repair_eco: unread worst slack: $text"
  }
  return $value
}
set antenna_nets [regexp -all -line {^Net:} [read [set handle [open $::env(REPORTS_DIR)/${tag}_antennas.log]]]]
close $handle
set figures [dict create setup [hsr_worst max] hold [hsr_worst min] \
  electrical [expr {[llength [hsr_violators -max_slew]] + [llength [hsr_violators -max_capacitance]]}] \
  antenna $antenna_nets router $violations]
set handle [open $::env(RESULTS_DIR)/${tag}_figures.txt w]
puts $handle $figures
close $handle
puts "post_repair_eco: pass $pass figures: $figures"

# Keep the better pass as the stage's result. A pass reroutes every net that it touched, and the routes can
# come out longer than those they replace: on the second candidate's database a second pass of this stage
# read +0.055 ns in the estimate and -0.158 ns after its routes, where the pass before it had ended at
# -0.004 ns. A pass is better with fewer failures (electrical pins, antenna nets, router violations, and
# a negative setup or hold slack), then with the larger of the two slacks' margins to the release's
# targets (+0.075 ns setup, +0.050 ns hold).
proc hsr_failures {figures} {
  dict with figures {
    return [expr {$electrical + $antenna + $router + ($setup < 0) + ($hold < 0)}]
  }
}
proc hsr_margin {figures} {
  dict with figures {
    return [expr {min($setup - 0.075, $hold - 0.050)}]
  }
}
set keep 1
if {$pass == 2} {
  set handle [open $::env(RESULTS_DIR)/5_4_eco_figures.txt]
  set before [string trim [read $handle]]
  close $handle
  if {[hsr_failures $figures] > [hsr_failures $before] ||
      ([hsr_failures $figures] == [hsr_failures $before] && [hsr_margin $figures] <= [hsr_margin $before])} {
    set keep 0
  }
  puts "post_repair_eco: pass 1 $before; pass 2 $figures; the stage keeps pass [expr {$keep ? 2 : 1}]"
}
if {$keep} {
  file copy -force $::env(RESULTS_DIR)/${tag}.odb $::env(RESULTS_DIR)/5_route.odb
  file copy -force $::env(RESULTS_DIR)/${tag}.sdc $::env(RESULTS_DIR)/5_route.sdc
}
