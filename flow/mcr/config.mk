# Carmona-MCR top level

export DESIGN_NAME = mcr
export DESIGN_NICKNAME = mcr
export PLATFORM = asap7

MCR_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MCR_FLOW = $(MCR_ROOT)/flow/mcr
MCR_BUILD ?= $(MCR_ROOT)/build/mcr
MCR_LANE_VIEWS ?= $(MCR_BUILD)/lane_views
MCR_MACRO_DIR = $(PLATFORM_DIR)/lef

# sources
MCR_VERILOG_FILES ?= $(MCR_ROOT)/rtl/common/mcr_pkg.sv \
  $(filter-out %/mcr_pkg.sv,$(wildcard $(MCR_ROOT)/rtl/common/*.sv)) \
  $(wildcard $(MCR_ROOT)/rtl/top/*.sv) \
  $(MCR_LANE_VIEWS)/mcr_lane_blackbox.sv
export VERILOG_FILES = $(MCR_VERILOG_FILES)
export SDC_FILE = $(MCR_ROOT)/constraints/mcr.sdc

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = mcr_lane
export SYNTH_HIERARCHICAL = 0
export CORNER = WC
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 937.5

# The stock adder map gives ripple chains of full adders, 118 ps too slow in
# the fill master's brick index, so adders are left to ABC.
export ADDER_MAP_FILE :=
export ASAP7_USE_VT = LVT RVT SLVT

# macros: the store SRAMs and the hardened lane
export ADDITIONAL_LEFS = $(MCR_MACRO_DIR)/fakeregfile_128x64.lef \
  $(MCR_LANE_VIEWS)/mcr_lane.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeregfile_128x64.lib \
  $(MCR_LANE_VIEWS)/mcr_lane_slow.lib
export GDS_ALLOW_EMPTY = fakeregfile.*|mcr_lane

# corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LIB_DIR)/fakeregfile_128x64.lib \
  $(MCR_LANE_VIEWS)/mcr_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LIB_DIR)/fakeregfile_128x64.lib \
  $(MCR_LANE_VIEWS)/mcr_lane_fast.lib

# Outline from the lane abstract, the store macro and the top's cell area.
# The cell area is the routed one of run mcr_route_12 (3,647 um2), hold and
# repair cells included, since utilization counts them; sized from the area
# after the tree (3,423 um2, run mcr_cts_2), that run came out at 57.40%.
# Only the pin strips' width follows it. outline.py prints the derivation
# with --report.
MCR_CELL_AREA_UM2 = 3647
MCR_UTILIZATION_PCT = 54
MCR_CHANNEL_LIMIT_UM = 12
MCR_HALO_UM = 1
MCR_EDGE_X_UM = 2.538
MCR_EDGE_Y_UM = 2.16
MCR_ARM_BAND_ROWS = 10
MCR_BUS_ROWS = 6
# The platform's folder is not known yet when this file is read.
MCR_STORE_LEF = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lef/fakeregfile_128x64.lef
MCR_OUTLINE_ARGS = --lane-lef $(MCR_LANE_VIEWS)/mcr_lane.lef --store-lef $(MCR_STORE_LEF) \
  --cell-area $(MCR_CELL_AREA_UM2) --utilization $(MCR_UTILIZATION_PCT) --channel $(MCR_CHANNEL_LIMIT_UM) \
  --halo $(MCR_HALO_UM) --arm-rows $(MCR_ARM_BAND_ROWS) --bus-rows $(MCR_BUS_ROWS) \
  --edge-x $(MCR_EDGE_X_UM) --edge-y $(MCR_EDGE_Y_UM)
MCR_OUTLINE := $(shell python3 $(MCR_FLOW)/outline.py $(MCR_OUTLINE_ARGS) 2>&1)
ifeq ($(filter MCR_DIE_W=%,$(MCR_OUTLINE)),)
  $(error $(MCR_OUTLINE))
endif
mcr_figure = $(patsubst $(1)=%,%,$(filter $(1)=%,$(MCR_OUTLINE)))
MCR_SPINE_UM := $(call mcr_figure,MCR_SPINE_UM)
MCR_STRIP_UM := $(call mcr_figure,MCR_STRIP_UM)
MCR_BAND_UM := $(call mcr_figure,MCR_BAND_UM)
MCR_BAND_BLOCK_UM := $(call mcr_figure,MCR_BAND_BLOCK_UM)
MCR_CHANNEL_UM := $(call mcr_figure,MCR_CHANNEL_UM)
MCR_DIE_W := $(call mcr_figure,MCR_DIE_W)
MCR_DIE_H := $(call mcr_figure,MCR_DIE_H)
export DIE_AREA = 0 0 $(MCR_DIE_W) $(MCR_DIE_H)
export CORE_AREA = $(MCR_EDGE_X_UM) $(MCR_EDGE_Y_UM) \
  $(shell echo "$(MCR_DIE_W) - $(MCR_EDGE_X_UM)" | bc) $(shell echo "$(MCR_DIE_H) - $(MCR_EDGE_Y_UM)" | bc)
export MCR_SPINE_UM MCR_STRIP_UM MCR_BAND_UM MCR_BAND_BLOCK_UM MCR_CHANNEL_UM MCR_BUS_ROWS

# The flow reads the constraints with scan_en free, so that timing repair
# fixes hold on the shift paths too.
export MCR_FLOW_MODE = flow

# floorplan hooks
export MACRO_PLACEMENT_TCL = $(MCR_FLOW)/macro_place.tcl
export IO_CONSTRAINTS = $(MCR_FLOW)/io_constraints.tcl
export PDN_TCL = $(MCR_FLOW)/pdn.tcl
export POST_PDN_TCL = $(MCR_FLOW)/pdn_pins.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = $(MCR_HALO_UM)
export MACRO_ROWS_HALO_Y = $(MCR_HALO_UM)
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
# The clock ports sit at fixed places on the west edge with the tracks
# beside them kept free: their wires carry the tree's double spacing, which
# ports on the next M6 tracks broke (three of the four spacing markers left
# in the detailed routing of run mcr_route_3).
MCR_CLK_PIN_Y := $(shell echo "scale=3; $(MCR_DIE_H) / 2 - 1.4" | bc)
MCR_BUS_CLK_PIN_Y := $(shell echo "scale=3; $(MCR_DIE_H) / 2 + 3.5" | bc)
MCR_CLK_KEEP_UM = 0.2
export MCR_CLK_PIN_Y MCR_BUS_CLK_PIN_Y
mcr_keep = left:$(shell echo "scale=3; $(1) - $(MCR_CLK_KEEP_UM)" | bc)-$(shell echo "scale=3; $(1) + $(MCR_CLK_KEEP_UM)" | bc)
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks \
  -exclude $(call mcr_keep,$(MCR_CLK_PIN_Y)) -exclude $(call mcr_keep,$(MCR_BUS_CLK_PIN_Y))
export MAX_ROUTING_LAYER = M7

# placement
# Nearly all of the top's cells must fit in the spine between the lane pin
# strips. At 0.60 the target needed more room than that and global placement
# diverged (GPL-0305) once the real lane outline came in.
export PLACE_DENSITY = 0.75

# The free rows are narrow strips between blocks that cover 92% of the core.
# With the default 512 x 512 bins the density gradient at their edges made
# the Nesterov step diverge at an overflow of 0.2 to 0.3. Bins of 2.5 x 1.7 um
# converge.
export GLOBAL_PLACEMENT_ARGS = -bin_grid_count 128

# The routability estimate reads no capacity over the lane abstracts, so its
# overflow (70% of the tiles) does not depend on the placement. Global
# routing judges the top instead.
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(MCR_FLOW)/global_place.tcl

# Scan: flops become scan flops after the floorplan, and global_place.tcl
# stitches the chains once the cells have their places. The pass-through
# registers take the last two chains, which the constraints time on bus_clk.
export POST_FLOORPLAN_TCL = $(MCR_ROOT)/flow/scripts/scan_swap.tcl
export MCR_SCAN_STITCH = $(MCR_ROOT)/flow/scripts/scan_stitch.tcl
export SCAN_DOMAIN_PORTS = bus_clk:78,79
# Each lane chain ends in a flop of the top beside its scan output port, so
# that no functional path runs from a lane register to a far edge pin
# (scan_out[48] missed its output budget from inside lane 3, mcr_route_7).
export SCAN_BLOCK_TAILS = 1

# The port buffers of the fill port and command stream stand in a band of
# rows along the middle of the west arm, next to their pins, and drive the
# arm's length.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx12f_ASAP7_75t_R
export MCR_ARM_BAND_ROWS
export PRE_GLOBAL_PLACE_TCL = $(MCR_FLOW)/global_place_prepare.tcl

# Repair puts repeaters on the arm's long nets, some of them inside its
# blockages. Let the legalizer move them far enough to reach the band.
export DETAIL_PLACEMENT_ARGS = -max_displacement {160 40}
export POST_DETAIL_PLACE_TCL = $(MCR_FLOW)/report_place.tcl
export SKIP_REPORT_METRICS = 1

# clock tree
export PRE_CTS_TCL = $(MCR_FLOW)/clock_prepare.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L

# The flow unsets SDC_FILE before the tree is built, so the repair hook
# finds the constraints under a name of its own. The hook repairs timing
# once the port budgets follow the tree.
export MCR_FLOW_SDC = $(MCR_ROOT)/constraints/mcr.sdc
export FLOW_HOLD_BUFFERS = $(MCR_ROOT)/flow/scripts/hold_buffers.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MCR_FLOW)/clock_repair.tcl

# Repair margins. Hold inside a lane reads a few ps worse in flat timing,
# which the lane keeps as its own margin.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# final report
export PRE_FINAL_REPORT_TCL = $(MCR_FLOW)/final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(MCR_FLOW)/final.tcl


# routing
include $(MCR_FLOW)/route.mk
