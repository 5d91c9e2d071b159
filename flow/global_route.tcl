# Global routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Set every layer's reserve, since the placer's reserve of 0.3 is kept in the database
# Metal2 to Metal4 keep more for the detailed router, which stalled at 12,000 violations with 0.5, 0.1
# and 0.1 there. Reserves set by region overflowed along the region's edges.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.0

# Keep signal routing off the SRAMs above their pins
# Metal4 runs between the macros' own obstructions, and Metal5 and TopMetal1 carry the SRAM grid, whose
# stripes and vias the router could not clear when nets crossed the stack there. Every lane reaches its
# SRAM pins through its channel's east mouth, so nothing needs to cross a macro.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TABLE_MACRO)} {
    continue
  }
  set box [$inst getBBox]
  foreach layer_name {Metal4 Metal5 TopMetal1} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Put a diode at every input port ahead of global routing
source $::env(HSR_ROOT)/flow/port_diodes.tcl
