# ==============================================================================
# config.mk
# ORFS synthesis settings for adonara_fed
# ==============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export DESIGN_NAME        = adonara_fed
export DESIGN_NICKNAME    = adonara_fed
export PLATFORM           = asap7

RTL_DIR                  ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES      = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_ROOT)/constraints/adonara_fed.sdc

export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS  = 909

# The stock adder map and ABC's own pass give slow adders at 909 ps
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0

# Every module is kept, so that cells can be counted per unit
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

export NUM_CORES               = 8
export SKIP_REPORT_METRICS     = 1
