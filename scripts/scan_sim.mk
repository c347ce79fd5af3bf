# =============================================================================
# scan_sim.mk : scan shift simulation of both levels
# =============================================================================

BUILD         ?= build
SCAN_SIM_DIR  := $(dir $(lastword $(MAKEFILE_LIST)))

.PHONY: scan-sim scan-sim-final

# The placed databases are read as they stand. The script stops with a
# message when one is missing, so this target never starts the layout flow.
scan-sim:
	$(SCAN_SIM_DIR)scan_shift_sim.sh --out $(BUILD)/scan_sim

# The final netlists of both levels, with their clock trees: in shift mode
# the scan clock then passes the root clock mux, the divider gates' bypass
# muxes and every tree buffer on its way to the chains.
scan-sim-final:
	$(SCAN_SIM_DIR)scan_shift_sim.sh --out $(BUILD)/scan_sim_final \
	  --netlist ring_stop=$(BUILD)/flow/ring_stop/final.v \
	  --netlist updraft_ring=$(BUILD)/flow/updraft_ring/final.v
