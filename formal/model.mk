# Murphi models of the brick cache

MODEL_SOURCE_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_DIR ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
export MODEL_DIR MODEL_THREADS MODEL_TIMEOUT

MODEL_RUN := sh $(MODEL_SOURCE_DIR)/run_model.sh
MODEL_MESSAGES := $(MODEL_SOURCE_DIR)/cache_messages.m
MODEL_PIPELINE := $(MODEL_SOURCE_DIR)/lookup_pipeline.m

.PHONY: model model-mutants model-check-tools

model-check-tools:
	@command -v rumur > /dev/null || { echo "rumur not found (apt-get install -y rumur)"; exit 1; }

# Run one model at a time, since each verifier takes every thread it is given.
# The run at 16 slots is cut to a depth of 13 from a full table to fit the limit.
# The skip and mask runs record open findings and must fail until the lane
# changes. The found-pins run is the mask finding with the proposed fix.
model: model-check-tools
	@$(MODEL_RUN) messages $(MODEL_MESSAGES) pass
	@$(MODEL_RUN) pipeline_base_1 $(MODEL_PIPELINE) pass SAMPLE_BRICKS=1
	@$(MODEL_RUN) pipeline_base_2 $(MODEL_PIPELINE) pass SAMPLE_BRICKS=2 QUEUE_DEPTH=1 CHECK_LIVENESS=false
	@$(MODEL_RUN) pipeline_base_8 $(MODEL_PIPELINE) pass SAMPLE_BRICKS=8
	@$(MODEL_RUN) pipeline_base_8_foreign $(MODEL_PIPELINE) pass SAMPLE_BRICKS=8 BRICKS=10 CHECK_LIVENESS=false
	@$(MODEL_RUN) pipeline_eco_1 $(MODEL_PIPELINE) pass SAMPLE_BRICKS=1 ECO=true
	@$(MODEL_RUN) pipeline_eco_8 $(MODEL_PIPELINE) pass SAMPLE_BRICKS=8 ECO=true
	@$(MODEL_RUN) pipeline_eco_8_foreign $(MODEL_PIPELINE) pass SAMPLE_BRICKS=8 BRICKS=10 ECO=true CHECK_LIVENESS=false
	@$(MODEL_RUN) pipeline_16 $(MODEL_PIPELINE) pass --bound=13 SLOTS=16 BRICKS=18 SAMPLE_BRICKS=8 QUEUE_DEPTH=1 FULL_AT_START=true CHECK_SKIP_REPEAT=true CHECK_LIVENESS=false
	@$(MODEL_RUN) pipeline_skip_repeat $(MODEL_PIPELINE) 'fail:skipped again after its lookup' SAMPLE_BRICKS=8 BRICKS=10 CHECK_SKIP_REPEAT=true CHECK_LIVENESS=false
	@$(MODEL_RUN) pipeline_eco_skip_repeat $(MODEL_PIPELINE) 'fail:skipped again after its lookup' SAMPLE_BRICKS=8 BRICKS=10 ECO=true CHECK_SKIP_REPEAT=true CHECK_LIVENESS=false
	@$(MODEL_RUN) pipeline_mask_repeat $(MODEL_PIPELINE) 'fail:behind the mask again' SAMPLE_BRICKS=1 CHECK_MASK_REPEAT=true CHECK_LIVENESS=false
	@$(MODEL_RUN) pipeline_found_pins $(MODEL_PIPELINE) pass SAMPLE_BRICKS=1 CHECK_MASK_REPEAT=true PIN_FOUND_BRICKS=true
	@echo "model: every model passed, and the open skip and mask findings still fail"

# Each mutant removes one fix and must fail on its own check
model-mutants: model-check-tools
	@$(MODEL_RUN) messages_no_arbiter_drain $(MODEL_MESSAGES) 'fail:of the current volume' WAIT_FOR_ARBITER=false
	@$(MODEL_RUN) pipeline_base_unmasked $(MODEL_PIPELINE) 'fail:sample read a brick other than' SAMPLE_BRICKS=1 MASK_FIRST_BEAT_VICTIM=false
	@$(MODEL_RUN) pipeline_eco_unmasked $(MODEL_PIPELINE) 'fail:sample read a brick other than' SAMPLE_BRICKS=1 ECO=true MASK_FIRST_BEAT_VICTIM=false
	@$(MODEL_RUN) pipeline_16_unmasked $(MODEL_PIPELINE) 'fail:sample read a brick other than' --bound=13 SLOTS=16 BRICKS=18 SAMPLE_BRICKS=8 QUEUE_DEPTH=1 FULL_AT_START=true MASK_FIRST_BEAT_VICTIM=false CHECK_LIVENESS=false
	@$(MODEL_RUN) pipeline_forced_install $(MODEL_PIPELINE) 'fail:keeps every brick it has found' SAMPLE_BRICKS=8 SKIP_WHEN_NO_VICTIM=false
	@$(MODEL_RUN) pipeline_younger_pins $(MODEL_PIPELINE) 'fail:skipped with L7 empty' SAMPLE_BRICKS=8 PIN_YOUNGER_REPLAY=true
	@$(MODEL_RUN) pipeline_fill_pins_dropped $(MODEL_PIPELINE) 'fail:keeps every brick it has found' SAMPLE_BRICKS=8 KEEP_PENDING_FILL_PINS=false
	@echo "model-mutants: every mutant failed"
