# Top routing settings

# global routing resources
export PRE_GLOBAL_ROUTE_TCL = $(MCR_FLOW)/global_route.tcl

# Skip the flow's repair after global routing. Its detailed placement moved
# cells enough that the incremental reroute that followed ran for over 35
# minutes on one thread (run mcr_route_2). Timing is repaired after the
# clock tree, and the last misses by ECO on the routed database.
export SKIP_INCREMENTAL_REPAIR = 1
