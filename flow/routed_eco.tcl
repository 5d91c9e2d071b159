# Engineering change on a routed database: the steps of the repair stage (flow/post_route_repair.tcl) and of
# the edits after it (flow/post_repair_eco.tcl)
#
# Each caller snapshots the cells and nets before its edits, legalizes only what the edits moved, added or
# resized, takes the wires off every touched net for the incremental global and detailed routes, repairs
# the antennas that remain with diodes and the router's incremental pass, and extracts the result at both
# corners.

# Check the TopMetal1 tracks and set the routing stage's global routing settings, which the database does
# not keep (flow/global_route.tcl), with TopMetal1 given the same margin as Metal4.
# TopMetal1's tracks must stand at the layer's own pitch, as the floorplan lays them (flow/make_tracks.tcl):
# on a layout whose TopMetal1 tracks stood 2.28 um apart, a trial of the repair stage left 1,285 violations
# after nine passes, nearly all TopMetal1 spacing and shorts 0.64 um wide between two rerouted nets.
proc hsr_routed_settings {} {
  set block [ord::get_db_block]
  set top_grid [$block findTrackGrid [[ord::get_db_tech] findLayer TopMetal1]]
  set top_x [expr {$top_grid eq "NULL" ? {} : [$top_grid getGridX]}]
  if {[llength $top_x] < 2 || [lindex $top_x 1] - [lindex $top_x 0] != round(3.28 * [$block getDbUnitsPerMicron])} {
    utl::error FLW 936 "TopMetal1's tracks are not laid at 3.28 um; the floorplan's track script was not run"
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach {layer adjustment} {Metal2 0.65 Metal3 0.05 Metal4 0.15 Metal5 0.0 TopMetal1 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Each cell's master, place and orientation, and each net's pins, to find what the stage touched
proc inst_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}
proc net_state {} {
  set state {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set state [$net getName] [lsort $terms]
  }
  return $state
}

# Legalize only the cells that the stage moved, added or resized: every other placed cell is locked
# meanwhile, so that legalization does not push the neighbours of a new buffer off their routed pins
proc legalize_changed {insts_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $insts_before $name]} {
      continue
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict get $insts_before $name] eq $now} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Take the wires off the nets of every new, resized or moved cell, and off every net whose pins changed;
# return the number of touched nets and of those whose wires were taken off
proc hsr_unroute_touched {insts_before nets_before} {
  set block [ord::get_db_block]
  set insts_after [inst_state]
  set nets_after [net_state]
  set touched {}
  dict for {name state} $insts_after {
    if {[dict exists $insts_before $name] && [dict get $insts_before $name] eq $state} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  dict for {name terms} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $terms} {
      dict set touched $name 1
    }
  }
  set destroyed 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return [list [dict size $touched] $destroyed]
}

# The router's violations in its last report
proc hsr_router_violations {report} {
  if {![file exists $report]} {
    utl::error FLW 934 "the detailed router wrote no violation report ($report)"
  }
  set handle [open $report]
  set count [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $count
}

# Antennas that remain, with diodes and the router's incremental pass, up to five rounds; return the
# router's violations after them and the number of rounds. The global router's incremental route of the
# diodes' nets must be allowed to pass congestion on, or it marks their guides congested and the detailed
# router refuses them (DRT-0352, which stopped the first version of the repair stage). Antenna repair runs
# only on a clean route: on top of the router's own violations it would only add to them. Three rounds
# left one net over the ratio on the layout of commit 748db85 (175, 9, 1 and 1 nets before each round);
# each round costs the router's first passes again, about eight minutes.
proc hsr_antenna_rounds {route_args report} {
  set violations [hsr_router_violations $report]
  set antenna_passes 0
  if {$violations > 0} {
    utl::warn FLW 935 "antenna repair skipped: the router left $violations violations"
  } else {
    while {[check_antennas] && $antenna_passes < 5} {
      repair_antennas -allow_congestion -ratio_margin 10
      file delete -force $report
      detailed_route {*}$route_args
      incr antenna_passes
    }
    set violations [hsr_router_violations $report]
  }
  return [list $violations $antenna_passes]
}

# Extract the routed database at each corner's capacitance, write {prefix}_{corner}.spef and read them back.
# The kit's extraction rules are nominal only; each corner takes 12% more capacitance at the slow corner and
# 12% less at the fast one, with the resistance unchanged, as the sign-off reads its corners. adjust_rc
# scales the extracted values themselves, not the last adjustment: a first trial that took each factor
# relative to the one before wrote the fast corner at 0.79 of the nominal capacitance.
proc hsr_extract_corners {prefix} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  foreach corner $::env(CORNERS) {
    set scale [dict get {slow 1.12 fast 0.88} $corner]
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
    write_spef ${prefix}_$corner.spef
    puts "hsr_extract_corners: $corner corner, capacitance scaled by $scale"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}
