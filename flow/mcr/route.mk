# Top routing settings

# global routing resources
export PRE_GLOBAL_ROUTE_TCL = $(MCR_FLOW)/global_route.tcl

# The flow repairs slew and timing after global routing, where the
# broadcast wires to the four lanes are first known; global_route.tcl sets
# the slew margin. The last misses are repaired by ECO on the routed
# database.
export SKIP_INCREMENTAL_REPAIR = 0
