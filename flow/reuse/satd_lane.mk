# ORFS settings for satd_lane as a block of its own

REUSE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(REUSE_DIR)/../..)
include $(PROJECT_DIR)/flow/technology.mk

# flow/technology.mk points ORFS at the main folder's platform copy, so the block names its own.
PLATFORM_COPY ?= $(PROJECT_DIR)/build/reuse/platform
export PLATFORM_DIR = $(abspath $(PLATFORM_COPY))

export DESIGN_NAME = satd_lane
export DESIGN_NICKNAME = satd_lane

# Sources
export VERILOG_FILES = $(PROJECT_DIR)/rtl/satd_lane.sv $(PROJECT_DIR)/rtl/clock_gate.sv
export SDC_FILE = $(REUSE_DIR)/satd_lane.sdc

# Unpacked arrays stay plain registers. Without this the lane's residual and horizontal arrays
# were merged into two wide words each (horizontal[1][86]), as bipred_search's were.
export SYNTH_SLANG_ARGS = --no-implicit-memories

# One flat ABC run: the lane is the unit
export SYNTH_UNITS =

# Clock
# Combinational delay target for ABC: the period less the synthesis gate of 189 ps, the
# uncertainty of 30 ps and about 110 ps of clock to output and setup, as for bipred_search
export ABC_CLOCK_PERIOD_IN_PS = 943
export ABC_DELAY_TARGET = 610
