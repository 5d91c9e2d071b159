# Floorplan settings

export HSR_OUTLINE ?= $(HSR_ROOT)/flow/outline.mk
-include $(HSR_OUTLINE)
export REMOVE_ABC_BUFFERS = 1
# Route signals from Metal2 up and leave Metal1 to the cells' pins and rails
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
# Lay the routing tracks on the cells' grid and TopMetal1 at its width plus spacing
export MAKE_TRACKS = $(HSR_ROOT)/flow/make_tracks.tcl
export POST_FLOORPLAN_TCL = $(HSR_ROOT)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(HSR_ROOT)/flow/macro_place.tcl
export PDN_TCL = $(HSR_ROOT)/flow/pdn.tcl
