# Carmona-MCR top flow

MCR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
OPENROAD_EXE ?= openroad
# Four threads up to the clock tree and eight from global routing on, so
# that runs repeat exactly.
NUM_CORES ?= 4
MCR_ROUTE_CORES ?= 8

MCR_CONFIG = $(MCR_ROOT)/flow/mcr/config.mk
MCR_BUILD ?= $(MCR_ROOT)/build/mcr
MCR_STAMPS = $(MCR_BUILD)/stamps
MCR_RESULTS = $(MCR_BUILD)/results/asap7/mcr/base
MCR_LANE_VIEWS ?= $(MCR_BUILD)/lane_views
MCR_LANE_RESULTS ?= $(MCR_ROOT)/build/mcr_lane/results/asap7/mcr_lane/base

# The lane's latest database and the lane's own constraints
MCR_LANE_STEM := $(firstword $(foreach stem,6_final 5_route 4_cts 3_place 2_floorplan,\
  $(if $(wildcard $(MCR_LANE_RESULTS)/$(stem).odb),$(stem))))
MCR_LANE_ODB = $(MCR_LANE_RESULTS)/$(MCR_LANE_STEM).odb
MCR_LANE_SDC = $(MCR_ROOT)/constraints/mcr_lane.sdc

MCR_VERILOG_FILES ?= $(MCR_ROOT)/rtl/common/mcr_pkg.sv \
  $(filter-out %/mcr_pkg.sv,$(wildcard $(MCR_ROOT)/rtl/common/*.sv)) \
  $(wildcard $(MCR_ROOT)/rtl/top/*.sv) \
  $(MCR_LANE_VIEWS)/mcr_lane_blackbox.sv

# The platform overwrites DONT_USE_CELLS, so the list goes on the command
# line. DFFHQx4 has no scan twin.
MCR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Own tracks, M6 at the M4 offset, so that lanes mirrored north to south
# keep their pins on track. The platform overwrites MAKE_TRACKS as well, so
# it goes on the command line too: set in config.mk, the platform's tracks
# were used (runs mcr_cts_2 to mcr_route_8).
MCR_MAKE_TRACKS = $(MCR_ROOT)/flow/scripts/make_tracks.tcl

# The lane's GDS, once the lane is routed, is merged into the top's.
MCR_LANE_GDS = $(wildcard $(MCR_LANE_RESULTS)/6_final.gds)

MCR_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(MCR_CONFIG) \
  DONT_USE_CELLS="$(MCR_DONT_USE)" MAKE_TRACKS=$(MCR_MAKE_TRACKS) ADDITIONAL_GDS="$(MCR_LANE_GDS)" \
  WORK_HOME=$(MCR_BUILD) NUM_CORES=$(NUM_CORES) MCR_ROOT=$(MCR_ROOT) MCR_BUILD=$(MCR_BUILD) \
  MCR_LANE_VIEWS=$(MCR_LANE_VIEWS) MCR_VERILOG_FILES="$(MCR_VERILOG_FILES)"

# Rewrite a stamp's checksum list only when it changes, so that a stage
# reruns when the content of its inputs changes and never for a date alone.
define mcr_checksum
	@mkdir -p $(MCR_STAMPS)
	@sha1sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "mcr: inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: lane-views top-synth top-floorplan top-place top-cts top-grt top-route top-repair top-fix top-final FORCE
FORCE:

lane-views: $(MCR_STAMPS)/lane_views.done
top-synth: $(MCR_STAMPS)/synth.done
top-floorplan: $(MCR_STAMPS)/floorplan.done
top-place: $(MCR_STAMPS)/place.done
top-cts: $(MCR_STAMPS)/cts.done
top-grt: $(MCR_STAMPS)/grt.done
top-route: $(MCR_STAMPS)/route.done
top-repair: $(MCR_STAMPS)/repair.done
top-fix: $(MCR_STAMPS)/fix.done
top-final: $(MCR_STAMPS)/final.done

# lane views
$(MCR_STAMPS)/lane_views.sum: FORCE
	@test -n "$(MCR_LANE_STEM)" || { echo "mcr: no lane database in $(MCR_LANE_RESULTS)"; exit 1; }
	$(call mcr_checksum,$(MCR_LANE_ODB) $(MCR_LANE_SDC) $(MCR_ROOT)/flow/mcr/lane_views.tcl)

$(MCR_STAMPS)/lane_views.done: $(MCR_STAMPS)/lane_views.sum
	@echo "mcr: lane views from $(MCR_LANE_ODB)"
	@mkdir -p $(MCR_BUILD)/logs
	for corner in slow typical fast; do \
	  LANE_ODB=$(MCR_LANE_ODB) LANE_SDC=$(MCR_LANE_SDC) LANE_CORNER=$$corner \
	  LANE_VIEWS_DIR=$(MCR_LANE_VIEWS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(OPENROAD_EXE) -no_init -no_splash -exit -threads $(NUM_CORES) \
	    $(MCR_ROOT)/flow/mcr/lane_views.tcl > $(MCR_BUILD)/logs/lane_views_$$corner.log 2>&1 \
	  || { tail -20 $(MCR_BUILD)/logs/lane_views_$$corner.log; exit 1; }; \
	done
	@touch $@

# The lanes are black boxes, declared by the port list of the lane's RTL
# alone: its local parameters would otherwise reach the instances.
MCR_LANE_RTL = $(MCR_ROOT)/rtl/lane/mcr_lane.sv

$(MCR_LANE_VIEWS)/mcr_lane_blackbox.sv: FORCE
	@mkdir -p $(MCR_LANE_VIEWS)
	@test -f $(MCR_LANE_RTL) || { echo "mcr: no lane RTL at $(MCR_LANE_RTL)"; exit 1; }
	@{ echo "// Lane black box"; sed -n '/^module mcr_lane/,/^ *);/p' $(MCR_LANE_RTL); echo "endmodule"; } > $@.new
	@grep -q "^ *);" $@.new || { echo "mcr: no port list found in $(MCR_LANE_RTL)"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "mcr: lane black box written"; fi

# synthesis
$(MCR_STAMPS)/synth.sum: $(MCR_LANE_VIEWS)/mcr_lane_blackbox.sv $(MCR_STAMPS)/lane_views.done FORCE
	$(call mcr_checksum,$(MCR_VERILOG_FILES) $(MCR_ROOT)/constraints/mcr.sdc $(MCR_CONFIG) \
	  $(MCR_LANE_VIEWS)/mcr_lane_slow.lib)

# The views are ordered ahead of synthesis but count only by their content.
$(MCR_STAMPS)/synth.done: $(MCR_STAMPS)/synth.sum | $(MCR_STAMPS)/lane_views.done
	@echo "mcr: synthesis"
	$(MCR_ORFS) clean_synth
	$(MCR_ORFS) synth
	@touch $@

# floorplan, macros, pins and power grid
MCR_PLACE_HOOKS = $(MCR_MAKE_TRACKS) $(addprefix $(MCR_ROOT)/flow/mcr/,macro_place.tcl io_constraints.tcl pdn.tcl pdn_pins.tcl \
  global_place_prepare.tcl global_place.tcl report_place.tcl) \
  $(filter-out %/scan_reorder.tcl,$(wildcard $(MCR_ROOT)/flow/scripts/scan_*.tcl))
MCR_CTS_HOOKS = $(addprefix $(MCR_ROOT)/flow/mcr/,clock_prepare.tcl clock_repair.tcl) \
  $(MCR_ROOT)/flow/scripts/scan_reorder.tcl $(MCR_ROOT)/flow/scripts/hold_buffers.tcl
MCR_GRT_HOOKS = $(addprefix $(MCR_ROOT)/flow/mcr/,route.mk global_route.tcl) $(MCR_ROOT)/flow/scripts/hold_buffers.tcl
MCR_REPAIR_HOOKS = $(MCR_ROOT)/flow/mcr/route_repair.tcl
MCR_FIX_HOOKS = $(MCR_ROOT)/flow/mcr/route_fix.tcl $(MCR_ROOT)/flow/scripts/hold_buffers.tcl \
  $(MCR_ROOT)/flow/scripts/gcell_edge_nets.tcl
MCR_FINAL_HOOKS = $(addprefix $(MCR_ROOT)/flow/mcr/,final_prepare.tcl final.tcl)

$(MCR_STAMPS)/floorplan.sum: $(MCR_STAMPS)/lane_views.done FORCE
	$(call mcr_checksum,$(MCR_CONFIG) $(MCR_PLACE_HOOKS) \
	  $(MCR_LANE_VIEWS)/mcr_lane.lef $(MCR_LANE_VIEWS)/mcr_lane_slow.lib $(MCR_LANE_VIEWS)/mcr_lane_fast.lib)

$(MCR_STAMPS)/floorplan.done: $(MCR_STAMPS)/floorplan.sum $(MCR_STAMPS)/synth.done
	@echo "mcr: floorplan"
	$(MCR_ORFS) do-floorplan
	@touch $@

# global and detailed placement, with the scan chains stitched
$(MCR_STAMPS)/place.done: $(MCR_STAMPS)/floorplan.done
	@echo "mcr: placement"
	$(MCR_ORFS) do-place
	@cat $(MCR_BUILD)/reports/asap7/mcr/base/3_mcr_place.rpt
	@touch $@

# clock tree and timing repair
$(MCR_STAMPS)/cts.sum: FORCE
	$(call mcr_checksum,$(MCR_CTS_HOOKS))

$(MCR_STAMPS)/cts.done: $(MCR_STAMPS)/cts.sum $(MCR_STAMPS)/place.done
	@echo "mcr: clock tree"
	$(MCR_ORFS) do-cts
	@touch $@

# global routing, then detailed routing and fill
$(MCR_STAMPS)/grt.sum: FORCE
	$(call mcr_checksum,$(MCR_GRT_HOOKS))

$(MCR_STAMPS)/grt.done: $(MCR_STAMPS)/grt.sum $(MCR_STAMPS)/cts.done
	@echo "mcr: global routing"
	$(MCR_ORFS) NUM_CORES=$(MCR_ROUTE_CORES) do-5_1_grt
	@touch $@

$(MCR_STAMPS)/route.done: $(MCR_STAMPS)/grt.done
	@echo "mcr: detailed routing"
	$(MCR_ORFS) NUM_CORES=$(MCR_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(MCR_RESULTS)/5_route.odb $(MCR_RESULTS)/5_4_routed.odb
	@touch $@

# timing repair on the routed database: reads 5_4_routed.odb, the routed
# database as the router left it, and writes 5_route.odb, repaired or as it
# was when nothing misses
$(MCR_STAMPS)/repair.sum: FORCE
	$(call mcr_checksum,$(MCR_REPAIR_HOOKS))

# The repair reports and passes the routed database on unless
# MCR_ROUTE_REPAIR_SKIP is 0. On mcr_route_10 its new clock leaf drivers
# were routed around the spine (up to 576 um) and its rerouting of 4,223
# nets left 12 markers, which took the top from +9.6 to -271.6 ps of setup
# and from -5.6 to -403 ps of hold. The fix stage below repairs the few
# misses of the routed database instead.
MCR_ROUTE_REPAIR_SKIP ?= 1

$(MCR_STAMPS)/repair.done: $(MCR_STAMPS)/repair.sum $(MCR_STAMPS)/route.done
	@echo "mcr: timing repair after routing"
	$(MCR_ORFS) NUM_CORES=$(MCR_ROUTE_CORES) run RUN_SCRIPT=$(MCR_ROOT)/flow/mcr/route_repair.tcl \
	  RUN_LOG_NAME_STEM=5_4_repair ROUTE_REPAIR_SKIP=$(MCR_ROUTE_REPAIR_SKIP)
	cp $(MCR_RESULTS)/5_route.odb $(MCR_RESULTS)/5_5_repaired.odb
	if grep -q "database passed on unchanged" $(MCR_BUILD)/logs/asap7/mcr/base/5_4_repair.log; then \
	  cp $(MCR_BUILD)/reports/asap7/mcr/base/5_route_drc.rpt $(MCR_BUILD)/reports/asap7/mcr/base/5_4_repair_drc.rpt; \
	fi
	@touch $@

# routing fix of the markers that the repair left: reads 5_5_repaired.odb
# and writes 5_route.odb
$(MCR_STAMPS)/fix.sum: FORCE
	$(call mcr_checksum,$(MCR_FIX_HOOKS))

$(MCR_STAMPS)/fix.done: $(MCR_STAMPS)/fix.sum $(MCR_STAMPS)/repair.done
	@echo "mcr: routing fix after the repair"
	$(MCR_ORFS) NUM_CORES=$(MCR_ROUTE_CORES) run RUN_SCRIPT=$(MCR_ROOT)/flow/mcr/route_fix.tcl \
	  RUN_LOG_NAME_STEM=5_5_fix
	@touch $@

# final report, parasitics and GDS
$(MCR_STAMPS)/final.sum: FORCE
	$(call mcr_checksum,$(MCR_FINAL_HOOKS) $(MCR_LANE_GDS))

$(MCR_STAMPS)/final.done: $(MCR_STAMPS)/final.sum $(MCR_STAMPS)/fix.done
	@echo "mcr: final"
	$(MCR_ORFS) NUM_CORES=$(MCR_ROUTE_CORES) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	@touch $@
