# =============================================================================
# Makefile : build, test and sign-off targets of updraft-ring
# =============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
BUILD        := build
LEVELS       := ring_stop updraft_ring

.PHONY: test function reset-check scan-sim-stop bench early signoff layout-check handoff pictures model clean

# -----------------------------------------------------------------------------
# Flow stages
# -----------------------------------------------------------------------------

-include flow/flow.mk
-include flow/backend.mk
-include flow/backend_updraft_ring.mk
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
# Sign-off and hand-off, outside continuous integration
# -----------------------------------------------------------------------------

# The segment is built on the views of the routed stop.
ROUTED_STOP := STOP_VIEWS=$(abspath $(BUILD))/flow/ring_stop

# Every step runs, and the target fails when any of them does.
signoff:
	status=0; \
	$(MAKE) ring_stop-signoff || status=1; \
	$(MAKE) ring_stop-clock-report || status=1; \
	$(MAKE) $(ROUTED_STOP) updraft_ring-signoff || status=1; \
	$(MAKE) $(ROUTED_STOP) updraft_ring-flat-timing || status=1; \
	$(MAKE) layout-check || status=1; \
	$(MAKE) scan-sim || status=1; \
	$(MAKE) scan-sim-final || status=1; \
	$(MAKE) reset-check || status=1; \
	exit $$status

# Partition utilization, channel widths and SLVT share of both final layouts
layout-check:
	status=0; \
	for level in $(LEVELS); do \
	  LEVEL=$$level INPUT=$(BUILD)/flow/$$level/final.odb \
	    openroad -no_init -no_splash -exit scripts/check_layout.tcl \
	    > $(BUILD)/flow/$$level/check_layout.log 2>&1 || status=1; \
	  grep -E '^(SLVT|utilization|channel|check_layout)' $(BUILD)/flow/$$level/check_layout.log || status=1; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

HANDOFF            := $(BUILD)/handoff
ABSTRACT_TOLERANCE := 10

# The flow's Liberty views are copied with a header comment on the register
# file model, and the segment's are then checked against its flat timing at
# each corner. Every file is collected before the check, and the target
# fails when the check fails at any corner.
handoff:
	$(MAKE) ring_stop-gds ring_stop-views
	$(MAKE) $(ROUTED_STOP) updraft_ring-gds updraft_ring-views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/abstract_check
	for level in $(LEVELS); do \
	  cp $(BUILD)/flow/$$level/final.gds $(HANDOFF)/$$level.gds; \
	  cp $(BUILD)/flow/$$level/final.v $(HANDOFF)/$$level.v; \
	  cp $(BUILD)/flow/$$level/final.spef $(HANDOFF)/$$level.spef; \
	  cp $(BUILD)/flow/$$level/$$level.lef $(HANDOFF)/$$level.lef; \
	  for mode in func shift; do \
	    cp constraints/$$level/$$mode.sdc $(HANDOFF)/$$level.$$mode.sdc; \
	  done; \
	  for corner in $(CORNERS); do \
	    tclsh scripts/mark_abstract.tcl $(BUILD)/flow/$$level/$${level}_$$corner.lib \
	      $(BUILD)/flow/$$level/final.v constraints/$$level/func.sdc $$corner \
	      $(HANDOFF)/$${level}_$$corner.lib; \
	  done; \
	done
	status=0; \
	for corner in $(CORNERS); do \
	  CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) TOLERANCE=$(ABSTRACT_TOLERANCE) \
	    LIBERTY=$(HANDOFF)/updraft_ring_$$corner.lib SDC=$(TOP_BACKEND)/views.sdc \
	    TOP_NETLIST=$(TOP_BUILD)/final.v TOP_SPEF=$(TOP_BUILD)/final.spef \
	    STOP_NETLIST=$(STOP_BUILD)/final.v STOP_SPEF=$(STOP_BUILD)/final.spef \
	    REPORT=$(HANDOFF)/abstract_check/updraft_ring_$$corner.txt \
	    sta -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/check_abstract.tcl \
	    > $(HANDOFF)/abstract_check/updraft_ring_$$corner.log 2>&1 || status=1; \
	  grep -E "^($$corner|check_abstract)" $(HANDOFF)/abstract_check/updraft_ring_$$corner.log || status=1; \
	done; \
	exit $$status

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
