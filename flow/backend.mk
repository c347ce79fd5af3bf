# =============================================================================
# backend.mk : clock tree to GDS, views and sign-off of ring_stop
# =============================================================================

# Included after flow.mk, whose variables, content hash and stage
# environment it uses.

BACKEND_BUILD   := $(PROJECT_ROOT)/build/backend
STOP_SHIFT_SDC  := $(PROJECT_ROOT)/constraints/ring_stop/shift.sdc
STOP_FINAL      := $(STOP_BUILD)/final.odb $(STOP_BUILD)/final.def $(STOP_BUILD)/final.v \
                   $(STOP_BUILD)/final.spef
CORNERS         := slow typical fast

# The layer map and LEF list of the platform's KLayout technology, with LEF
# paths counted from the folder of the DEF that is streamed.
KLAYOUT_TECH    := $(BACKEND_BUILD)/asap7.lyt

# =============================================================================
# Clock tree
# =============================================================================

$(STOP_BUILD)/cts.sha256: FORCE $(STOP_BUILD)/placed.odb
	$(call content_hash,$(STOP_BUILD)/placed.odb $(STOP_SDC) \
	  $(FLOW_DIR)/ring_stop/settings.tcl $(FLOW_DIR)/scripts/cts.tcl)

$(STOP_BUILD)/cts.odb: $(STOP_BUILD)/cts.sha256
	$(STOP_ENV) INPUT=$(STOP_BUILD)/placed.odb OUTPUT=$@ \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/cts.tcl > $(@D)/cts.log 2>&1 \
	  || { tail -20 $(@D)/cts.log; exit 1; }

# =============================================================================
# Routing
# =============================================================================

$(STOP_BUILD)/route.sha256: FORCE $(STOP_BUILD)/cts.odb
	$(call content_hash,$(STOP_BUILD)/cts.odb $(STOP_SDC) \
	  $(FLOW_DIR)/ring_stop/settings.tcl $(FLOW_DIR)/scripts/route.tcl)

$(STOP_BUILD)/route.odb: $(STOP_BUILD)/route.sha256
	$(STOP_ENV) INPUT=$(STOP_BUILD)/cts.odb OUTPUT=$@ \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/route.tcl > $(@D)/route.log 2>&1 \
	  || { tail -20 $(@D)/route.log; exit 1; }

$(STOP_BUILD)/route.spef: $(STOP_BUILD)/route.odb

# =============================================================================
# Repair on extracted parasitics
# =============================================================================

$(STOP_BUILD)/post_route.sha256: FORCE $(STOP_BUILD)/route.odb
	$(call content_hash,$(STOP_BUILD)/route.odb $(STOP_BUILD)/route.spef $(STOP_SDC) \
	  $(FLOW_DIR)/ring_stop/settings.tcl $(FLOW_DIR)/scripts/post_route.tcl)

$(STOP_BUILD)/post_route.odb: $(STOP_BUILD)/post_route.sha256
	$(STOP_ENV) INPUT=$(STOP_BUILD)/route.odb SPEF=$(STOP_BUILD)/route.spef OUTPUT=$@ \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/post_route.tcl > $(@D)/post_route.log 2>&1 \
	  || { tail -20 $(@D)/post_route.log; exit 1; }

# =============================================================================
# ECO on the routed database
# =============================================================================

# Threshold-voltage swaps on the paths that the new route left short, timed
# on the routed database's own parasitics; then, in a session of its own, a
# slower twin for the leaf clock buffer of a register that still misses.
$(STOP_BUILD)/eco.sha256: FORCE $(STOP_BUILD)/post_route.odb
	$(call content_hash,$(STOP_BUILD)/post_route.odb $(STOP_SDC) $(FLOW_DIR)/scripts/extract.tcl \
	  $(FLOW_DIR)/scripts/eco.tcl $(FLOW_DIR)/scripts/eco_clock.tcl)

$(STOP_BUILD)/eco.odb: $(STOP_BUILD)/eco.sha256
	$(STOP_ENV) INPUT=$(STOP_BUILD)/post_route.odb OUTPUT=$(@D)/post_route.spef \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/extract.tcl > $(@D)/eco_extract.log 2>&1 \
	  || { tail -20 $(@D)/eco_extract.log; exit 1; }
	$(STOP_ENV) INPUT=$(STOP_BUILD)/post_route.odb SPEF=$(@D)/post_route.spef OUTPUT=$(@D)/eco_swap.odb \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/eco.tcl > $(@D)/eco.log 2>&1 \
	  || { tail -20 $(@D)/eco.log; exit 1; }
	$(STOP_ENV) INPUT=$(@D)/eco_swap.odb SPEF=$(@D)/post_route.spef OUTPUT=$@ \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/eco_clock.tcl > $(@D)/eco_clock.log 2>&1 \
	  || { tail -20 $(@D)/eco_clock.log; exit 1; }

# =============================================================================
# Final database, GDS and picture
# =============================================================================

$(STOP_BUILD)/finish.sha256: FORCE $(STOP_BUILD)/eco.odb
	$(call content_hash,$(STOP_BUILD)/eco.odb $(FLOW_DIR)/scripts/finish.tcl)

$(STOP_FINAL) &: $(STOP_BUILD)/finish.sha256
	$(STOP_ENV) INPUT=$(STOP_BUILD)/eco.odb \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/finish.tcl > $(@D)/finish.log 2>&1 \
	  || { tail -20 $(@D)/finish.log; exit 1; }

$(KLAYOUT_TECH): $(PLATFORM_DIR)/KLayout/asap7.lyt
	mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $< --output $@ --lef-files $(CELL_LEFS) --reference-dir $(STOP_BUILD)

$(STOP_BUILD)/final.gds: $(STOP_BUILD)/final.def $(KLAYOUT_TECH)
	klayout -zz -rd design_name=ring_stop -rd in_def=$< \
	  -rd in_files='$(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)' \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(KLAYOUT_TECH) -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 \
	  || { tail -20 $(@D)/gds.log; exit 1; }

$(STOP_BUILD)/final.png: $(STOP_BUILD)/final.def
	klayout -zz -r $(FLOW_DIR)/scripts/placed_image.py \
	  -rd def_file=$< -rd 'lefs=$(CELL_LEFS)' -rd png=$@ \
	  -rd width=900 -rd height=450 -rd grid=M5 > $(@D)/final_image.log 2>&1

# =============================================================================
# Views for the segment
# =============================================================================

# Each corner's Liberty comes from a session of its own.
$(STOP_BUILD)/views.sha256: FORCE $(STOP_BUILD)/final.odb
	$(call content_hash,$(STOP_FINAL) $(STOP_SDC) $(COMMON_TCL) $(FLOW_DIR)/scripts/views.tcl)

$(STOP_BUILD)/ring_stop.lef: $(STOP_BUILD)/views.sha256
	for corner in $(CORNERS); do \
	  $(STOP_ENV) INPUT=$(STOP_BUILD)/final.odb SPEF=$(STOP_BUILD)/final.spef CORNER=$$corner \
	    $(OPENROAD_RUN) $(FLOW_DIR)/scripts/views.tcl > $(@D)/views_$$corner.log 2>&1 \
	    || { tail -20 $(@D)/views_$$corner.log; exit 1; }; \
	done

# =============================================================================
# Clock report
# =============================================================================

# Insertion delay, skew and crossing pairs of the routed partition at every
# corner and mode. The partition's share of the segment's targets is the
# script's default limits.
ring_stop-clock-report: $(STOP_FINAL)
	mkdir -p $(BACKEND_BUILD)/clock_report
	status=0; \
	for mode in func shift; do \
	  for corner in $(CORNERS); do \
	    $(STOP_ENV) INPUT=$(STOP_BUILD)/final.odb SPEF=$(STOP_BUILD)/final.spef \
	      CORNER=$$corner MODE=$$mode \
	      SDC=$(PROJECT_ROOT)/constraints/ring_stop/$$mode.sdc \
	      REPORT=$(BACKEND_BUILD)/clock_report/$${mode}_$$corner.txt \
	      $(OPENROAD_RUN) $(PROJECT_ROOT)/scripts/clock_report.tcl \
	      > $(BACKEND_BUILD)/clock_report/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -E '^(rclk|aclk|FAIL|clock_report)' $(BACKEND_BUILD)/clock_report/$${mode}_$$corner.log; \
	  done; \
	done; \
	exit $$status

# =============================================================================
# Sign-off
# =============================================================================

ring_stop-signoff: $(STOP_FINAL) $(STOP_BUILD)/final.gds
	cd $(PROJECT_ROOT) && signoff run signoff/ring_stop.toml --out $(BACKEND_BUILD)/signoff_ring_stop

# =============================================================================
# Targets
# =============================================================================

.PHONY: ring_stop-cts ring_stop-route ring_stop-post-route ring_stop-eco ring_stop-final ring_stop-gds \
        ring_stop-views ring_stop-image ring_stop-clock-report ring_stop-signoff

ring_stop-cts:        $(STOP_BUILD)/cts.odb
ring_stop-route:      $(STOP_BUILD)/route.odb
ring_stop-post-route: $(STOP_BUILD)/post_route.odb
ring_stop-eco:        $(STOP_BUILD)/eco.odb
ring_stop-final:      $(STOP_FINAL)
ring_stop-gds:        $(STOP_BUILD)/final.gds
ring_stop-views:      $(STOP_BUILD)/ring_stop.lef
ring_stop-image:      $(STOP_BUILD)/final.png
