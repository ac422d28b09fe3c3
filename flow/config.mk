# ORFS synthesis settings for bipred_search

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = bipred_search
export DESIGN_NICKNAME = bipred_search
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_DIR)/build/flow/platform

# Sources
# The SRAM models in rtl/ are for simulation. Synthesis takes the macros from their Liberty views.
export VERILOG_FILES = $(sort $(shell grep -LE '^\s*module\s+fake(ram|regfile)' $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc

# The RTL carries concurrent assertions, which only the slang frontend reads (and skips).
export SYNTH_HDL_FRONTEND = slang
export YOSYS_FLAGS = -v 3 -m slang

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Library
# LVT comes first, so flops, ties and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# Synthesis
# Without the stock full and half adder map, and without the generic ABC pass of 'synth',
# this RTL synthesized 74 ps faster at SS. ABC_AREA = 1 gave 25% more cells and over a
# quarter of them SLVT.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 943
export SYNTH_HIERARCHICAL = 0
export SKIP_REPORT_METRICS = 1
