# Timing and electrical repair on a first global route, ahead of the stage's own global route
#
# The detailed router cannot read back the routed wires of this design (DRT-1010, runs/repair_trial.rst),
# and a repair stage that routed the whole design again after repair did not converge (runs/signoff_release.rst).
# So slew, capacitance, setup and hold are repaired here, on the parasitics of a first global route, with
# margins for the step from the global route's estimate to extraction of the routed wires. The stage's own
# global route then routes the repaired netlist in full, with all its congestion iterations, and the detailed
# router routes it once.

# Margins over the estimate of the global route
# On the layout of commit d2676ae, hold was +0.027 ns in the estimate after the tree and -0.099 ns at the
# sign-off of the routed layout; the setup margin is a choice, not a measured step.
set ::hsr_grt_setup_margin 0.15
set ::hsr_grt_hold_margin 0.10

set_propagated_clock [all_clocks]

proc grt_repair_report {label} {
  puts "grt_repair: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators -format end
}

# A first global route for the parasitics; five congestion iterations are enough for an estimate, since
# the netlist is routed again in full below
global_route -congestion_iterations 5 -allow_congestion
estimate_parasitics -global_routing
grt_repair_report "first global route"

# Slew and capacitance with a tenth in hand, then legalize, as the platform flow orders it: repair routes the
# nets that it changes itself, and the nets that legalization moves are routed again incrementally
set ::env(SLEW_MARGIN) 10
set ::env(CAP_MARGIN) 10
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_iterations 2
estimate_parasitics -global_routing
grt_repair_report "after repair_design"

# Setup and hold at both corners with the margins
# The rebuffer chains are not taken out here: with the port cells at their pins, remove_buffers stopped this
# stage twice with signal 11 in the global router's removeNet. The tree stage takes them out.
set ::env(SETUP_SLACK_MARGIN) $::hsr_grt_setup_margin
set ::env(HOLD_SLACK_MARGIN) $::hsr_grt_hold_margin
repair_timing_helper
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_iterations 2
estimate_parasitics -global_routing
grt_repair_report "after repair_timing"

# Tie the new cells to the grid
global_connect
