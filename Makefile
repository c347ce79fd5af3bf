# =============================================================================
# Makefile : build, test and sign-off targets of updraft-ring
# =============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
BUILD        := build
LEVELS       := ring_stop updraft_ring

.PHONY: test function reset-check scan-sim-stop bench early pictures model clean

# -----------------------------------------------------------------------------
# Flow stages
# -----------------------------------------------------------------------------

-include flow/flow.mk
include scripts/scan_sim.mk

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

FUNCTION_CHECKS := lock,design,bench,coverage,mutants

test: function reset-check ci-place scan-sim-stop early
	@echo "make test: every continuous-integration step passed"

# CI places only the stop, so it flushes the stop's chains alone
scan-sim-stop: ci-place
	scripts/scan_shift_sim.sh --out $(BUILD)/scan_sim ring_stop

reset-check:
	scripts/reset_x_check.sh $(BUILD)/reset_x_check

function:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only $(FUNCTION_CHECKS) \
	    --out $(BUILD)/signoff/$$level.function; \
	done

bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench \
	    --out $(BUILD)/signoff/$$level.bench; \
	done

early: ci-place updraft_ring-synth
	signoff run signoff/ring_stop.toml --early $(BUILD)/flow/ring_stop/placed.odb \
	  --out $(BUILD)/signoff/ring_stop.early
	signoff run signoff/updraft_ring.toml --early $(BUILD)/flow/updraft_ring/synth.v \
	  -D stop_views=$(BUILD)/flow/ring_stop/placed_views --out $(BUILD)/signoff/updraft_ring.early

# -----------------------------------------------------------------------------
# Layout pictures of the run records
# -----------------------------------------------------------------------------

# $(call picture,level,stage,width,height)
picture = INPUT=$(BUILD)/flow/$(1)/$(2).odb RECTS=$(BUILD)/flow/$(1)/$(2)_rects.txt \
            openroad -no_init -no_splash -threads 4 -exit flow/scripts/layout_rects.tcl \
            > $(BUILD)/flow/$(1)/$(2)_rects.log 2>&1 && \
          klayout -zz -r flow/scripts/layout_picture.py -rd rects=$(BUILD)/flow/$(1)/$(2)_rects.txt \
            -rd png=runs/images/$(1)_$(2).png -rd width=$(3) -rd height=$(4)

pictures: ring_stop-place updraft_ring-place
	$(call picture,ring_stop,placed,800,400)
	$(call picture,updraft_ring,placed,1200,240)

# -----------------------------------------------------------------------------
# Protocol models, outside continuous integration
# -----------------------------------------------------------------------------

model:
	$(MAKE) -C protocol

clean:
	rm -rf $(BUILD)/*
