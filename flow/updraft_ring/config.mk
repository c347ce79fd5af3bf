# =============================================================================
# config.mk : ORFS synthesis settings of the segment
# =============================================================================

export PLATFORM           = asap7
export DESIGN_NAME        = updraft_ring
export DESIGN_NICKNAME    = updraft_ring

# =============================================================================
# Sources
# =============================================================================

export VERILOG_FILES      = $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON_EXE) -c \
                              'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))'))
export SDC_FILE           = $(PROJECT_ROOT)/constraints/updraft_ring/func.sdc
export SYNTH_HDL_FRONTEND = slang

# The stop is hardened on its own and placed here as a macro. Only its LEF
# is read, because its Liberty cell has none of the RTL's parameters.
export SYNTH_BLACKBOXES   = ring_stop

# =============================================================================
# Library
# =============================================================================

# LVT comes first, so flip-flops and clock buffers are LVT.
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                            $(STOP_VIEWS)/ring_stop.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# =============================================================================
# Synthesis
# =============================================================================

export SYNTH_SCRIPT         = $(PROJECT_ROOT)/flow/scripts/synth.tcl
export SYNTH_ARGS           = -noabc
export ADDER_MAP_FILE       =
export ABC_AREA             = 0
export ABC_CLOCK_PERIOD_IN_PS = 888.8
export CLOCK_GATE_MIN_FLOPS = 4

# Each stop's slot manager registers CREDIT_LIMIT and ADMIT_FLOOR, and each
# reorder table the agent reset, from one segment-wide source. Merged, one
# stop's copy would drive the credit logic of all four across the segment.
export SYNTH_KEEP_REGISTERS = *.u_slot_manager.written_limit \
                              *.u_slot_manager.written_floor \
                              *.u_slot_manager.any_limit \
                              *.u_reorder_table.agent_reset_ring
