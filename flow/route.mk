# Routing settings

export PRE_GLOBAL_ROUTE_TCL = $(HSR_ROOT)/flow/global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 20 -congestion_report_iter_step 10 -verbose
# Pass on what overflow twenty extra iterations leave, at the lanes' channel mouths, to the detailed router
export ALLOW_CONGESTION = 1
export POST_GLOBAL_ROUTE_TCL = $(HSR_ROOT)/flow/congestion_picture.tcl
export HSR_PICTURE_DIR = $(WORK_HOME)/pictures
