# Global routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Set every layer's reserve, since the placer's reserve of 0.3 is kept in the database
# Detailed routing stalled at 12,000 violations, most of them on Metal2 and Metal3, with the small
# reserves that the gathered lane logic once needed. Freely placed, the block uses a fifth of the
# tracks, so the reserves go back to those that keep Metal2 and Metal3 clear for the detailed router.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
