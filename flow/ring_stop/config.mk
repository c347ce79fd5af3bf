# =============================================================================
# config.mk : ORFS synthesis settings of the stop partition
# =============================================================================

export PLATFORM           = asap7
export DESIGN_NAME        = ring_stop
export DESIGN_NICKNAME    = ring_stop

# =============================================================================
# Sources
# =============================================================================

export VERILOG_FILES      = $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON_EXE) -c \
                              'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/designs/ring_stop.json"))["files"]))'))
export SDC_FILE           = $(PROJECT_ROOT)/constraints/ring_stop/func.sdc
export SYNTH_HDL_FRONTEND = slang

# =============================================================================
# Library
# =============================================================================

# LVT comes first, so flip-flops and clock buffers are LVT.
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT

# =============================================================================
# Synthesis
# =============================================================================

export SYNTH_SCRIPT         = $(PROJECT_ROOT)/flow/scripts/synth.tcl
export SYNTH_ARGS           = -noabc
export ADDER_MAP_FILE       =
export ABC_AREA             = 0
export ABC_CLOCK_PERIOD_IN_PS = 888.8
export CLOCK_GATE_MIN_FLOPS = 4
