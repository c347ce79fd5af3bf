# =============================================================================
# Makefile : build, test and sign-off targets of updraft-ring
# =============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
BUILD        := build
LEVELS       := ring_stop updraft_ring

.PHONY: test bench early ci-check model signoff handoff clean

# -----------------------------------------------------------------------------
# Flow stages
# -----------------------------------------------------------------------------

-include flow/flow.mk

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

test: bench ci-place early
	@echo "make test: all continuous-integration steps passed"

bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench \
	    --out $(BUILD)/signoff/$$level.bench; \
	done

early: ci-place
	signoff run signoff/ring_stop.toml --early $(BUILD)/flow/ring_stop/3_2_place_gp.odb \
	  --out $(BUILD)/signoff/ring_stop.early
	signoff run signoff/updraft_ring.toml --early $(BUILD)/flow/updraft_ring/1_synth.v \
	  --out $(BUILD)/signoff/updraft_ring.early

# -----------------------------------------------------------------------------
# Protocol models, outside continuous integration
# -----------------------------------------------------------------------------

model:
	$(MAKE) -C protocol

clean:
	rm -rf $(BUILD)/*
