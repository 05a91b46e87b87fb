# Carmona-MCR build

SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_CORES ?= 8

include flow/mcr_lane.mk
include flow/mcr.mk
include formal/model.mk
include flow/eco.mk

.PHONY: help ci model-test model-compare own-checks lane-credits livelock-case function-lane function-top early-lane early-top floorplan-check-lane signoff

help:
	@echo "make ci           what continuous integration runs"
	@echo "make lane-place   lane partition through global placement"
	@echo "make top-place    top level through global placement"
	@echo "make model        Murphi models of the brick cache protocol (outside CI)"
	@echo "make model-compare  bench runs of the top's function group against the reference model"
	@echo "make lane-credits  the top's bench with a request credit check in every lane"
	@echo "make livelock-case  bench runs on which the brick cache of the former RTL stopped"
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

# Request credits at every lane's ports under the top's bench runs
lane-credits:
	JOBS=$(SIGNOFF_CORES) bash tests/lane_credits_test.sh build/lane_credits

# Runs on which the brick cache of the former RTL stopped making progress.
# They pass on this RTL and run in CI. LIVELOCK_RTL=FOLDER runs them on a
# changed copy of rtl/.
LIVELOCK_RTL ?= rtl

livelock-case:
	LIVELOCK_RTL=$(LIVELOCK_RTL) JOBS=$(SIGNOFF_CORES) bash tests/livelock_case_test.sh build/livelock_case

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
ci: model-test own-checks lane-credits livelock-case function-lane function-top model-compare lane-place early-lane floorplan-check-lane
	$(MAKE) --no-print-directory top-synth early-top

# Whole sign-off of each level and both revisions, from the lane's routed
# database on. scripts/signoff_all.sh runs the lane's sign-off and the ECO
# lane beside the top's flow, then the top's sign-off, the own scripts and
# the ECO top. SIGNOFF_FLAGS=--record writes each run's figures to
# runs/signoff.csv. A release run (signoff run --release at each level)
# compares its figures with that record, so it follows once the record is
# committed.
LANE_FINAL = build/mcr_lane/results/asap7/mcr_lane/base
TOP_FINAL = build/mcr/results/asap7/mcr/base
SIGNOFF_FLAGS ?=

signoff: lane-final
	SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" bash scripts/signoff_all.sh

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

# Hand-off views of both levels and both revisions in build/handoff
HANDOFF = build/handoff
HANDOFF_REVISIONS ?= base eco
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7
HANDOFF_OPENROAD = openroad -no_init -no_splash -exit -threads 4

# final results of each revision and level
handoff_base_mcr_lane = $(LANE_FINAL)
handoff_base_mcr = $(TOP_FINAL)
handoff_eco_mcr_lane = $(ECO_RESULTS)
handoff_eco_mcr = $(ECO_TOP_RESULTS)

# lane views that each revision's top was routed with
handoff_base_lane_views = $(MCR_LANE_VIEWS)
handoff_eco_lane_views = $(ECO_TOP)/lane_views

# The ECO keeps every base cell of the lane in place and the top's database
# as it was, so it writes no chain description. Each ECO level takes the
# description of the base that it started from, and the shift simulation
# below proves it on the ECO netlist.
handoff_base_mcr_lane_chains = $(LANE_FINAL)/scan_chains.json
handoff_base_mcr_chains = $(TOP_FINAL)/scan_chains.json
handoff_eco_mcr_lane_chains = $(ECO_START)/scan_chains.json
handoff_eco_mcr_chains = $(ECO_TOP_START)/scan_chains.json

# input files of each level
handoff_inputs_mcr_lane = $(addprefix $(handoff_$(1)_mcr_lane)/,6_final.gds 6_final.v 6_final.odb 6_final.sdc 6_final.spef) \
  $(handoff_$(1)_mcr_lane_chains)
handoff_inputs_mcr = $(addprefix $(handoff_$(1)_mcr)/,6_final.gds 6_final.v 6_final.odb 6_final.spef) \
  $(handoff_$(1)_mcr_chains) $(handoff_$(1)_lane_views)/mcr_lane.lef

# stop at the first missing input, named
handoff_check = for file in $(2); do test -f $$file || { echo "handoff: revision $(1) has no $$file"; exit 1; }; done;

# Write the SDC of each mode from the final database, then read it back in
# a fresh session. Arguments: results, project SDC, level, extra Liberty and
# the inputs that have no input delay by intent.
define handoff_sdc
	for mode in func shift; do \
	  HANDOFF_ODB=$(1)/6_final.odb HANDOFF_SDC=$(2) HANDOFF_SDC_STEP=write HANDOFF_LIBERTY="$(4)" \
	  HANDOFF_OUT=$(HANDOFF)/$*/$(3)/$(3)_$$mode.sdc SIGNOFF_MODE=$$mode PLATFORM_DIR=$(HANDOFF_PLATFORM) \
	  $(HANDOFF_OPENROAD) flow/scripts/handoff_sdc.tcl > $(HANDOFF)/$*/logs/$(3)_$${mode}_sdc.log 2>&1 \
	  || { tail -20 $(HANDOFF)/$*/logs/$(3)_$${mode}_sdc.log; exit 1; }; \
	  HANDOFF_ODB=$(1)/6_final.odb HANDOFF_SDC=$(HANDOFF)/$*/$(3)/$(3)_$$mode.sdc HANDOFF_SDC_STEP=check \
	  HANDOFF_LIBERTY="$(4)" HANDOFF_UNTIMED_INPUTS="$(5)" PLATFORM_DIR=$(HANDOFF_PLATFORM) \
	  $(HANDOFF_OPENROAD) flow/scripts/handoff_sdc.tcl > $(HANDOFF)/$*/logs/$(3)_$${mode}_sdc_check.log 2>&1 \
	  || { tail -20 $(HANDOFF)/$*/logs/$(3)_$${mode}_sdc_check.log; exit 1; }; \
	  grep "^handoff-sdc: .* reads back" $(HANDOFF)/$*/logs/$(3)_$${mode}_sdc_check.log; \
	done
endef

.PHONY: handoff handoff-base handoff-eco handoff-base-mcr handoff-eco-mcr handoff-base-mcr_lane handoff-eco-mcr_lane

handoff:
	@test -z "$(filter-out base eco,$(HANDOFF_REVISIONS))" || { echo "handoff: unknown revision $(filter-out base eco,$(HANDOFF_REVISIONS))"; exit 1; }
	@$(foreach revision,$(HANDOFF_REVISIONS),$(call handoff_check,$(revision),\
	  $(call handoff_inputs_mcr_lane,$(revision)) $(call handoff_inputs_mcr,$(revision)))) true
	$(MAKE) --no-print-directory $(addprefix handoff-,$(HANDOFF_REVISIONS))
	@ls -l $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF)/$(revision) $(HANDOFF)/$(revision)/mcr_lane $(HANDOFF)/$(revision)/mcr)

# lane: layout, netlist, parasitics, chains, views and mode constraints
handoff-base-mcr_lane handoff-eco-mcr_lane: handoff-%-mcr_lane:
	@$(call handoff_check,$*,$(call handoff_inputs_mcr_lane,$*)) true
	rm -rf $(HANDOFF)/$*
	mkdir -p $(HANDOFF)/$*/mcr_lane $(HANDOFF)/$*/logs
	cp $(addprefix $(handoff_$*_mcr_lane)/,6_final.gds 6_final.v 6_final.spef) $(handoff_$*_mcr_lane_chains) $(HANDOFF)/$*/mcr_lane/
	python3 scripts/scan_shift_sim.py --netlist $(HANDOFF)/$*/mcr_lane/6_final.v --chains $(HANDOFF)/$*/mcr_lane/scan_chains.json \
	  --work $(HANDOFF)/$*/logs/scan_mcr_lane > $(HANDOFF)/$*/logs/mcr_lane_scan.log 2>&1 \
	  || { tail -20 $(HANDOFF)/$*/logs/mcr_lane_scan.log; exit 1; }
	tail -1 $(HANDOFF)/$*/logs/mcr_lane_scan.log
	for corner in slow typical fast; do \
	  LANE_ODB=$(handoff_$*_mcr_lane)/6_final.odb LANE_SDC=constraints/mcr_lane.sdc LANE_CORNER=$$corner \
	  LANE_VIEWS_DIR=$(HANDOFF)/$*/mcr_lane PLATFORM_DIR=$(HANDOFF_PLATFORM) \
	  $(HANDOFF_OPENROAD) flow/mcr/lane_views.tcl > $(HANDOFF)/$*/logs/mcr_lane_$${corner}_views.log 2>&1 \
	  || { tail -20 $(HANDOFF)/$*/logs/mcr_lane_$${corner}_views.log; exit 1; }; \
	done
	rm $(HANDOFF)/$*/mcr_lane/mcr_lane_*.latency
	$(call handoff_sdc,$(handoff_$*_mcr_lane),constraints/mcr_lane.sdc,mcr_lane,)

# Top, with the lane views just written. Its routed database must have
# been placed against the same lane abstract.
handoff-base-mcr handoff-eco-mcr: handoff-%-mcr: handoff-%-mcr_lane
	@$(call handoff_check,$*,$(call handoff_inputs_mcr,$*)) true
	cmp $(HANDOFF)/$*/mcr_lane/mcr_lane.lef $(handoff_$*_lane_views)/mcr_lane.lef
	rm -rf $(HANDOFF)/$*/mcr
	mkdir -p $(HANDOFF)/$*/mcr
	cp $(addprefix $(handoff_$*_mcr)/,6_final.gds 6_final.v 6_final.spef) $(handoff_$*_mcr_chains) $(HANDOFF)/$*/mcr/
	python3 scripts/scan_shift_sim.py --netlist $(HANDOFF)/$*/mcr/6_final.v --chains $(HANDOFF)/$*/mcr/scan_chains.json \
	  --lane-netlist $(HANDOFF)/$*/mcr_lane/6_final.v --lane-chains $(HANDOFF)/$*/mcr_lane/scan_chains.json \
	  --work $(HANDOFF)/$*/logs/scan_mcr > $(HANDOFF)/$*/logs/mcr_scan.log 2>&1 \
	  || { tail -20 $(HANDOFF)/$*/logs/mcr_scan.log; exit 1; }
	tail -1 $(HANDOFF)/$*/logs/mcr_scan.log
	for corner in slow typical fast; do \
	  TOP_ODB=$(handoff_$*_mcr)/6_final.odb TOP_SDC=constraints/mcr.sdc TOP_CORNER=$$corner SIGNOFF_MODE=func \
	  TOP_VIEWS_DIR=$(HANDOFF)/$*/mcr LANE_VIEWS_DIR=$(HANDOFF)/$*/mcr_lane PLATFORM_DIR=$(HANDOFF_PLATFORM) \
	  $(HANDOFF_OPENROAD) flow/mcr/top_views.tcl > $(HANDOFF)/$*/logs/mcr_$${corner}_views.log 2>&1 \
	  || { tail -20 $(HANDOFF)/$*/logs/mcr_$${corner}_views.log; exit 1; }; \
	done
	$(call handoff_sdc,$(handoff_$*_mcr),constraints/mcr.sdc,mcr,$(HANDOFF)/$*/mcr_lane/mcr_lane_slow.lib,rst_n bus_rst_n)

# manifest of a revision
handoff-base handoff-eco: handoff-%: handoff-%-mcr
	@echo "handoff: manifest of revision $*"
	@{ \
	  echo "Carmona-MCR hand-off, revision $*"; \
	  echo; \
	  echo "commit    $$(git rev-parse HEAD), worktree $$(test -z "$$(git status --porcelain)" && echo clean || echo dirty)"; \
	  echo "openroad  $$(openroad -version 2>&1 | tail -1)"; \
	  echo "yosys     $$(yosys -V)"; \
	  echo; \
	  echo "The results carry no run name, so each input is given by its path and modification time."; \
	  for file in $(call handoff_inputs_mcr_lane,$*) $(call handoff_inputs_mcr,$*); do \
	    echo "  $$(date -u -r $$file '+%Y-%m-%d %H:%M UTC')  $$(realpath $$file)"; \
	  done; \
	  echo; \
	  echo "Each level has one SPEF for the slow, typical and fast corners, because the ASAP7 kit has one"; \
	  echo "extraction rule set and the flow extracts a single process corner."; \
	  echo; \
	  echo "Lane timing views that the top was routed with ($$(realpath $(handoff_$*_lane_views))):"; \
	  for corner in slow typical fast; do \
	    cmp -s $(HANDOFF)/$*/mcr_lane/mcr_lane_$$corner.lib $(handoff_$*_lane_views)/mcr_lane_$$corner.lib \
	      && printf "  %-8s same as mcr_lane/mcr_lane_%s.lib\n" $$corner $$corner \
	      || printf "  %-8s differs from mcr_lane/mcr_lane_%s.lib\n" $$corner $$corner; \
	  done; \
	  echo; \
	  echo "files (sha256)"; \
	  cd $(HANDOFF)/$* && sha256sum mcr_lane/* mcr/* | sed 's/^/  /'; \
	} > $(HANDOFF)/$*/MANIFEST.txt
	@cat $(HANDOFF)/$*/MANIFEST.txt
