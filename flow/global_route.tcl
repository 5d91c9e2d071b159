# Global routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Set every layer's reserve, since the placer's reserve of 0.3 is kept in the database
# The lanes' buses leave their channels through the SRAM channel mouths on Metal3 and Metal5, and
# the router halves Metal5 over the SRAMs, whose grid stripes it takes for fat vias, so Metal5 and
# TopMetal1 keep no reserve. Metal2 to Metal4 keep more for the detailed router, which stalled at
# 12,000 violations with 0.5, 0.1 and 0.1 there. Reserves of 0.5 on Metal3 and 0.15 on Metal5
# overflowed at the channel mouths, and reserves set by region overflowed along the region's edges.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.0
