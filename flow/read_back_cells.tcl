# Table read-back selection: each lane's gates in its own channel, the four-lane merge east of the stack
#
# Each lane gates its table entry with its table_read_done register, 64 sg13g2_nand2_1 in the synthesized
# netlist, and 64 sg13g2_nand4_1 merge the four lanes for the CDC's capture registers. Left to the global
# placer, which reads wire length over the SRAMs as if it could be routed there, lane 3's gates went into
# lane 1's channel on the second candidate, and the tree stage's channel stray move then took one of them
# 535 um east; the read-back missed setup by 1.997 ns. Kept in lane 1's channel instead (fourth candidate, rc7,
# commit e427a99), they drew every lane's entry registers across the stack. Here each lane's
# nand2 gates are held at the east end of its own channel, next to its entry registers' way out, and the
# nand4 gates in a band just east of the stack between lane 0's and lane 1's mouths, on the way to the CDC,
# while the other cells are placed; flow/lane_release.tcl frees them for legalization.
source $::env(HSR_ROOT)/flow/lane_channels.tcl
set block [ord::get_db_block]
set channels [lane_channels]
set stack_right [dict get $channels 0 x2]
# Globals: the platform's placement script sources this file inside a procedure
set ::hsr_rb_columns 4
set ::hsr_rb_column_pitch 8.0
set ::hsr_rb_row_height 3.78
set ::hsr_read_back_cells {}

# Return the combinational loads of a register's Q net
proc hsr_gate_loads {register} {
  set loads {}
  foreach iterm [[[$register findITerm Q] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $register && ![[$inst getMaster] isSequential]} {
      lappend loads $inst
    }
  }
  return $loads
}

# Place cells in a block of columns, west of x_east, centred on y_mid, and hold them
proc hsr_hold_block {cells x_east y_mid} {
  set rows [expr {int(ceil([llength $cells] / double($::hsr_rb_columns)))}]
  set index 0
  foreach inst $cells {
    set column [expr {$index % $::hsr_rb_columns}]
    set row [expr {$index / $::hsr_rb_columns}]
    hsr_place_on_grid $inst [expr {$x_east - ($column + 1) * $::hsr_rb_column_pitch}] \
      [expr {$y_mid + ($row - $rows / 2.0) * $::hsr_rb_row_height}] FIRM
    lappend ::hsr_read_back_cells [$inst getName]
    incr index
  }
}

set merge {}
foreach lane [lsort -integer [dict keys $channels]] {
  set register NULL
  foreach inst [$block getInsts] {
    if {[string match "u_lane_$lane.table_read_done*" [$inst getName]]} {
      set register $inst
    }
  }
  if {$register eq "NULL"} {
    utl::error FLW 953 "read_back_cells: lane $lane has no table_read_done register"
  }
  set gates [hsr_gate_loads $register]
  if {[llength $gates] != 64} {
    utl::error FLW 954 "read_back_cells: lane $lane's table_read_done drives [llength $gates] gates, not 64"
  }
  set y_mid [expr {([dict get $channels $lane y1] + [dict get $channels $lane y2]) / 2.0}]
  hsr_hold_block $gates [expr {$stack_right - 4.0}] $y_mid
  foreach gate $gates {
    foreach iterm [[[$gate findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] ne $gate} {
        dict set merge [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
}
if {[dict size $merge] != 64} {
  utl::error FLW 955 "read_back_cells: the lanes' gates drive [dict size $merge] merge gates, not 64"
}
set y_merge [expr {([dict get $channels 0 y1] + [dict get $channels 1 y2]) / 2.0}]
hsr_hold_block [dict values $merge] [expr {$stack_right + 8.0 + $::hsr_rb_columns * $::hsr_rb_column_pitch}] $y_merge
puts [format "read_back_cells: 4 lanes' 64 read-back gates held at their channels' east ends, 64 merge gates east of the stack at y = %.0f um" $y_merge]
