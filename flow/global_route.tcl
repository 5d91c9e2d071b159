# Global routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Set every layer's reserve, since the placer's reserve of 0.3 is kept in the database
# The lanes' buses leave their channels through the SRAM channel mouths on Metal3 and Metal5, and
# the router halves Metal5 over the SRAMs, whose grid stripes it takes for fat vias. Across the SRAM
# stack and its mouths the lower layers keep small reserves, as global routing needs there.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.0

# Reserve more in the logic east of the stack, where detailed routing needs room around the cell pins
# With the small reserves everywhere, detailed routing stalled at 12,000 violations on Metal2 to
# Metal5, and with 0.65, 0.5 and 0.15 everywhere global routing overflowed at the channel mouths.
# Each region reduction comes on top of the layer's own, so Metal2 keeps about 0.35 of its tracks,
# Metal3 about 0.5 and the layers above about 0.85. The region stops short of the south and north
# edges, where the sector and ring pins need every vertical track: with it reaching the edge, about
# 40 edges along the sector pins stayed overflowed.
set block [ord::get_db_block]
set stack_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set stack_east [expr {max($stack_east, [[$inst getBBox] xMax])}]
  }
}
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set edge_band 30.0
set region [list [expr {$stack_east / double($units) + 100.0}] [expr {[$die yMin] / double($units) + $edge_band}] \
  [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units) - $edge_band}]]
puts "global_route: logic region $region"
foreach {layer reduction} {Metal2 0.3 Metal3 0.45 Metal4 0.05 Metal5 0.15 TopMetal1 0.15} {
  set_global_routing_region_adjustment $region -layer $layer -adjustment $reduction
}
