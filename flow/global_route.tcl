# Wire parasitics at each corner as the sign-off extracts them, for the repairs on the global routes
source $::env(HSR_ROOT)/flow/corner_rc.tcl
hsr_corner_rc

# Global routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Set every layer's reserve, since the placer's reserve of 0.3 is kept in the database
# Metal2 and Metal4 keep more for the detailed router, which stalled at 12,000 violations with 0.5, 0.1
# and 0.1 there. Every lane's wiring leaves its channel through the east mouth on Metal3 and Metal5, and
# a reserve of 0.3 on Metal3 left 136 edges overflowed at lane 2's mouth, and 0.15 left 67. A mouth 172 um
# wide has about 760 horizontal tracks on Metal3 and Metal5, and 767 nets crossed lane 2's there. Reserves
# set by region overflowed along the region's edges.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.0

# Keep signal routing off the SRAMs on Metal4 and Metal5 and off the TopMetal1 strap columns
# (flow/routing_obstructions.tcl says why)
source $::env(HSR_ROOT)/flow/routing_obstructions.tcl
hsr_routing_obstructions global_route
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Take the clock tree's non-default rules off its nets
# Global routing turned them off one net at a time where it met congestion and started its iterations
# again each time, so that it did not finish.
set rules 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rules
  }
}
puts "global_route: non-default rules taken off $rules nets"

# Let the stage's later incremental global routes pass congestion on too
# The first global route takes -allow_congestion from GLOBAL_ROUTE_ARGS, but the incremental routes after
# it take no arguments from the flow's settings and stop on the overflow that the first one passed on.
if {[llength [info commands ::hsr_global_route]] == 0} {
  rename ::global_route ::hsr_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::hsr_global_route {*}$args]
  }
}

# Put a diode at every input port ahead of global routing
source $::env(HSR_ROOT)/flow/port_diodes.tcl

# Repair slew, capacitance, setup and hold on a first global route
source $::env(HSR_ROOT)/flow/grt_repair.tcl
