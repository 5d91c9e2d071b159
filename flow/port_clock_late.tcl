# Port registers clocked late

# The lanes' ungated control registers on port paths (input_valid, accept, hit_ready and the input
# counters) hang on the deepest leaves of the tree: on the routed layout of the second release candidate
# they were clocked up to 0.547 ns after the mean, against the port skew bound of 0.5 ns. Each port register
# more than late_tolerance after the clock's mean moves its clock pin one level up the tree, onto the
# input net of its leaf buffer, where that net has room under the fanout limit. This runs at the end of the
# tree stage, after the SRAM clock taps and the repair: run ahead of them, it left the hit group's furthest
# register 0.394 ns after the mean at the end of the stage, against 0.301 ns run after them.
set late_tolerance 0.25
set max_fanout 8
estimate_parasitics -placement
set clock_mean [hsr_mean [lmap pin [all_registers -clock clk -clock_pins -edge_triggered] {hsr_late $pin}]]
set lifted 0
# A register that is still late after one move goes up again in the next pass
for {set pass 1} {$pass <= 3} {incr pass} {
  set moves $lifted
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[regexp {^(clk|ring_clk|rst_n|ring_rst_n|scan_en|test_mode|scan_in.*|scan_out.*|ring_.*)$} $name]} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells -flat]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells -flat]
    }
    foreach cell $cells {
      set cell_name [get_full_name $cell]
      if {$cell_name eq ""} {
        continue
      }
      set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $cell_name]]
      if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock] ||
          ![[$inst getMaster] isSequential]} {
        continue
      }
      set pin [get_pins $cell_name/CLK]
      if {[hsr_late $pin] - $clock_mean <= $late_tolerance} {
        continue
      }
      set leaf_net [[$inst findITerm CLK] getNet]
      set leaf [$leaf_net getFirstOutput]
      if {$leaf eq "NULL" || ![regexp {^sg13g2_buf_} [[[$leaf getInst] getMaster] getName]]} {
        continue
      }
      set above [[[$leaf getInst] findITerm A] getNet]
      if {[llength [$above getBTerms]] || [llength [$above getITerms]] - 1 >= $max_fanout} {
        continue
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
  if {$lifted == $moves} {
    break
  }
}
puts "port_clock: $lifted late port registers moved one tree level up"
