# Clock inputs and port register clocks

# The tree builder puts each clock's root buffer at the centre of its sinks, up to 930 um from the clock
# pin, so that the pin drives that wire. A sg13g2_buf_16 at the pin drives it instead.
source $::env(HSR_ROOT)/flow/pin_site.tcl
set block [ord::get_db_block]
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_16]
foreach clock {clk ring_clk} {
  set bterm [$block findBTerm $clock]
  lassign [hsr_pin_site $bterm [ord::dbu_to_microns [$clock_buffer getWidth]]] x y
  set buffer [sta::sta_to_db_inst [insert_buffer -net $clock -buffer_cell sg13g2_buf_16 -location [list $x $y] \
    -buffer_name clock_input_$clock -net_name clock_input_${clock}_net]]
  set net [[$buffer findITerm X] getNet]
  $net setSigType CLOCK
  puts "port_clock: [$buffer getName] at ([format %.1f $x], [format %.1f $y]) um drives [llength [$net getITerms]] pins"
}

# Port registers behind a clock gate
#
# A gated branch has fewer buffer levels than the ungated tree, and the tree builder balances the two only
# coarsely: each lane's input word registers, behind the lane's input clock gate, came out 0.40 to 0.47 ns
# ahead of the mean register arrival after the tree, and 0.57 ns ahead on the routed layout of release 1.0,
# against the port skew bound of 0.5 ns. Each clock gate whose port registers are on average more than
# the tolerance ahead of the clock's mean gets buffers ahead of its clock pin until they are not.
set tolerance 0.10
set max_buffers 10
set delay_cell sg13g2_buf_2

proc hsr_late {pin} {
  return [get_property $pin arrival_max_rise]
}

proc hsr_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Return the clock gate above a register's clock pin, through buffers, or NULL
proc hsr_clock_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?lgcp_} $master]} {
      return $inst
    }
    if {![regexp {^sg13g2_buf_} $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

estimate_parasitics -placement
set clock_registers [all_registers -clock clk -clock_pins -edge_triggered]
set clock_mean [hsr_mean [lmap pin $clock_registers {hsr_late $pin}]]

# Return the core clock's port registers once each, as a dictionary of name and instance
proc hsr_port_registers {} {
  set registers {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[regexp {^(clk|ring_clk|rst_n|ring_rst_n|scan_en|test_mode|scan_in.*|scan_out.*|ring_.*)$} [get_full_name $port]]} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells -flat]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells -flat]
    }
    foreach cell $cells {
      # Skip the top level, which stands for a port at the other end of a path
      set name [get_full_name $cell]
      if {$name eq "" || [dict exists $registers $name]} {
        continue
      }
      # The database keeps the brackets of bus register names escaped
      set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
      if {$inst eq "NULL"} {
        utl::error FLW 957 "port_clock: $name is not in the database"
      }
      if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} {
        continue
      }
      dict set registers $name $inst
    }
  }
  return $registers
}

# Group the port registers by their clock gate
set gated {}
dict for {name inst} [hsr_port_registers] {
  set gate [hsr_clock_gate [$inst findITerm CLK]]
  if {$gate ne "NULL"} {
    dict set gated [$gate getName] $name 1
  }
}

# Bring the table read-back registers level with the latest lane register that launches into them
# Their data is the SRAM's read word through the lane's read-back selection, launched by the lanes'
# table_read_done and entry registers, which the tree clocks late. In a trial their gate's branch came out
# 0.58 ns ahead of the mean and 0.72 ns ahead of that launch after routing, and the read-back missed setup
# by 1.85 ns. Brought to the mean instead, on the layout of the second release candidate, the branch read
# 0.353 ns ahead of the mean and 0.714 ns ahead of lane 3's table_read_done after routing, and the
# read-back missed setup by 0.234 ns after the first repair round. Their target is therefore the latest
# of the four table_read_done registers, not the mean. Their own data goes to the ring clock only, under a
# maximum delay that ignores clock latency (constraints/hsr.sdc), so the later capture costs no path out of
# them. Hold into them is repaired with every other path.
#
# The target stops at 0.25 ns after the mean, the late bound of flow/port_clock_late.tcl, because the
# sign-off counts these registers as port registers. On run rc10 the branch was aimed at 0.638 ns and
# came out 0.545 ns after the port registers' mean when routed, over the 0.5 ns bound, while its worst
# setup slack was +1.113 ns.
set read_back_limit 0.25
set read_back_targets [lmap lane {0 1 2 3} {hsr_late [get_pins u_lane_$lane.table_read_done*/CLK]}]
set read_back_target [expr {min([tcl::mathfunc::max {*}$read_back_targets] - $clock_mean, $read_back_limit)}]
set targets {}
foreach cell [get_cells u_cdc.ring_table_rdata*] {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [get_full_name $cell]]]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set gate [hsr_clock_gate [$inst findITerm CLK]]
  if {$gate eq "NULL"} {
    utl::error FLW 958 "port_clock: [get_full_name $cell] has no clock gate"
  }
  dict set gated [$gate getName] [get_full_name $cell] 1
  dict set targets [$gate getName] $read_back_target
}
puts [format "port_clock: table read-back target %.3f ns from the clock's mean (table_read_done at %s ns)" \
  $read_back_target [join [lmap value $read_back_targets {format %.3f $value}] ", "]]

# Delay each early gate
set inserted 0
dict for {gate_name registers} $gated {
  set gate [$block findInst $gate_name]
  set pins [lmap name [dict keys $registers] {get_pins $name/CLK}]
  set before [expr {[hsr_mean [lmap pin $pins {hsr_late $pin}]] - $clock_mean}]
  set offset $before
  set target [expr {[dict exists $targets $gate_name] ? [dict get $targets $gate_name] : 0.0}]
  set count 0
  while {$offset < $target - $tolerance && $count < $max_buffers} {
    incr count
    incr inserted
    lassign [$gate getLocation] x y
    set buffer [sta::sta_to_db_inst [insert_buffer -load_pins [get_pins $gate_name/CLK] -buffer_cell $delay_cell \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name port_clock_delay -net_name port_clock_delay_net]]
    [[$buffer findITerm X] getNet] setSigType CLOCK
    estimate_parasitics -placement
    set offset [expr {[hsr_mean [lmap pin $pins {hsr_late $pin}]] - $clock_mean}]
  }
  puts [format "port_clock: %s, %d registers %.3f ns from the clock's mean (%.3f ns), target %.3f ns, %d buffers ahead of its clock pin, now %.3f ns" \
    $gate_name [llength $pins] $before $clock_mean $target $count $offset]
}
