# Carmona-MCR build

SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_CORES ?= 8

include flow/mcr_lane.mk
include flow/mcr.mk
include formal/model.mk
include flow/eco.mk

.PHONY: help ci model-test model-compare own-checks function-lane function-top early-lane early-top floorplan-check-lane signoff

help:
	@echo "make ci           what continuous integration runs"
	@echo "make lane-place   lane partition through global placement"
	@echo "make top-place    top level through global placement"
	@echo "make model        Murphi models of the brick cache protocol (outside CI)"
	@echo "make model-compare  bench runs of the top's function group against the reference model"
	@echo "make lane-final   lane partition through routing and GDS"
	@echo "make top-final    top level through routing and GDS"
	@echo "make signoff      every level through the sign-off command and the own scripts (outside CI)"
	@echo "make handoff      GDS, LEF, Liberty, netlists, SPEF and SDC in build/handoff"
	@echo "make eco-bench    the lane ECO patch applied to build/eco, bench runs of both revisions"

# Reference model self-test, and the bench comparison on its good and bad traces
model-test:
	python3 tests/model_test.py
	python3 tests/bench_model_compare_test.py

# Every bench run of the top's function group against the reference model
model-compare:
	python3 tests/bench_model_compare.py --folder build/signoff/ci_mcr_function/bench

# Own physical checks against their good and bad inputs
own-checks:
	bash tests/own_checks_test.sh
	bash tests/scan_shift_sim_test.sh

# Sign-off function groups, each in a folder of its own
function-lane:
	signoff run signoff/mcr_lane.toml -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out build/signoff/ci_mcr_lane_function

function-top:
	signoff run signoff/mcr.toml -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out build/signoff/ci_mcr_function

FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# Constraints and taps before routing
early-lane: lane-place
	signoff run signoff/mcr_lane.toml -j $(SIGNOFF_CORES) --early $(LANE_RESULTS)/3_place.odb --out build/signoff/ci_mcr_lane_early

early-top: top-synth
	signoff run signoff/mcr.toml -j $(SIGNOFF_CORES) --early build/mcr/results/asap7/mcr/base/1_2_yosys.v --out build/signoff/ci_mcr_early

# Floorplan and scan targets on the placed lane
floorplan-check-lane: lane-place
	DESIGN_DB=$(LANE_RESULTS)/3_place.odb FLOORPLAN_RULES=scripts/floorplan_rules_mcr_lane.tcl \
	  FLOW_CONFIG=flow/mcr_lane/config.mk UTILIZATION_STAGE=place \
	  openroad -no_init -no_splash -exit scripts/floorplan_check.tcl

# The top's targets read the lane's database when make starts, so they run
# in a make of their own once the lane is placed.
ci: model-test own-checks function-lane function-top model-compare lane-place early-lane floorplan-check-lane
	$(MAKE) --no-print-directory top-synth early-top

# Whole sign-off of each level, lane first, then the own scripts on the
# final databases. The top's targets read the lane's database when make
# starts, so they run in a make of their own.
LANE_FINAL = build/mcr_lane/results/asap7/mcr_lane/base
TOP_FINAL = build/mcr/results/asap7/mcr/base

signoff: lane-final
	signoff run signoff/mcr_lane.toml -j $(SIGNOFF_CORES)
	$(MAKE) --no-print-directory top-final
	signoff run signoff/mcr.toml -j $(SIGNOFF_CORES)
	$(MAKE) --no-print-directory own-final

# own scripts on the final databases
.PHONY: own-final
own-final:
	python3 scripts/scan_shift_sim.py --netlist $(LANE_FINAL)/6_final.v --chains $(LANE_FINAL)/scan_chains.json
	python3 scripts/scan_shift_sim.py --netlist $(TOP_FINAL)/6_final.v --chains $(TOP_FINAL)/scan_chains.json \
	  --lane-netlist $(LANE_FINAL)/6_final.v --lane-chains $(LANE_FINAL)/scan_chains.json
	python3 scripts/four_state_sim.py mcr_lane $(LANE_FINAL)/6_final.v
	python3 scripts/four_state_sim.py mcr $(TOP_FINAL)/6_final.v $(LANE_FINAL)/6_final.v
	FLAT_SDC=$(TOP_FINAL)/6_final.sdc bash scripts/flat_timing.sh slow $(TOP_FINAL)/6_final.v $(TOP_FINAL)/6_final.spef $(LANE_FINAL)/6_final.v $(LANE_FINAL)/6_final.spef
	FLAT_SDC=$(TOP_FINAL)/6_final.sdc bash scripts/flat_timing.sh fast $(TOP_FINAL)/6_final.v $(TOP_FINAL)/6_final.spef $(LANE_FINAL)/6_final.v $(LANE_FINAL)/6_final.spef
	DESIGN_DB=$(LANE_FINAL)/6_final.odb FLOORPLAN_RULES=scripts/floorplan_rules_mcr_lane.tcl \
	  FLOW_CONFIG=flow/mcr_lane/config.mk openroad -no_init -no_splash -exit scripts/floorplan_check.tcl
	DESIGN_DB=$(TOP_FINAL)/6_final.odb FLOORPLAN_RULES=scripts/floorplan_rules_mcr.tcl \
	  FLOW_CONFIG=flow/mcr/config.mk openroad -no_init -no_splash -exit scripts/floorplan_check.tcl
	DESIGN_DB=$(LANE_FINAL)/6_final.odb openroad -no_init -no_splash -exit scripts/slvt_share.tcl
	DESIGN_DB=$(TOP_FINAL)/6_final.odb openroad -no_init -no_splash -exit scripts/slvt_share.tcl
	DESIGN_DB=$(TOP_FINAL)/6_final.odb openroad -no_init -no_splash -exit scripts/channel_width.tcl

# Hand-off views of both levels in build/handoff
HANDOFF = build/handoff
.PHONY: handoff
handoff:
	mkdir -p $(HANDOFF)/mcr_lane $(HANDOFF)/mcr
	cp $(LANE_FINAL)/6_final.gds $(LANE_FINAL)/6_final.v $(LANE_FINAL)/6_final.spef $(LANE_FINAL)/6_final.sdc $(HANDOFF)/mcr_lane/
	cp build/mcr/lane_views/mcr_lane.lef build/mcr/lane_views/mcr_lane_*.lib $(HANDOFF)/mcr_lane/
	cp $(TOP_FINAL)/6_final.gds $(TOP_FINAL)/6_final.v $(TOP_FINAL)/6_final.spef $(TOP_FINAL)/6_final.sdc $(HANDOFF)/mcr/
	for corner in slow typical fast; do \
	  TOP_ODB=$(TOP_FINAL)/6_final.odb TOP_SDC=constraints/mcr.sdc TOP_CORNER=$$corner SIGNOFF_MODE=func \
	  TOP_VIEWS_DIR=$(HANDOFF)/mcr LANE_VIEWS_DIR=build/mcr/lane_views PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -no_splash -exit -threads 4 flow/mcr/top_views.tcl > $(HANDOFF)/mcr/views_$$corner.log 2>&1 \
	  || { tail -20 $(HANDOFF)/mcr/views_$$corner.log; exit 1; }; \
	done
	cp constraints/mcr.sdc constraints/mcr_lane.sdc $(HANDOFF)/
	@ls -l $(HANDOFF)/mcr_lane $(HANDOFF)/mcr
