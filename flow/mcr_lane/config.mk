# Lane partition flow settings

LANE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LANE_HOOKS := $(LANE_ROOT)/flow/mcr_lane

export DESIGN_NAME = mcr_lane
export DESIGN_NICKNAME = mcr_lane
export PLATFORM = asap7

# sources
LANE_RTL ?= $(sort $(wildcard $(LANE_ROOT)/rtl/lane/*.sv))
ifeq ($(strip $(LANE_RTL)),)
  $(error no lane RTL: rtl/lane/*.sv is empty and LANE_RTL is not set)
endif
export VERILOG_FILES = $(LANE_ROOT)/rtl/common/mcr_pkg.sv \
                       $(LANE_ROOT)/rtl/common/clock_gate.sv \
                       $(LANE_ROOT)/rtl/common/sram_2p.sv \
                       $(LANE_RTL)
export SDC_FILE = $(LANE_ROOT)/constraints/mcr_lane.sdc

# bank macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 937.5

# The flow reads the constraints in mode flow, with scan_en free, so that
# timing repair fixes hold on the shift paths too.
export MCR_FLOW_MODE = flow

# Scan: every flop but the synchronizers becomes a scan flop after the
# floorplan, and the chains are stitched by location after global placement.
export POST_FLOORPLAN_TCL = $(LANE_ROOT)/flow/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(LANE_ROOT)/flow/scripts/scan_stitch.tcl

# Floorplan and placement, then the later stages, each kept apart so that
# a change there does not repeat the stages before it.
include $(LANE_HOOKS)/layout.mk
include $(LANE_HOOKS)/clock.mk
include $(LANE_HOOKS)/route.mk
