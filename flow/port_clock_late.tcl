# Port registers clocked late

# The lanes' ungated control registers on port paths (input_valid, accept, hit_ready and the input
# counters) hang on the deepest leaves of the tree: on the routed layout of the second release candidate
# they were clocked up to 0.547 ns after the mean, against the port skew bound of 0.5 ns. Each port register
# more than late_tolerance after the clock's mean moves its clock pin up the tree, a level at a time onto the
# input net of its leaf buffer, where that net has room under the fanout limit. This runs at the end of the
# tree stage, after the SRAM clock taps and the repair, and reads the port registers with
# hsr_port_registers of flow/port_clock.tcl.
set late_tolerance 0.25
set max_fanout 8
estimate_parasitics -placement
set clock_mean [hsr_mean [lmap pin [all_registers -clock clk -clock_pins -edge_triggered] {hsr_late $pin}]]
set max_levels 3
set lifted 0

# Take the latest first, since they share the room on the nets above, and move each up until it is within
# the tolerance
set late {}
dict for {cell_name inst} [hsr_port_registers] {
  set arrival [hsr_late [get_pins $cell_name/CLK]]
  if {$arrival - $clock_mean > $late_tolerance} {
    lappend late [list $arrival $cell_name $inst]
  }
}
foreach entry [lsort -real -decreasing -index 0 $late] {
  lassign $entry arrival cell_name inst
  set pin [get_pins $cell_name/CLK]
  for {set level 0} {$level < $max_levels && [hsr_late $pin] - $clock_mean > $late_tolerance} {incr level} {
    set leaf_net [[$inst findITerm CLK] getNet]
    set leaf [$leaf_net getFirstOutput]
    if {$leaf eq "NULL" || ![regexp {^sg13g2_buf_} [[[$leaf getInst] getMaster] getName]]} {
      break
    }
    set above [[[$leaf getInst] findITerm A] getNet]
    if {[llength [$above getBTerms]] || [llength [$above getITerms]] - 1 >= $max_fanout} {
      break
    }
    set before [hsr_late $pin]
    disconnect_pin [$leaf_net getName] $pin
    connect_pin [$above getName] $pin
    estimate_parasitics -placement
    incr lifted
    puts [format "port_clock: %s %.3f ns after the mean, moved from %s to %s, now %.3f ns" $cell_name \
      [expr {$before - $clock_mean}] [$leaf_net getName] [$above getName] [expr {[hsr_late $pin] - $clock_mean}]]
  }
}
puts "port_clock: $lifted moves of late port registers up the tree"
