# Placement settings

export PLACE_DENSITY = 0.42
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
# Sector row under the south pins (flow/sector_row.tcl): none or grant
export HSR_SECTOR_ROW ?= grant
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HSR_ROOT)/flow/first_placement.tcl
export PRE_IO_PLACEMENT_TCL = $(HSR_ROOT)/flow/pins.tcl
export HSR_PIN_ORDER = $(HSR_ROOT)/flow/pin_order.cfg
export POST_GLOBAL_PLACE_TCL = $(HSR_ROOT)/flow/lane_release.tcl
export POST_DETAIL_PLACE_TCL = $(HSR_ROOT)/flow/connect_supplies.tcl
# Port buffers and port registers held at their pins through the second global placement
export PRE_GLOBAL_PLACE_TCL = $(HSR_ROOT)/flow/port_cells.tcl
export DONT_BUFFER_PORTS = 1
