# Lane routing and final settings

# final report
export POST_FINAL_REPORT_TCL = $(LANE_HOOKS)/final.tcl
