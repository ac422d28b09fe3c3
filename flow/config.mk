# ORFS synthesis settings for bipred_search

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
include $(FLOW_DIR)/technology.mk

export DESIGN_NAME = bipred_search
export DESIGN_NICKNAME = bipred_search

# Sources
# The SRAM models in rtl/ are for simulation. Synthesis takes the macros from their Liberty views.
export VERILOG_FILES = $(sort $(shell grep -LE '^\s*module\s+fake(ram|regfile)' $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc

# Units mapped by ABC each on its own (flow/synth.tcl), as module and instance pairs
# In one flat run the lane adder trees ended at the refinement control's worst path, with 134 ps
# of slack at the synthesis gate in one netlist and 220 ps in another after a change elsewhere.
# Kept apart, each unit is mapped against its own critical path (lanes 254 ps).
export SYNTH_UNITS = satd_lane u_lane[0] satd_lane u_lane[1] satd_lane u_lane[2] bank_read u_bank_read \
	candidate_unit u_candidates load_unit u_load refine_ctrl u_refine

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Clock
# Combinational delay target for ABC (flow/synth.tcl): the period less the synthesis gate of
# 189 ps, the uncertainty of 30 ps and about 110 ps of clock to output and setup of the scan flops
export ABC_CLOCK_PERIOD_IN_PS = 943
export ABC_DELAY_TARGET = 610
