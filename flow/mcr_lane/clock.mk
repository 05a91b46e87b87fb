# Lane clock tree and timing repair settings

# clock tree
export PRE_CTS_TCL = $(LANE_HOOKS)/clock_prepare.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L

# The flow unsets SDC_FILE before the tree is built, so the repair hook
# finds the constraints under a name of its own. The hook repairs timing
# once the port budgets follow the tree.
export LANE_FLOW_SDC = $(LANE_ROOT)/constraints/mcr_lane.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_HOOKS)/clock_repair.tcl
export LANE_SCAN_ORDER = $(LANE_ROOT)/flow/scripts/scan_order.tcl
export FLOW_HOLD_BUFFERS = $(LANE_ROOT)/flow/scripts/hold_buffers.tcl

# Clock the banks this many ps ahead of the registers at the fast corner,
# to cover most of their 50 ps hold time.
export LANE_BANK_CLOCK_EARLY = 60

# Repair margins. Sign-off reads hold inside the lane 4 to 6 ps worse in
# flat timing at the top than here, on top of the 8 ps uncertainty that
# the constraints already hold.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
