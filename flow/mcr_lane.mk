# Lane partition flow targets

LANE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow

LANE_WORK := $(LANE_DIR)/build/mcr_lane
LANE_STAMPS := $(LANE_WORK)/stamps
LANE_RESULTS := $(LANE_WORK)/results/asap7/mcr_lane/base
LANE_LOGS := $(LANE_WORK)/logs/asap7/mcr_lane/base

# The platform overwrites DONT_USE_CELLS and MAKE_TRACKS, so both go on the
# command line. DFFHQx4 has no scan twin. The own tracks put M6 at the M4
# offset, so that lanes mirrored north to south keep their pins on track.
LANE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Six threads, so that runs repeat exactly.
LANE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(LANE_DIR)/flow/mcr_lane/config.mk \
  WORK_HOME=$(LANE_WORK) \
  NUM_CORES=6 \
  DONT_USE_CELLS="$(LANE_DONT_USE)" \
  MAKE_TRACKS=$(LANE_DIR)/flow/scripts/make_tracks.tcl \
  $(if $(LANE_RTL),LANE_RTL="$(LANE_RTL)")

LANE_RTL_FILES = $(if $(LANE_RTL),$(LANE_RTL),$(sort $(wildcard $(LANE_DIR)/rtl/lane/*.sv)))
LANE_HOOKS = $(LANE_DIR)/flow/mcr_lane
LANE_SYNTH_INPUTS = $(LANE_DIR)/rtl/common/mcr_pkg.sv $(LANE_DIR)/rtl/common/clock_gate.sv \
  $(LANE_DIR)/rtl/common/sram_2p.sv $(LANE_RTL_FILES) $(LANE_DIR)/constraints/mcr_lane.sdc \
  $(LANE_DIR)/flow/mcr_lane/config.mk
LANE_FLOORPLAN_INPUTS = $(LANE_STAMPS)/synth.sum $(LANE_HOOKS)/layout.mk \
  $(addprefix $(LANE_HOOKS)/,pin_place.tcl macro_place.tcl tapcell.tcl pdn.tcl) \
  $(LANE_DIR)/flow/scripts/scan_swap.tcl $(LANE_DIR)/flow/scripts/make_tracks.tcl
LANE_PLACE_INPUTS = $(LANE_STAMPS)/floorplan.sum $(LANE_HOOKS)/detail_place.tcl \
  $(LANE_DIR)/flow/scripts/check_placed.tcl $(LANE_DIR)/flow/scripts/scan_stitch.tcl
LANE_CTS_INPUTS = $(LANE_STAMPS)/place.sum $(LANE_HOOKS)/clock.mk \
  $(addprefix $(LANE_HOOKS)/,clock_prepare.tcl clock_repair.tcl) $(LANE_DIR)/flow/scripts/scan_order.tcl \
  $(LANE_DIR)/flow/scripts/hold_buffers.tcl
LANE_GRT_INPUTS = $(LANE_STAMPS)/cts.sum $(LANE_HOOKS)/route.mk $(LANE_HOOKS)/route_prepare.tcl \
  $(LANE_DIR)/flow/scripts/hold_buffers.tcl
LANE_ROUTE_INPUTS = $(LANE_STAMPS)/grt.sum
LANE_FINAL_INPUTS = $(LANE_STAMPS)/route.sum $(addprefix $(LANE_HOOKS)/,final_repair.tcl final.tcl)

# Settings that reach every stage from the command line. They count as an
# input of synthesis in place of this file, whose targets change more often.
LANE_SETTINGS = DONT_USE_CELLS=$(LANE_DONT_USE) NUM_CORES=6

# Each ORFS clean target also drops the stamps of the stages it empties.
lane_stamp_clean_synth = synth.sum
lane_stamp_clean_floorplan = floorplan.sum
lane_stamp_clean_place = place.sum
lane_stamp_clean_cts = cts.sum
lane_stamp_clean_route = grt.sum route.sum
lane_stamp_clean_finish = final.sum

# A stage runs again only when the checksum of its inputs differs from the
# one stored when it last passed. Dates are ignored, so a fresh checkout or
# a touched file reruns nothing. Arguments: stage, inputs, ORFS clean
# targets, command, settings text.
define lane_stage
	@mkdir -p $(LANE_STAMPS)
	@sum=$$( { cd $(LANE_DIR) && sha256sum $(2) | sed 's| $(LANE_DIR)/| |'; echo '$(5)'; } | sha256sum | cut -d' ' -f1); \
	if [ -f $(LANE_STAMPS)/$(1).sum ] && [ "$$(cat $(LANE_STAMPS)/$(1).sum)" = "$$sum" ]; then \
	  echo "lane-$(1): inputs unchanged ($$sum), nothing to do"; \
	else \
	  echo "lane-$(1): inputs changed, running the stage"; \
	  rm -f $(addprefix $(LANE_STAMPS)/,$(1).sum $(foreach target,$(3),$(lane_stamp_$(target)))); \
	  $(LANE_ORFS) $(3) && $(4) && echo $$sum > $(LANE_STAMPS)/$(1).sum; \
	fi
	@test -f $(LANE_STAMPS)/$(1).sum
endef

.PHONY: lane-synth lane-floorplan lane-place lane-clean

lane-synth:
	$(call lane_stage,synth,$(LANE_SYNTH_INPUTS),clean_synth clean_floorplan clean_place clean_cts clean_route clean_finish,$(LANE_ORFS) synth,$(LANE_SETTINGS))

lane-floorplan: lane-synth
	$(call lane_stage,floorplan,$(LANE_FLOORPLAN_INPUTS),clean_floorplan clean_place clean_cts clean_route clean_finish,$(LANE_ORFS) do-floorplan)

lane-place: lane-floorplan
	$(call lane_stage,place,$(LANE_PLACE_INPUTS),clean_place clean_cts clean_route clean_finish,$(LANE_ORFS) do-place)
	$(LANE_CHECK)

# The placed check runs on every call, also when nothing changed.
LANE_CHECK = @cd $(LANE_DIR) && mkdir -p $(LANE_LOGS) && \
  FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit -threads 6 flow/scripts/check_placed.tcl \
  > $(LANE_LOGS)/3_9_check_placed.log 2>&1; status=$$?; cat $(LANE_LOGS)/3_9_check_placed.log; exit $$status

.PHONY: lane-check-placed
lane-check-placed:
	$(LANE_CHECK)

# clock tree, routing and final
.PHONY: lane-cts lane-grt lane-route lane-final

lane-cts: lane-place
	$(call lane_stage,cts,$(LANE_CTS_INPUTS),clean_cts clean_route clean_finish,$(LANE_ORFS) do-cts)

lane-grt: lane-cts
	$(call lane_stage,grt,$(LANE_GRT_INPUTS),clean_route clean_finish,$(LANE_ORFS) do-5_1_grt)

# ORFS has no clean target for detailed routing alone, and clean_route
# would take the global route with it. The do- steps overwrite their own
# results.
lane-route: lane-grt
	$(call lane_stage,route,$(LANE_ROUTE_INPUTS),clean_finish,$(LANE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

lane-final: lane-route
	$(call lane_stage,final,$(LANE_FINAL_INPUTS),clean_finish,$(LANE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)

lane-clean:
	rm -rf $(LANE_WORK)
