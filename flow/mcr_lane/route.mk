# Lane routing and final settings

# global route
export PRE_GLOBAL_ROUTE_TCL = $(LANE_HOOKS)/route_prepare.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(LANE_HOOKS)/final_repair.tcl
export POST_FINAL_REPORT_TCL = $(LANE_HOOKS)/final.tcl
