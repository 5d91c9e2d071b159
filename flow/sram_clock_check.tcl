# Table SRAM clock advance, read again at the end of the tree stage

# The taps are chosen before the reset trees, the channel strays and the repair, and those steps moved the
# advance by up to 0.19 ns in trials (lane 0 from 0.481 to 0.357 ns). Each lane outside the window is set
# again here: a short advance moves the head of its driver chain one tree level up, and a long one gets
# buffers ahead of the driver.
set advance 0.5
set window 0.05
set trim_cell sg13g2_buf_2
set max_trim 6
set max_fanout 8
set block [ord::get_db_block]

# Read the advance as the clock report does, on edge-triggered registers and midway between early and
# late. With both corners loaded, the early arrival is the fast corner's, so midway is taken as the slow
# corner's late arrival less its 5% derate.
proc hsr_midway {pin} {
  return [expr {[get_property $pin arrival_max_rise] / 1.05}]
}

proc hsr_lane_advance {lane} {
  set times {}
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    if {[string match "u_lane_$lane.*" $name] && ![string match "*u_bank_*" $name]} {
      lappend times [hsr_midway $pin]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  return [expr {$mean - [hsr_midway [get_pins u_lane_$lane.u_bank_0.u_macro/A_CLK]]}]
}

# Legalize and estimate again after an edit: read before legalization, a trial's advance came out up to
# 0.11 ns off the figure read after it
proc hsr_settle {} {
  detailed_placement
  estimate_parasitics -placement
}

proc hsr_trim_ahead {iterm cell name} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  set buffer [sta::sta_to_db_inst [insert_buffer -load_pins $pin -buffer_cell $cell \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net]]
  [[$buffer findITerm X] getNet] setSigType CLOCK
  hsr_settle
  return $buffer
}

hsr_settle
# Lanes share tap nets, so a change on one moves the others: go over all four until none changes
for {set pass 1} {$pass <= 3} {incr pass} {
  set changes 0
  foreach lane {0 1 2 3} {
    set driver [$block findInst sram_clock_buffer_$lane]
    set before [hsr_lane_advance $lane]
    set offset $before
    set moved 0
    set trimmed 0

    # Find the head of the chain: the driver, or the first trim buffer ahead of it
    set head $driver
    while {1} {
      set source [[[$head findITerm A] getNet] getFirstOutput]
      if {$source eq "NULL" || ![string match sram_clock_trim* [[$source getInst] getName]]} {
        break
      }
      set head [$source getInst]
    }

    # Short: hang the head one level up, then trim back
    if {$offset < $advance - $window} {
      set tap [[$head findITerm A] getNet]
      set parent [$tap getFirstOutput]
      if {$parent ne "NULL" && [regexp {^sg13g2_buf_} [[[$parent getInst] getMaster] getName]]} {
        set above [[[$parent getInst] findITerm A] getNet]
        if {[llength [$above getBTerms]] == 0 && [llength [$above getITerms]] - 1 < $max_fanout} {
          # Reconnect through the timer, so that the estimate follows the change
          set head_pin [get_pins "[$head getName]/A"]
          disconnect_pin [$tap getName] $head_pin
          connect_pin [$above getName] $head_pin
          hsr_settle
          set offset [hsr_lane_advance $lane]
          set moved 1
        }
      }
    }

    # Long: buffers ahead of the driver
    while {$offset > $advance + $window && $trimmed < $max_trim} {
      hsr_trim_ahead [$driver findITerm A] $trim_cell sram_clock_trim_$lane
      incr trimmed
      set offset [hsr_lane_advance $lane]
    }
    if {$moved || $trimmed} {
      incr changes
    }
    puts [format "sram_clock_check: pass $pass, lane %d advance %.3f ns, now %.3f ns (%s, %d trim buffers added)" \
      $lane $before $offset [expr {$moved ? "moved up a level" : "tap kept"}] $trimmed]
    if {$offset < $advance - 2 * $window || $offset > $advance + 2 * $window} {
      utl::warn FLW 959 "sram_clock_check: lane $lane advance [format %.3f $offset] ns is outside [expr {$advance - 2 * $window}] to [expr {$advance + 2 * $window}] ns"
    }
  }
  if {$changes == 0} {
    break
  }
}
