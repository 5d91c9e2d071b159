# Lane and unit registers released

# Free the registers that flow/lane_registers.tcl, flow/unit_registers.tcl and flow/sector_row.tcl held, so
# that legalization can move them
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [regexp {^(u_lane_[0-9]+|u_ring|u_cdc|u_status|u_fifo_[0-9]+|u_road_[0-9]+|u_merge|u_crossbar)\.} [$inst getName]] && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "lane_release: $released lane, ring, CDC, status, FIFO, road buffer, merge and crossbar registers released"

# Free the table read-back gates that flow/read_back_cells.tcl held, ahead of the port buffers: after them,
# on the first run with them (rc9), the port buffer loop below freed them and counted 1,346 port buffers
# where the run without them (rc7) counted 1,026
set released 0
if {[info exists ::hsr_read_back_cells]} {
  foreach name $::hsr_read_back_cells {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 956 "lane_release: read-back gate $name is not in the design"
    }
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      incr released
    }
  }
}
puts "lane_release: $released table read-back gates released"

# Free the port buffers that flow/port_cells.tcl held at their pins
set released 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
      incr released
    }
  }
}
puts "lane_release: $released port buffers released"

# Tie the cells added since the power grid to its nets
global_connect
