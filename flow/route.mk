# Routing settings

export PRE_GLOBAL_ROUTE_TCL = $(HSR_ROOT)/flow/global_route.tcl
# Pass on what overflow twenty extra iterations leave, at the lanes' channel mouths, to the detailed router
export GLOBAL_ROUTE_ARGS = -congestion_iterations 20 -congestion_report_iter_step 10 -allow_congestion -verbose
# Repair after detailed routing rather than here, where each incremental global route met the congestion
# at the channel mouths and ran for over twenty minutes on one thread
export SKIP_INCREMENTAL_REPAIR = 1
# Antenna repair likewise runs in the repair stage only (flow/post_route_repair.tcl), together with the timing
# repair's routing: in this stage its incremental global route of the jumpers met the same congestion and was
# still running after 25 minutes, and the detailed routing stage's own antenna repair would route the design
# once more and cannot be told to pass congestion on
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_GLOBAL_ROUTE_TCL = $(HSR_ROOT)/flow/congestion_picture.tcl
export HSR_PICTURE_DIR = $(WORK_HOME)/pictures
