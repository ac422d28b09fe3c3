# ASAP7 settings for ORFS synthesis, the same for every block of the flow
#
# A block's own settings file sets PROJECT_DIR, the design and its sources, the clock period
# and ABC_DELAY_TARGET, and includes this file. Nothing here names a design, a source or a macro.

TECHNOLOGY_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Platform copy made by flow/setup_platform.py, with our own don't-use list
PLATFORM_COPY ?= $(PROJECT_DIR)/build/flow/platform
export PLATFORM = asap7
export PLATFORM_DIR = $(abspath $(PLATFORM_COPY))

# Frontend
# The RTL carries concurrent assertions, which only the slang frontend reads (and skips).
export SYNTH_HDL_FRONTEND = slang
export YOSYS_FLAGS = -v 3
export SYNTH_SCRIPT = $(TECHNOLOGY_DIR)/synth.tcl

# Unpacked arrays stay plain registers (coefficient[456]). As inferred memories, all words of an
# array written in one cycle were merged into wide ones (coefficient[1][415]), whose flop names
# belong to other bits of the RTL, and the equivalence check with the RTL pairs flops by name.
export SYNTH_SLANG_ARGS = --no-implicit-memories

# Library
# LVT comes first, so flops, ties and clock buffers are LVT. ABC maps to LVT and RVT only:
# with SLVT as well, bipred_search's units mapped apart came out 31.6% SLVT. The sizing step
# after mapping moves to SLVT only the cells that its target needs (0.7% of bipred_search's).
export ASAP7_USE_VT = LVT RVT
export CORNER = WC

# Mapping
# Without the stock full and half adder map, and without the generic ABC pass of 'synth',
# bipred_search synthesized 74 ps faster at SS. ABC_AREA = 1 gave 25% more cells and over a
# quarter of them SLVT.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0
export SKIP_REPORT_METRICS = 1
