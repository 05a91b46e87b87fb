# Top routing settings

# global routing resources
export PRE_GLOBAL_ROUTE_TCL = $(MCR_FLOW)/global_route.tcl
