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
set max_slew 0.40
set lifted 0
set undone 0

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
    # Undo a move that leaves the register's clock pin over max_slew in the estimate: on the fourth
    # candidate a move put u_lane_3.input_close on a net where this estimate read 0.492 ns at its clock
    # pin, and the routed layout broke the clock slew limit there (151.97 ps against 150 ps at the typical
    # corner), while the next highest moved register in the estimate (u_lane_2.count_discard_word,
    # 0.343 ns) routed within it. The estimate reads long clock wires pessimistically: the net's other
    # pins, buffer inputs on the upper levels, read up to 0.55 ns and are not judged. A register left
    # where it is stays within the late tolerance's reach of the port skew bound: u_lane_3.input_close was
    # 0.277 ns after the mean before its move.
    set pin_slew [get_property $pin slew_max]
    if {$pin_slew > $max_slew} {
      disconnect_pin [$above getName] $pin
      connect_pin [$leaf_net getName] $pin
      estimate_parasitics -placement
      incr undone
      puts [format "port_clock: %s %.3f ns after the mean, not moved to %s, where its clock pin would read %.3f ns of slew" \
        $cell_name [expr {$before - $clock_mean}] [$above getName] $pin_slew]
      break
    }
    incr lifted
    puts [format "port_clock: %s %.3f ns after the mean, moved from %s to %s, now %.3f ns" $cell_name \
      [expr {$before - $clock_mean}] [$leaf_net getName] [$above getName] [expr {[hsr_late $pin] - $clock_mean}]]
  }
}
puts "port_clock: $lifted moves of late port registers up the tree, $undone undone for their slew"
