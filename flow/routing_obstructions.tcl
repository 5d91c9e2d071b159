# Routing obstructions over the SRAMs and the TopMetal1 strap columns
#
# Created by the global routing stage (flow/global_route.tcl) and again by a repair round whose input is a
# finished database, from which flow/routed_finish.tcl took them out. The prefix names the caller in the log.
proc hsr_routing_obstructions {prefix} {
  # Keep signal routing off the SRAMs on Metal4 and Metal5
  # Metal4 runs between the macros' own obstructions and Metal5 carries the SRAM grid, whose stripes and
  # vias the router could not clear when nets crossed the stack there. Each lane reaches its SRAM pins
  # through its channel's east mouth. Nets that join cells in two lanes' channels, such as the table
  # write data that one register drives into all eight SRAMs, cross the macros on TopMetal1 alone.
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TABLE_MACRO)} {
      continue
    }
    set box [$inst getBBox]
    foreach layer_name {Metal4 Metal5} {
      odb::dbObstruction_create $block [$tech findLayer $layer_name] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }

  # Keep signal routing off the TopMetal1 strap columns, one spacing clear of each strap
  set top_layer [$tech findLayer TopMetal1]
  set clearance [$top_layer getSpacing]
  set columns 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $top_layer || [$wire getDY] <= [$wire getDX]} {
          continue
        }
        odb::dbObstruction_create $block $top_layer [expr {[$wire xMin] - $clearance}] [$wire yMin] \
          [expr {[$wire xMax] + $clearance}] [$wire yMax]
        incr columns
      }
    }
  }
  puts "$prefix: $columns TopMetal1 strap columns kept clear"
}
