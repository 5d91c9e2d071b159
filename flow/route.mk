# Routing settings

export PRE_GLOBAL_ROUTE_TCL = $(HSR_ROOT)/flow/global_route.tcl
# Pass on what overflow twenty extra iterations leave, at the lanes' channel mouths, to the detailed router
export GLOBAL_ROUTE_ARGS = -congestion_iterations 20 -congestion_report_iter_step 10 -allow_congestion -verbose
# The platform flow's repair after global routing is replaced by flow/grt_repair.tcl, which repairs on a first
# global route ahead of the stage's own full one: the platform's incremental global routes after repair met
# the congestion at the channel mouths and ran for over twenty minutes on one thread each
export SKIP_INCREMENTAL_REPAIR = 1
# Antenna repair runs on the global routes in flow/post_global_route.tcl, where it can be told to pass
# congestion on; the detailed routing stage's own antenna repair would need the router to read its wires back
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_GLOBAL_ROUTE_TCL = $(HSR_ROOT)/flow/post_global_route.tcl
export HSR_PICTURE_DIR = $(WORK_HOME)/pictures
