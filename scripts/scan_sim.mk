# =============================================================================
# scan_sim.mk : scan shift simulation of both levels
# =============================================================================

BUILD         ?= build
SCAN_SIM_DIR  := $(dir $(lastword $(MAKEFILE_LIST)))

.PHONY: scan-sim

# The placed databases are read as they stand. The script stops with a
# message when one is missing, so this target never starts the layout flow.
scan-sim:
	$(SCAN_SIM_DIR)scan_shift_sim.sh --out $(BUILD)/scan_sim
