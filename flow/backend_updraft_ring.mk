# =============================================================================
# backend_updraft_ring.mk : clock tree to GDS, views and sign-off of the segment
# =============================================================================

# Included after flow.mk and backend.mk, whose variables, content hash and
# stage environment it uses.

TOP_BACKEND    := $(PROJECT_ROOT)/build/backend_top
TOP_SHIFT_SDC  := $(PROJECT_ROOT)/constraints/updraft_ring/shift.sdc
TOP_FINAL      := $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v \
                  $(TOP_BUILD)/final.spef
TOP_VIEWS      := $(TOP_BUILD)/updraft_ring.lef $(foreach corner,slow typical fast,$(TOP_BUILD)/updraft_ring_$(corner).lib)
TOP_STAGE_ENV   = $(TOP_ENV) STOP_VIEWS=$(STOP_VIEWS)
STOP_LIBS_ALL  := $(STOP_VIEWS)/ring_stop_slow.lib $(STOP_VIEWS)/ring_stop_fast.lib

# The partition's GDS is merged when it has been streamed. The register
# files have no layout in the platform and stay empty cells.
STOP_GDS       := $(wildcard $(STOP_BUILD)/final.gds)
TOP_GDS_EMPTY  := fakeregfile_64x64$(if $(STOP_GDS),,|ring_stop)

# The platform's KLayout technology with the segment's LEFs, whose paths
# count from the folder of the DEF that is streamed.
TOP_KLAYOUT    := $(TOP_BACKEND)/asap7.lyt

# =============================================================================
# Clock tree and repair
# =============================================================================

$(TOP_BUILD)/cts.sha256: FORCE $(TOP_BUILD)/placed.odb
	$(call content_hash,$(TOP_BUILD)/placed.odb $(TOP_SDC) $(COMMON_TCL) \
	  $(FLOW_DIR)/updraft_ring/settings.tcl $(FLOW_DIR)/scripts/cts_updraft_ring.tcl \
	  $(STOP_VIEWS)/ring_stop_slow.lib)

$(TOP_BUILD)/cts_tree.odb: $(TOP_BUILD)/cts.sha256
	$(TOP_STAGE_ENV) INPUT=$(TOP_BUILD)/placed.odb OUTPUT=$@ \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/cts_updraft_ring.tcl > $(@D)/cts.log 2>&1 \
	  || { tail -20 $(@D)/cts.log; exit 1; }

$(TOP_BUILD)/repair.sha256: FORCE $(TOP_BUILD)/cts_tree.odb
	$(call content_hash,$(TOP_BUILD)/cts_tree.odb $(TOP_SDC) $(TOP_SHIFT_SDC) $(STOP_LIBS_ALL) \
	  $(FLOW_DIR)/updraft_ring/settings.tcl $(FLOW_DIR)/scripts/repair_updraft_ring.tcl)

# Setup at the slow corner, hold at the fast corner, shift-mode hold at both,
# then setup again at the slow corner, each in a session of its own corner.
TOP_CORNER_ENV = $(TOP_STAGE_ENV) CORNER=$(1) MACRO_LIBS='$(MACRO_LIB) $(STOP_VIEWS)/ring_stop_$(1).lib'

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/repair.sha256
	$(call TOP_CORNER_ENV,slow) PASS=setup INPUT=$(TOP_BUILD)/cts_tree.odb OUTPUT=$(@D)/repair_setup.odb \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/repair_updraft_ring.tcl > $(@D)/repair_setup.log 2>&1 \
	  || { tail -20 $(@D)/repair_setup.log; exit 1; }
	$(call TOP_CORNER_ENV,fast) PASS=hold INPUT=$(@D)/repair_setup.odb OUTPUT=$(@D)/repair_hold.odb \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/repair_updraft_ring.tcl > $(@D)/repair_hold.log 2>&1 \
	  || { tail -20 $(@D)/repair_hold.log; exit 1; }
	$(call TOP_CORNER_ENV,slow) PASS=shift_hold SDC=$(TOP_SHIFT_SDC) INPUT=$(@D)/repair_hold.odb \
	  OUTPUT=$(@D)/repair_shift_slow.odb \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/repair_updraft_ring.tcl > $(@D)/repair_shift_slow.log 2>&1 \
	  || { tail -20 $(@D)/repair_shift_slow.log; exit 1; }
	$(call TOP_CORNER_ENV,fast) PASS=shift_hold SDC=$(TOP_SHIFT_SDC) INPUT=$(@D)/repair_shift_slow.odb \
	  OUTPUT=$(@D)/repair_shift_fast.odb \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/repair_updraft_ring.tcl > $(@D)/repair_shift_fast.log 2>&1 \
	  || { tail -20 $(@D)/repair_shift_fast.log; exit 1; }
	$(call TOP_CORNER_ENV,slow) PASS=setup INPUT=$(@D)/repair_shift_fast.odb OUTPUT=$@ \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/repair_updraft_ring.tcl > $(@D)/repair.log 2>&1 \
	  || { tail -20 $(@D)/repair.log; exit 1; }

# =============================================================================
# Routing
# =============================================================================

$(TOP_BUILD)/route.sha256: FORCE $(TOP_BUILD)/cts.odb
	$(call content_hash,$(TOP_BUILD)/cts.odb $(TOP_SDC) $(STOP_LIBS_ALL) \
	  $(FLOW_DIR)/updraft_ring/settings.tcl $(FLOW_DIR)/scripts/route_updraft_ring.tcl)

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.sha256
	$(call TOP_CORNER_ENV,slow) PASS=setup INPUT=$(TOP_BUILD)/cts.odb OUTPUT=$(@D)/route_setup.odb \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/route_updraft_ring.tcl > $(@D)/route_setup.log 2>&1 \
	  || { tail -20 $(@D)/route_setup.log; exit 1; }
	$(call TOP_CORNER_ENV,fast) PASS=hold INPUT=$(@D)/route_setup.odb OUTPUT=$(@D)/route_hold.odb \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/route_updraft_ring.tcl > $(@D)/route_hold.log 2>&1 \
	  || { tail -20 $(@D)/route_hold.log; exit 1; }
	$(call TOP_CORNER_ENV,slow) PASS=route INPUT=$(@D)/route_hold.odb OUTPUT=$@ \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/route_updraft_ring.tcl > $(@D)/route.log 2>&1 \
	  || { tail -20 $(@D)/route.log; exit 1; }

$(TOP_BUILD)/route.spef: $(TOP_BUILD)/route.odb

# =============================================================================
# Repair on extracted parasitics
# =============================================================================

$(TOP_BUILD)/post_route.sha256: FORCE $(TOP_BUILD)/route.odb
	$(call content_hash,$(TOP_BUILD)/route.odb $(TOP_BUILD)/route.spef $(TOP_SDC) $(TOP_SHIFT_SDC) $(STOP_LIBS_ALL) \
	  $(FLOW_DIR)/updraft_ring/settings.tcl $(FLOW_DIR)/scripts/post_route_updraft_ring.tcl \
	  $(FLOW_DIR)/scripts/detours.tcl)

$(TOP_BUILD)/post_route.odb: $(TOP_BUILD)/post_route.sha256
	$(call TOP_CORNER_ENV,slow) PASS=setup INPUT=$(TOP_BUILD)/route.odb SPEF=$(TOP_BUILD)/route.spef \
	  OUTPUT=$(@D)/post_route_setup.odb \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/post_route_updraft_ring.tcl > $(@D)/post_route_setup.log 2>&1 \
	  || { tail -20 $(@D)/post_route_setup.log; exit 1; }
	$(call TOP_CORNER_ENV,fast) PASS=hold INPUT=$(@D)/post_route_setup.odb SPEF=$(TOP_BUILD)/route.spef \
	  OUTPUT=$(@D)/post_route_hold.odb \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/post_route_updraft_ring.tcl > $(@D)/post_route_hold.log 2>&1 \
	  || { tail -20 $(@D)/post_route_hold.log; exit 1; }
	$(call TOP_CORNER_ENV,slow) PASS=shift_hold SDC=$(TOP_SHIFT_SDC) INPUT=$(@D)/post_route_hold.odb \
	  SPEF=$(TOP_BUILD)/route.spef OUTPUT=$(@D)/post_route_shift_slow.odb \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/post_route_updraft_ring.tcl > $(@D)/post_route_shift_slow.log 2>&1 \
	  || { tail -20 $(@D)/post_route_shift_slow.log; exit 1; }
	$(call TOP_CORNER_ENV,fast) PASS=shift_hold SDC=$(TOP_SHIFT_SDC) INPUT=$(@D)/post_route_shift_slow.odb \
	  SPEF=$(TOP_BUILD)/route.spef OUTPUT=$(@D)/post_route_shift_fast.odb LAST_REPAIR=1 HOLD_SKIP_PORTS='agent*' \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/post_route_updraft_ring.tcl > $(@D)/post_route_shift_fast.log 2>&1 \
	  || { tail -20 $(@D)/post_route_shift_fast.log; exit 1; }
	$(call TOP_CORNER_ENV,slow) PASS=route INPUT=$(@D)/post_route_shift_fast.odb OUTPUT=$@ \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/post_route_updraft_ring.tcl > $(@D)/post_route.log 2>&1 \
	  || { tail -20 $(@D)/post_route.log; exit 1; }

# =============================================================================
# ECO on the routed database
# =============================================================================

# Threshold-voltage swaps on the paths that the new route left short, at the
# slow corner, then taken back where the fast corner's hold needs it. Then
# the electrical and setup repair at the slow corner and the hold repair at
# the fast corner, after which only the nets that they changed are routed
# again. A second hold repair runs on the parasitics extracted from that
# route, since the first round's estimate of the changed nets left two
# register-file write-data pins 2.6 ps short of hold at the fast corner (run
# R13c). A second setup repair there stopped on RSZ-0074, a global route
# that reached one of a net's two pins (R14). At a hold
# margin of 15 ps the first round added 3,261 delay cells, legalization
# moved cells by up to 21 um, and the incremental global route of the moved
# nets had not finished after 80 minutes (R14); at 5 ps it added 161.
# Last, each stop's aclk pin is set from its rclk pin on the parasitics of
# the last route, by threshold-voltage swaps on the aclk trunk.
ECO_HOLD_MARGIN := 5
ECO_HOLD_MARGIN2 := 5
$(TOP_BUILD)/eco.sha256: FORCE $(TOP_BUILD)/post_route.odb
	$(call content_hash,$(TOP_BUILD)/post_route.odb $(TOP_SDC) $(STOP_LIBS_ALL) \
	  $(FLOW_DIR)/scripts/extract.tcl $(FLOW_DIR)/scripts/eco_updraft_ring.tcl \
	  $(FLOW_DIR)/scripts/eco_fix_updraft_ring.tcl $(FLOW_DIR)/scripts/clock_trim_updraft_ring.tcl \
	  $(FLOW_DIR)/scripts/detours.tcl $(FLOW_DIR)/scripts/detours_updraft_ring.tcl \
	  $(FLOW_DIR)/scripts/route_retry.sh \
	  $(FLOW_DIR)/updraft_ring/settings.tcl,$(ECO_HOLD_MARGIN) $(ECO_HOLD_MARGIN2))

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.sha256
	$(TOP_STAGE_ENV) STEP=guides INPUT=$(TOP_BUILD)/post_route.odb GUIDES=$(@D)/detours.guide \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/detours_updraft_ring.tcl > $(@D)/eco_detours_guides.log 2>&1 \
	  || { tail -20 $(@D)/eco_detours_guides.log; exit 1; }
	$(FLOW_DIR)/scripts/route_retry.sh $(@D)/eco_detours.log env $(TOP_STAGE_ENV) STEP=route INPUT=$(TOP_BUILD)/post_route.odb GUIDES=$(@D)/detours.guide OUTPUT=$(@D)/post_route_rerouted.odb \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/detours_updraft_ring.tcl
	$(TOP_STAGE_ENV) INPUT=$(@D)/post_route_rerouted.odb OUTPUT=$(@D)/post_route.spef \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/extract.tcl > $(@D)/eco_extract.log 2>&1 \
	  || { tail -20 $(@D)/eco_extract.log; exit 1; }
	$(call TOP_CORNER_ENV,slow) PASS=swap INPUT=$(@D)/post_route_rerouted.odb SPEF=$(@D)/post_route.spef \
	  OUTPUT=$(@D)/eco_swap.odb \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/eco_updraft_ring.tcl > $(@D)/eco_swap.log 2>&1 \
	  || { tail -20 $(@D)/eco_swap.log; exit 1; }
	$(call TOP_CORNER_ENV,fast) PASS=check INPUT=$(@D)/eco_swap.odb SPEF=$(@D)/post_route.spef \
	  OUTPUT=$(@D)/eco_check.odb \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/eco_updraft_ring.tcl > $(@D)/eco_check.log 2>&1 \
	  || { tail -20 $(@D)/eco_check.log; exit 1; }
	$(call TOP_CORNER_ENV,slow) PASS=setup INPUT=$(@D)/eco_check.odb \
	  SPEF=$(@D)/post_route.spef OUTPUT=$(@D)/eco_fix_setup.odb \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/eco_fix_updraft_ring.tcl > $(@D)/eco_fix_setup.log 2>&1 \
	  || { tail -20 $(@D)/eco_fix_setup.log; exit 1; }
	$(call TOP_CORNER_ENV,fast) PASS=hold HOLD_MARGIN=$(ECO_HOLD_MARGIN) INPUT=$(@D)/eco_fix_setup.odb \
	  SPEF=$(@D)/post_route.spef OUTPUT=$(@D)/eco_round1.odb \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/eco_fix_updraft_ring.tcl > $(@D)/eco_fix_hold.log 2>&1 \
	  || { tail -20 $(@D)/eco_fix_hold.log; exit 1; }
	$(TOP_STAGE_ENV) STEP=guides INPUT=$(@D)/eco_round1.odb GUIDES=$(@D)/detours.guide \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/detours_updraft_ring.tcl > $(@D)/eco_detours1_guides.log 2>&1 \
	  || { tail -20 $(@D)/eco_detours1_guides.log; exit 1; }
	$(FLOW_DIR)/scripts/route_retry.sh $(@D)/eco_detours1.log env $(TOP_STAGE_ENV) STEP=route INPUT=$(@D)/eco_round1.odb GUIDES=$(@D)/detours.guide OUTPUT=$(@D)/eco_round1.odb \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/detours_updraft_ring.tcl
	$(TOP_STAGE_ENV) INPUT=$(@D)/eco_round1.odb OUTPUT=$(@D)/eco_round1.spef \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/extract.tcl > $(@D)/eco_extract2.log 2>&1 \
	  || { tail -20 $(@D)/eco_extract2.log; exit 1; }
	rm -f $(@D)/eco_changed.txt
	$(call TOP_CORNER_ENV,fast) PASS=hold HOLD_MARGIN=$(ECO_HOLD_MARGIN2) INPUT=$(@D)/eco_round1.odb \
	  SPEF=$(@D)/eco_round1.spef OUTPUT=$(@D)/eco_round2.odb \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/eco_fix_updraft_ring.tcl > $(@D)/eco_fix_hold2.log 2>&1 \
	  || { tail -20 $(@D)/eco_fix_hold2.log; exit 1; }
	$(TOP_STAGE_ENV) STEP=guides INPUT=$(@D)/eco_round2.odb GUIDES=$(@D)/detours.guide \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/detours_updraft_ring.tcl > $(@D)/eco_detours2_guides.log 2>&1 \
	  || { tail -20 $(@D)/eco_detours2_guides.log; exit 1; }
	$(FLOW_DIR)/scripts/route_retry.sh $(@D)/eco_detours2.log env $(TOP_STAGE_ENV) STEP=route INPUT=$(@D)/eco_round2.odb GUIDES=$(@D)/detours.guide OUTPUT=$(@D)/eco_round2.odb \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/detours_updraft_ring.tcl
	$(TOP_STAGE_ENV) INPUT=$(@D)/eco_round2.odb OUTPUT=$(@D)/eco_round2.spef \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/extract.tcl > $(@D)/eco_extract3.log 2>&1 \
	  || { tail -20 $(@D)/eco_extract3.log; exit 1; }
	$(call TOP_CORNER_ENV,slow) INPUT=$(@D)/eco_round2.odb SPEF=$(@D)/eco_round2.spef OUTPUT=$@ \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/clock_trim_updraft_ring.tcl > $(@D)/clock_trim.log 2>&1 \
	  || { tail -20 $(@D)/clock_trim.log; exit 1; }

# =============================================================================
# Last ECO: threshold-voltage swaps and a few routed nets
# =============================================================================

# Setup and slew at the slow corner, slew at the fast corner, then, after
# the route, setup and slew again and hold at the fast corner, by swaps
# between the three threshold flavours of a cell, which share its layout,
# and by sizing up where a swap cannot help. The throttle registers' clock
# branches, a buffer for far loads and delay buffers where swaps cannot mend
# hold are the only new cells. Only the nets of sized and added cells are
# routed again, on the guides of a global route in a session of its own.
# The last three sessions report the result at each corner.
# The stage times the stops through ECO_LAST_VIEWS, by default the views
# that the segment was built on. In a clean `make signoff` these are the
# routed stop's own views, which the sign-off command reads too; a build on
# older stop views can name the routed stop's here, for this stage alone.
ECO_LAST_VIEWS     ?= $(STOP_VIEWS)
ECO_LAST_LIBS       = $(foreach corner,slow typical fast,$(ECO_LAST_VIEWS)/ring_stop_$(corner).lib)
ECO_LAST_STAGE_ENV  = $(TOP_STAGE_ENV) MACRO_LIBS='$(MACRO_LIB) $(ECO_LAST_VIEWS)/ring_stop_slow.lib'
ECO_LAST_ENV        = $(TOP_STAGE_ENV) CORNER=$(1) MACRO_LIBS='$(MACRO_LIB) $(ECO_LAST_VIEWS)/ring_stop_$(1).lib'

$(TOP_BUILD)/eco_last.sha256: FORCE $(TOP_BUILD)/eco.odb
	$(call content_hash,$(TOP_BUILD)/eco.odb $(TOP_SDC) $(ECO_LAST_LIBS) \
	  $(FLOW_DIR)/scripts/extract.tcl $(FLOW_DIR)/scripts/eco_last_updraft_ring.tcl \
	  $(FLOW_DIR)/scripts/shift_clock_updraft_ring.tcl \
	  $(FLOW_DIR)/scripts/detours.tcl $(FLOW_DIR)/scripts/detours_updraft_ring.tcl \
	  $(FLOW_DIR)/scripts/route_nets_updraft_ring.tcl $(FLOW_DIR)/scripts/route_retry.sh \
	  $(FLOW_DIR)/updraft_ring/settings.tcl)

$(TOP_BUILD)/eco_last.odb: $(TOP_BUILD)/eco_last.sha256
	$(ECO_LAST_STAGE_ENV) INPUT=$(TOP_BUILD)/eco.odb OUTPUT=$(@D)/eco_last_in.spef \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/extract.tcl > $(@D)/eco_last_extract.log 2>&1 \
	  || { tail -20 $(@D)/eco_last_extract.log; exit 1; }
	$(call ECO_LAST_ENV,slow) PASS=slow INPUT=$(TOP_BUILD)/eco.odb SPEF=$(@D)/eco_last_in.spef \
	  OUTPUT=$(@D)/eco_last_slow.odb \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/eco_last_updraft_ring.tcl > $(@D)/eco_last_slow.log 2>&1 \
	  || { tail -20 $(@D)/eco_last_slow.log; exit 1; }
	$(call ECO_LAST_ENV,fast) PASS=fast_slew INPUT=$(@D)/eco_last_slow.odb SPEF=$(@D)/eco_last_in.spef \
	  OUTPUT=$(@D)/eco_last_fast_slew.odb \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/eco_last_updraft_ring.tcl > $(@D)/eco_last_fast_slew.log 2>&1 \
	  || { tail -20 $(@D)/eco_last_fast_slew.log; exit 1; }
	$(ECO_LAST_STAGE_ENV) STEP=guides INPUT=$(@D)/eco_last_fast_slew.odb GUIDES=$(@D)/eco_last.guide \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/detours_updraft_ring.tcl > $(@D)/eco_last_guides.log 2>&1 \
	  || { tail -20 $(@D)/eco_last_guides.log; exit 1; }
	$(FLOW_DIR)/scripts/route_retry.sh $(@D)/eco_last_route.log env \
	  $(ECO_LAST_STAGE_ENV) INPUT=$(@D)/eco_last_fast_slew.odb GUIDES=$(@D)/eco_last.guide NETS=$(@D)/eco_last_nets.txt \
	  OUTPUT=$(@D)/eco_last_routed.odb \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/route_nets_updraft_ring.tcl
	$(ECO_LAST_STAGE_ENV) INPUT=$(@D)/eco_last_routed.odb OUTPUT=$(@D)/eco_last_routed.spef \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/extract.tcl > $(@D)/eco_last_extract2.log 2>&1 \
	  || { tail -20 $(@D)/eco_last_extract2.log; exit 1; }
	$(call ECO_LAST_ENV,slow) PASS=slow_swap INPUT=$(@D)/eco_last_routed.odb SPEF=$(@D)/eco_last_routed.spef \
	  OUTPUT=$(@D)/eco_last_slow_swap.odb \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/eco_last_updraft_ring.tcl > $(@D)/eco_last_slow_swap.log 2>&1 \
	  || { tail -20 $(@D)/eco_last_slow_swap.log; exit 1; }
	$(call ECO_LAST_ENV,fast) PASS=fast INPUT=$(@D)/eco_last_slow_swap.odb SPEF=$(@D)/eco_last_routed.spef \
	  OUTPUT=$(@D)/eco_last_fast.odb \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/eco_last_updraft_ring.tcl > $(@D)/eco_last_fast.log 2>&1 \
	  || { tail -20 $(@D)/eco_last_fast.log; exit 1; }
	$(call ECO_LAST_ENV,slow) PASS=report INPUT=$(@D)/eco_last_fast.odb SPEF=$(@D)/eco_last_routed.spef \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/eco_last_updraft_ring.tcl > $(@D)/eco_last_report_slow.log 2>&1 \
	  || { tail -20 $(@D)/eco_last_report_slow.log; exit 1; }
	grep -E '^(result|pins over|  slew miss|throttle)' $(@D)/eco_last_report_slow.log
	$(call ECO_LAST_ENV,typical) PASS=report INPUT=$(@D)/eco_last_fast.odb SPEF=$(@D)/eco_last_routed.spef \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/eco_last_updraft_ring.tcl > $(@D)/eco_last_report_typical.log 2>&1 \
	  || { tail -20 $(@D)/eco_last_report_typical.log; exit 1; }
	grep -E '^(result|pins over|  slew miss|throttle)' $(@D)/eco_last_report_typical.log
	$(call ECO_LAST_ENV,fast) PASS=report INPUT=$(@D)/eco_last_fast.odb SPEF=$(@D)/eco_last_routed.spef \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/eco_last_updraft_ring.tcl > $(@D)/eco_last_report_fast.log 2>&1 \
	  || { tail -20 $(@D)/eco_last_report_fast.log; exit 1; }
	grep -E '^(result|pins over|  slew miss|throttle)' $(@D)/eco_last_report_fast.log
	cp $(@D)/eco_last_fast.odb $@

# Threshold-voltage swaps that the flat timing of both levels asks for, named
# in the script with the figures behind them; no wire changes. The last
# three sessions report the result through the stops' views, as above.
$(TOP_BUILD)/eco_flat.sha256: FORCE $(TOP_BUILD)/eco_last.odb
	$(call content_hash,$(TOP_BUILD)/eco_last.odb $(TOP_SDC) $(ECO_LAST_LIBS) \
	  $(FLOW_DIR)/scripts/eco_flat_updraft_ring.tcl $(FLOW_DIR)/scripts/eco_last_updraft_ring.tcl)

define ECO_FLAT_REPORT
	$(call ECO_LAST_ENV,$(1)) PASS=report INPUT=$@ SPEF=$(@D)/eco_last_routed.spef \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/eco_last_updraft_ring.tcl > $(@D)/eco_flat_report_$(1).log 2>&1 \
	  || { tail -20 $(@D)/eco_flat_report_$(1).log; exit 1; }
	grep -E '^(result|pins over|  slew miss)' $(@D)/eco_flat_report_$(1).log

endef

$(TOP_BUILD)/eco_flat.odb: $(TOP_BUILD)/eco_flat.sha256
	$(ECO_LAST_STAGE_ENV) INPUT=$(TOP_BUILD)/eco_last.odb OUTPUT=$@ \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/eco_flat_updraft_ring.tcl > $(@D)/eco_flat.log 2>&1 \
	  || { tail -20 $(@D)/eco_flat.log; exit 1; }
	grep '^eco_flat' $(@D)/eco_flat.log
	$(foreach corner,slow typical fast,$(call ECO_FLAT_REPORT,$(corner)))

# =============================================================================
# Final database, GDS and picture
# =============================================================================

$(TOP_BUILD)/finish.sha256: FORCE $(TOP_BUILD)/eco_flat.odb
	$(call content_hash,$(TOP_BUILD)/eco_flat.odb $(FLOW_DIR)/scripts/finish_updraft_ring.tcl)

$(TOP_FINAL) &: $(TOP_BUILD)/finish.sha256
	$(TOP_STAGE_ENV) INPUT=$(TOP_BUILD)/eco_flat.odb \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/finish_updraft_ring.tcl > $(@D)/finish.log 2>&1 \
	  || { tail -20 $(@D)/finish.log; exit 1; }

$(TOP_KLAYOUT): $(PLATFORM_DIR)/KLayout/asap7.lyt $(STOP_VIEWS)/ring_stop.lef
	mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $< --output $@ --lef-files $(CELL_LEFS) $(MACRO_LEF) $(STOP_VIEWS)/ring_stop.lef \
	  --reference-dir $(TOP_BUILD)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(TOP_KLAYOUT) $(STOP_GDS)
	GDS_ALLOW_EMPTY='$(TOP_GDS_EMPTY)' klayout -zz -rd design_name=updraft_ring -rd in_def=$< \
	  -rd in_files='$(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(STOP_GDS)' \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(TOP_KLAYOUT) -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 \
	  || { tail -20 $(@D)/gds.log; exit 1; }

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.odb
	INPUT=$< RECTS=$(TOP_BUILD)/final_rects.txt \
	  openroad -no_init -no_splash -threads 4 -exit $(FLOW_DIR)/scripts/layout_rects.tcl \
	  > $(TOP_BUILD)/final_rects.log 2>&1
	klayout -zz -r $(FLOW_DIR)/scripts/layout_picture.py -rd rects=$(TOP_BUILD)/final_rects.txt \
	  -rd png=$@ -rd width=1200 -rd height=240

# =============================================================================
# Views of the segment
# =============================================================================

# The views are timed from a copy of the SDC without its input drivers.
$(TOP_BACKEND)/views.sdc: $(TOP_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(TOP_BUILD)/views.sha256: FORCE $(TOP_BUILD)/final.odb
	$(call content_hash,$(TOP_FINAL) $(TOP_SDC) $(COMMON_TCL) $(STOP_LIBS_ALL) \
	  $(FLOW_DIR)/scripts/views_updraft_ring.tcl)

$(TOP_VIEWS) &: $(TOP_BUILD)/views.sha256 $(TOP_BACKEND)/views.sdc
	for corner in slow typical fast; do \
	  $(TOP_STAGE_ENV) SDC=$(TOP_BACKEND)/views.sdc CORNER=$$corner \
	    MACRO_LIBS='$(MACRO_LIB) $(STOP_VIEWS)/ring_stop_'$$corner'.lib' \
	    INPUT=$(TOP_BUILD)/final.odb SPEF=$(TOP_BUILD)/final.spef \
	    $(OPENROAD_RUN) $(FLOW_DIR)/scripts/views_updraft_ring.tcl > $(TOP_BUILD)/views_$$corner.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/views_$$corner.log; exit 1; }; \
	done

# =============================================================================
# Flat timing and clock figures
# =============================================================================

# Both levels' final netlists and parasitics in sta, one session for each
# mode and corner. The target fails when any session does.
updraft_ring-flat-timing: $(TOP_FINAL) $(STOP_FINAL)
	mkdir -p $(TOP_BACKEND)/flat_timing
	status=0; \
	for mode in func shift; do \
	  for corner in slow typical fast; do \
	    cd $(PROJECT_ROOT) && MODE=$$mode CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) \
	      REPORTS=$(TOP_BACKEND)/flat_timing \
	      TOP_NETLIST=$(TOP_BUILD)/final.v TOP_SPEF=$(TOP_BUILD)/final.spef \
	      STOP_NETLIST=$(STOP_BUILD)/final.v STOP_SPEF=$(STOP_BUILD)/final.spef \
	      sta -no_init -no_splash -threads 8 -exit scripts/flat_timing.tcl \
	      > $(TOP_BACKEND)/flat_timing/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -E '^(func|shift|flat_timing)' $(TOP_BACKEND)/flat_timing/$${mode}_$$corner.log || true; \
	  done; \
	done; \
	exit $$status

# =============================================================================
# Sign-off
# =============================================================================

updraft_ring-signoff: $(TOP_FINAL) $(TOP_BUILD)/final.gds
	cd $(PROJECT_ROOT) && signoff run signoff/updraft_ring.toml -j 8 \
	  --out $(TOP_BACKEND)/signoff_full

# =============================================================================
# Targets
# =============================================================================

.PHONY: updraft_ring-cts updraft_ring-route updraft_ring-post-route updraft_ring-eco updraft_ring-eco-last updraft_ring-eco-flat updraft_ring-final updraft_ring-gds \
        updraft_ring-views updraft_ring-image updraft_ring-flat-timing updraft_ring-signoff

updraft_ring-cts:    $(TOP_BUILD)/cts.odb
updraft_ring-route:  $(TOP_BUILD)/route.odb
updraft_ring-post-route: $(TOP_BUILD)/post_route.odb
updraft_ring-eco:    $(TOP_BUILD)/eco.odb
updraft_ring-eco-last: $(TOP_BUILD)/eco_last.odb
updraft_ring-eco-flat: $(TOP_BUILD)/eco_flat.odb
updraft_ring-final:  $(TOP_FINAL)
updraft_ring-gds:    $(TOP_BUILD)/final.gds
updraft_ring-views:  $(TOP_VIEWS)
updraft_ring-image:  $(TOP_BUILD)/final.png
