# Carmona-MCR build

SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_CORES ?= 8

include flow/mcr_lane.mk
include flow/mcr.mk
include formal/model.mk

.PHONY: help ci model-test own-checks function-lane function-top early-lane early-top floorplan-check-lane signoff

help:
	@echo "make ci           what continuous integration runs"
	@echo "make lane-place   lane partition through global placement"
	@echo "make top-place    top level through global placement"
	@echo "make model        Murphi models of the brick cache protocol (outside CI)"
	@echo "make signoff      every level through the sign-off command (outside CI)"

# Reference model self-test
model-test:
	python3 tests/model_test.py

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
ci: model-test own-checks function-lane function-top lane-place early-lane floorplan-check-lane
	$(MAKE) --no-print-directory top-synth early-top

# Whole sign-off of each level. The flows end at placement for now, so the
# checks that need a routed database stand in signoff/pending.
signoff: lane-place
	$(MAKE) --no-print-directory top-place
	signoff run signoff/mcr_lane.toml -j $(SIGNOFF_CORES)
	signoff run signoff/mcr.toml -j $(SIGNOFF_CORES)
