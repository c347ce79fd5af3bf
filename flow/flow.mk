# =============================================================================
# flow.mk : synthesis to placement of the stop and the segment
# =============================================================================

FLOW_DIR      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT  := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD    := $(PROJECT_ROOT)/build/flow
FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE    ?= python3
FLOW_THREADS  := 8

# The platform sets its own list, so this one goes on ORFS's command line.
# DFFHQx4 has no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

OPENROAD_RUN  = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
STAGE_ENV     = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR) BUILD=$(@D)

STOP_BUILD    := $(FLOW_BUILD)/ring_stop
TOP_BUILD     := $(FLOW_BUILD)/updraft_ring
STOP_SDC      := $(PROJECT_ROOT)/constraints/ring_stop/func.sdc
TOP_SDC       := $(PROJECT_ROOT)/constraints/updraft_ring/func.sdc
MACRO_LEF     := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
MACRO_LIB     := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
# The top is placed with views of the placed stop unless STOP_VIEWS names
# the folder of the routed stop's views, as the sign-off build does.
PLACED_VIEWS  := $(STOP_BUILD)/placed_views
STOP_VIEWS    ?= $(PLACED_VIEWS)
STOP_LIBS     := $(STOP_VIEWS)/ring_stop_slow.lib $(STOP_VIEWS)/ring_stop_typical.lib \
                 $(STOP_VIEWS)/ring_stop_fast.lib

design_files   = $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON_EXE) -c \
                   'import json; print(" ".join(json.load(open("$(1)"))["files"]))'))
STOP_RTL      := $(call design_files,$(PROJECT_ROOT)/designs/ring_stop.json)
TOP_RTL       := $(call design_files,$(PROJECT_ROOT)/design.json)

COMMON_TCL    := $(FLOW_DIR)/scripts/libraries.tcl
CELL_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Picture of a placed DEF: $(call placed_image,level,extra LEFs,grid layer,height)
placed_image = klayout -zz -r $(FLOW_DIR)/scripts/placed_image.py \
                 -rd def_file=$(FLOW_BUILD)/$(1)/placed.def -rd 'lefs=$(CELL_LEFS) $(2)' \
                 -rd png=$(FLOW_BUILD)/$(1)/placed.png -rd width=900 -rd height=$(4) -rd grid=$(3) \
                 > $(FLOW_BUILD)/$(1)/placed_image.log 2>&1

.PHONY: FORCE
FORCE:

# =============================================================================
# Content hashes
# =============================================================================

# A stage runs again when the digest of its input files and settings changes.
# The digest file is rewritten only then, so file dates play no part.
define content_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -d ' ' -f 1; echo '$(2)'; } | sha256sum | cut -d ' ' -f 1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# =============================================================================
# Synthesis
# =============================================================================

ORFS_SYNTH = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
               DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
               WORK_HOME=$(FLOW_BUILD)/$(1)/orfs \
               PROJECT_ROOT=$(PROJECT_ROOT) NUM_CORES=$(FLOW_THREADS) STOP_VIEWS=$(STOP_VIEWS) \
               'DONT_USE_CELLS=$(SYNTH_DONT_USE)'
ORFS_RESULTS = $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base

$(STOP_BUILD)/synth.sha256: FORCE
	$(call content_hash,$(STOP_RTL) $(PROJECT_ROOT)/designs/ring_stop.json \
	  $(FLOW_DIR)/ring_stop/config.mk $(FLOW_DIR)/scripts/synth.tcl $(STOP_SDC),$(SYNTH_DONT_USE))

$(STOP_BUILD)/synth.v: $(STOP_BUILD)/synth.sha256
	$(call ORFS_SYNTH,ring_stop) clean_synth
	$(call ORFS_SYNTH,ring_stop) synth > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cp $(call ORFS_RESULTS,ring_stop)/1_2_yosys.v $@
	cp $(FLOW_BUILD)/ring_stop/orfs/reports/asap7/ring_stop/base/synth_stat.txt $(@D)/synth_stat.txt

$(TOP_BUILD)/synth.sha256: FORCE $(STOP_VIEWS)/ring_stop.lef
	$(call content_hash,$(TOP_RTL) $(PROJECT_ROOT)/design.json \
	  $(FLOW_DIR)/updraft_ring/config.mk $(FLOW_DIR)/scripts/synth.tcl $(TOP_SDC) \
	  $(STOP_VIEWS)/ring_stop.lef $(STOP_VIEWS)/ring_stop_slow.lib,$(SYNTH_DONT_USE))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.sha256
	$(call ORFS_SYNTH,updraft_ring) clean_synth
	$(call ORFS_SYNTH,updraft_ring) synth > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cp $(call ORFS_RESULTS,updraft_ring)/1_2_yosys.v $@
	cp $(FLOW_BUILD)/updraft_ring/orfs/reports/asap7/updraft_ring/base/synth_stat.txt $(@D)/synth_stat.txt

# =============================================================================
# Stop partition
# =============================================================================

STOP_ENV = $(STAGE_ENV) LEVEL=ring_stop SDC=$(STOP_SDC) MACRO_LIBS=

$(STOP_BUILD)/floorplan.sha256: FORCE $(STOP_BUILD)/synth.v
	$(call content_hash,$(STOP_BUILD)/synth.v $(STOP_SDC) $(COMMON_TCL) \
	  $(FLOW_DIR)/ring_stop/settings.tcl $(FLOW_DIR)/scripts/floorplan_ring_stop.tcl \
	  $(FLOW_DIR)/scripts/pins.tcl)

$(STOP_BUILD)/floorplan.odb: $(STOP_BUILD)/floorplan.sha256
	$(STOP_ENV) NETLIST=$(STOP_BUILD)/synth.v OUTPUT=$@ \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/floorplan_ring_stop.tcl > $(@D)/floorplan.log 2>&1 \
	  || { tail -20 $(@D)/floorplan.log; exit 1; }

$(STOP_BUILD)/pdn.sha256: FORCE $(STOP_BUILD)/floorplan.odb
	$(call content_hash,$(STOP_BUILD)/floorplan.odb $(FLOW_DIR)/ring_stop/settings.tcl \
	  $(FLOW_DIR)/scripts/pdn_ring_stop.tcl)

$(STOP_BUILD)/pdn.odb: $(STOP_BUILD)/pdn.sha256
	$(STOP_ENV) INPUT=$(STOP_BUILD)/floorplan.odb OUTPUT=$@ \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/pdn_ring_stop.tcl > $(@D)/pdn.log 2>&1 \
	  || { tail -20 $(@D)/pdn.log; exit 1; }

$(STOP_BUILD)/scan.sha256: FORCE $(STOP_BUILD)/pdn.odb
	$(call content_hash,$(STOP_BUILD)/pdn.odb $(COMMON_TCL) $(FLOW_DIR)/scripts/scan_swap.tcl)

$(STOP_BUILD)/scan.odb: $(STOP_BUILD)/scan.sha256
	$(STOP_ENV) INPUT=$(STOP_BUILD)/pdn.odb OUTPUT=$@ \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/scan_swap.tcl > $(@D)/scan.log 2>&1 \
	  || { tail -20 $(@D)/scan.log; exit 1; }

$(STOP_BUILD)/place.sha256: FORCE $(STOP_BUILD)/scan.odb
	$(call content_hash,$(STOP_BUILD)/scan.odb $(STOP_SDC) $(COMMON_TCL) \
	  $(FLOW_DIR)/ring_stop/settings.tcl $(FLOW_DIR)/scripts/place.tcl \
	  $(FLOW_DIR)/scripts/scan_stitch.tcl)

$(STOP_BUILD)/placed.odb: $(STOP_BUILD)/place.sha256
	$(STOP_ENV) INPUT=$(STOP_BUILD)/scan.odb OUTPUT=$@ \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/place.tcl > $(@D)/place.log 2>&1 \
	  || { tail -20 $(@D)/place.log; exit 1; }
	$(call placed_image,ring_stop,,M6,450)

$(PLACED_VIEWS)/abstract.sha256: FORCE $(STOP_BUILD)/placed.odb
	$(call content_hash,$(STOP_BUILD)/placed.odb $(STOP_SDC) \
	  $(FLOW_DIR)/scripts/abstract.tcl)

$(PLACED_VIEWS)/ring_stop.lef: $(PLACED_VIEWS)/abstract.sha256
	for corner in slow typical fast; do \
	  $(STOP_ENV) BUILD=$(@D) INPUT=$(STOP_BUILD)/placed.odb CORNER=$$corner \
	    $(OPENROAD_RUN) $(FLOW_DIR)/scripts/abstract.tcl > $(@D)/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(@D)/abstract_$$corner.log; exit 1; }; \
	done

$(STOP_LIBS): $(STOP_VIEWS)/ring_stop.lef

# =============================================================================
# Segment
# =============================================================================

TOP_ENV = $(STAGE_ENV) LEVEL=updraft_ring SDC=$(TOP_SDC) \
          MACRO_LIBS='$(MACRO_LIB) $(STOP_VIEWS)/ring_stop_slow.lib'

$(TOP_BUILD)/floorplan.sha256: FORCE $(TOP_BUILD)/synth.v $(STOP_VIEWS)/ring_stop.lef
	$(call content_hash,$(TOP_BUILD)/synth.v $(STOP_VIEWS)/ring_stop.lef \
	  $(STOP_VIEWS)/ring_stop_slow.lib $(TOP_SDC) $(COMMON_TCL) \
	  $(FLOW_DIR)/updraft_ring/settings.tcl $(FLOW_DIR)/scripts/floorplan_updraft_ring.tcl \
	  $(FLOW_DIR)/scripts/pins.tcl)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.sha256
	$(TOP_ENV) NETLIST=$(TOP_BUILD)/synth.v OUTPUT=$@ \
	  MACRO_LEFS='$(MACRO_LEF) $(STOP_VIEWS)/ring_stop.lef' \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/floorplan_updraft_ring.tcl > $(@D)/floorplan.log 2>&1 \
	  || { tail -20 $(@D)/floorplan.log; exit 1; }

$(TOP_BUILD)/pdn.sha256: FORCE $(TOP_BUILD)/floorplan.odb
	$(call content_hash,$(TOP_BUILD)/floorplan.odb $(FLOW_DIR)/updraft_ring/settings.tcl \
	  $(FLOW_DIR)/scripts/pdn_updraft_ring.tcl)

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/pdn.sha256
	$(TOP_ENV) INPUT=$(TOP_BUILD)/floorplan.odb OUTPUT=$@ \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/pdn_updraft_ring.tcl > $(@D)/pdn.log 2>&1 \
	  || { tail -20 $(@D)/pdn.log; exit 1; }

$(TOP_BUILD)/scan.sha256: FORCE $(TOP_BUILD)/pdn.odb
	$(call content_hash,$(TOP_BUILD)/pdn.odb $(COMMON_TCL) $(FLOW_DIR)/scripts/scan_swap.tcl)

$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/scan.sha256
	$(TOP_ENV) INPUT=$(TOP_BUILD)/pdn.odb OUTPUT=$@ \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/scan_swap.tcl > $(@D)/scan.log 2>&1 \
	  || { tail -20 $(@D)/scan.log; exit 1; }

$(TOP_BUILD)/place.sha256: FORCE $(TOP_BUILD)/scan.odb
	$(call content_hash,$(TOP_BUILD)/scan.odb $(TOP_SDC) $(COMMON_TCL) \
	  $(FLOW_DIR)/updraft_ring/settings.tcl $(FLOW_DIR)/scripts/place.tcl \
	  $(FLOW_DIR)/scripts/scan_stitch.tcl)

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/place.sha256
	$(TOP_ENV) INPUT=$(TOP_BUILD)/scan.odb OUTPUT=$@ \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/place.tcl > $(@D)/place.log 2>&1 \
	  || { tail -20 $(@D)/place.log; exit 1; }
	$(call placed_image,updraft_ring,$(MACRO_LEF) $(STOP_VIEWS)/ring_stop.lef,M7,180)

# =============================================================================
# Targets
# =============================================================================

.PHONY: ring_stop-synth ring_stop-floorplan ring_stop-pdn ring_stop-scan \
        ring_stop-place ring_stop-abstract updraft_ring-synth updraft_ring-floorplan \
        updraft_ring-pdn updraft_ring-scan updraft_ring-place flow-ring_stop \
        flow-updraft_ring ci-place

ring_stop-synth:        $(STOP_BUILD)/synth.v
ring_stop-floorplan:    $(STOP_BUILD)/floorplan.odb
ring_stop-pdn:          $(STOP_BUILD)/pdn.odb
ring_stop-scan:         $(STOP_BUILD)/scan.odb
ring_stop-place:        $(STOP_BUILD)/placed.odb
ring_stop-abstract:     $(PLACED_VIEWS)/ring_stop.lef
updraft_ring-synth:     $(TOP_BUILD)/synth.v
updraft_ring-floorplan: $(TOP_BUILD)/floorplan.odb
updraft_ring-pdn:       $(TOP_BUILD)/pdn.odb
updraft_ring-scan:      $(TOP_BUILD)/scan.odb
updraft_ring-place:     $(TOP_BUILD)/placed.odb

flow-ring_stop:         ring_stop-abstract
flow-updraft_ring:      updraft_ring-place

# CI places the partition and fails on the tools' own reports of unmatched
# constraints, unconstrained endpoints, illegal placement and open supplies.
ci-place: $(STOP_BUILD)/placed.odb
	$(STOP_ENV) BUILD=$(STOP_BUILD) INPUT=$(STOP_BUILD)/placed.odb \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scripts/check_place.tcl > $(STOP_BUILD)/check_place.log 2>&1 \
	  || { cat $(STOP_BUILD)/check_place.log | grep -v STA-1212 | tail -40; exit 1; }
	$(STOP_ENV) BUILD=$(STOP_BUILD) INPUT=$(STOP_BUILD)/placed.odb \
	  $(OPENROAD_RUN) $(PROJECT_ROOT)/scripts/check_floorplan.tcl > $(STOP_BUILD)/check_floorplan.log 2>&1 \
	  || { cat $(STOP_BUILD)/check_floorplan.log | grep -v STA-1212 | tail -40; exit 1; }
	grep -v STA-1212 $(STOP_BUILD)/check_floorplan.log | tail -20
