# Lane ECO revision targets

ECO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_COPY := $(ECO_DIR)/build/eco
ECO_PATCH := $(ECO_DIR)/eco/mcr_lane_eco.patch

.PHONY: eco-patch eco-bench

# Patch a copy of the RTL and bench; the frozen sources stay as they are.
eco-patch:
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)
	cp -r $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_COPY)/
	patch -p1 -d $(ECO_COPY) --no-backup-if-mismatch < $(ECO_PATCH)

# Bench runs of both revisions, and the base measured with the ECO's monitor
eco-bench: eco-patch
	cd $(ECO_DIR) && bash scripts/eco_bench.sh build/eco build/eco_bench

# Layout ECO on a routed base lane. ECO_START names the base run's results;
# the default is this checkout's lane run.
ECO_START ?= $(ECO_DIR)/build/mcr_lane/results/asap7/mcr_lane/base
ECO_WORK := $(ECO_DIR)/build/mcr_lane_eco
ECO_SYNTH := $(ECO_WORK)/results/asap7/mcr_lane/base
ECO_RESULTS := $(ECO_WORK)/results/asap7/mcr_lane/eco
ECO_REPORTS := $(ECO_WORK)/reports/asap7/mcr_lane/eco
ECO_LOGS := $(ECO_WORK)/logs/asap7/mcr_lane/eco
ECO_MAX_CELLS ?= 300

ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(ECO_DIR)/flow/mcr_lane/config.mk \
  WORK_HOME=$(ECO_WORK) NUM_CORES=4 \
  DONT_USE_CELLS="$(LANE_DONT_USE)" \
  LANE_RTL="$(sort $(wildcard $(ECO_COPY)/rtl/lane/*.sv))"

.PHONY: eco-synth eco-lane

# synthesis of the patched lane, the netlist that equivalence reads
eco-synth: eco-patch
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) synth

# Copy the new stall cone into the routed base, route it and write the
# final stage, then stream the GDS.
eco-lane: eco-synth
	@test -f $(ECO_START)/6_final.odb || { echo "eco: no routed base lane in $(ECO_START)"; exit 1; }
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	python3 $(ECO_DIR)/scripts/eco_cone.py $(ECO_SYNTH)/1_2_yosys.v u_read_control.fill_collision \
	  $(ECO_RESULTS)/eco_cone.tcl u_read_control.fill_collision
	cp $(ECO_START)/6_final.odb $(ECO_RESULTS)/6_0_start.odb
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	cd $(ECO_DIR) && ECO_START_DB=$(ECO_RESULTS)/6_0_start.odb ECO_CONE=$(ECO_RESULTS)/eco_cone.tcl \
	  ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) ECO_MAX_CELLS=$(ECO_MAX_CELLS) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -no_splash -exit -threads 4 flow/mcr_lane_eco/eco.tcl 2>&1 | tee $(ECO_LOGS)/6_eco.log; \
	  test $${PIPESTATUS[0]} -eq 0
	$(ECO_ORFS) FLOW_VARIANT=eco do-gds

# The top keeps its routed database. Its lane views are written again from
# the ECO lane, and its GDS is streamed again with the ECO lane's.
ECO_TOP := $(ECO_DIR)/build/mcr_eco
ECO_TOP_RESULTS := $(ECO_TOP)/results/asap7/mcr/eco
ECO_TOP_START ?= $(ECO_DIR)/build/mcr/results/asap7/mcr/base

.PHONY: eco-top eco-function eco-signoff

eco-top:
	@test -f $(ECO_RESULTS)/6_final.gds || { echo "eco: no ECO lane in $(ECO_RESULTS)"; exit 1; }
	@test -f $(ECO_TOP_START)/6_final.odb || { echo "eco: no routed top in $(ECO_TOP_START)"; exit 1; }
	mkdir -p $(ECO_TOP)/lane_views $(ECO_TOP)/logs $(ECO_TOP_RESULTS) \
	  $(ECO_TOP)/logs/asap7/mcr/eco $(ECO_TOP)/reports/asap7/mcr/eco
	for corner in slow typical fast; do \
	  LANE_ODB=$(ECO_RESULTS)/6_final.odb LANE_SDC=$(ECO_DIR)/constraints/mcr_lane.sdc LANE_CORNER=$$corner \
	  LANE_VIEWS_DIR=$(ECO_TOP)/lane_views PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -no_splash -exit -threads 4 $(ECO_DIR)/flow/mcr/lane_views.tcl \
	    > $(ECO_TOP)/logs/lane_views_$$corner.log 2>&1 || { tail -20 $(ECO_TOP)/logs/lane_views_$$corner.log; exit 1; }; \
	done
	cmp $(ECO_TOP)/lane_views/mcr_lane.lef $(MCR_LANE_VIEWS)/mcr_lane.lef
	for name in 1_2_yosys.v 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef; do \
	  cp $(ECO_TOP_START)/$$name $(ECO_TOP_RESULTS)/$$name || exit 1; \
	done
	cp $(ECO_TOP_START)/6_final.v $(ECO_TOP_RESULTS)/6_0_start.v
	$(MCR_ORFS) WORK_HOME=$(ECO_TOP) MCR_BUILD=$(ECO_TOP) MCR_LANE_VIEWS=$(ECO_TOP)/lane_views \
	  ADDITIONAL_GDS=$(ECO_RESULTS)/6_final.gds FLOW_VARIANT=eco do-gds

# sign-off of both ECO levels, each in a folder of its own
eco-function: eco-patch
	signoff run signoff/mcr_lane_eco.toml -j 4 --only lock,design,bench --out build/signoff/eco_mcr_lane_function

eco-signoff: eco-top
	signoff run signoff/mcr_lane_eco.toml -j 4 --out build/signoff/mcr_lane_eco
	signoff run signoff/mcr_eco.toml -j 4 --out build/signoff/mcr_eco
