# Routing settings

export PRE_GLOBAL_ROUTE_TCL = $(HSR_ROOT)/flow/global_route.tcl
# Pass on what overflow twenty extra iterations leave, at the lanes' channel mouths, to the detailed router
export GLOBAL_ROUTE_ARGS = -congestion_iterations 20 -congestion_report_iter_step 10 -allow_congestion -verbose
export POST_GLOBAL_ROUTE_TCL = $(HSR_ROOT)/flow/congestion_picture.tcl
export HSR_PICTURE_DIR = $(WORK_HOME)/pictures
