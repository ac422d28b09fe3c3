# satd_lane to global placement in build/reuse: make -f flow/reuse/satd_lane_trial.mk report-gplace

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Four threads, because the machine runs other place-and-route beside this trial
NUM_CORES := 4
OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)

# Block
# The same variables that the project's Makefile exports for bipred_search. The lane has no
# scan enable port, so the scan flops take test_enable, which the SDC times as a test pin.
# The outline is the core that flow/reuse/floorplan.tcl sized for 60% utilization when ABC
# still mapped to SLVT. It stays fixed, as for a frozen RTL, and now holds the netlist at 55.7%.
export FLOW_DESIGN := satd_lane
export FLOW_MACROS :=
export FLOW_CLOCK_PERIOD := 943.0
export FLOW_SCAN_ENABLE := test_enable
export FLOW_DIE_AREA := 0 0 66.474 66.960
export FLOW_CORE_AREA := 2.16 2.16 64.314 64.800

BUILD := build/reuse
PLATFORM_COPY := $(BUILD)/platform
ORFS_WORK := $(abspath $(BUILD)/orfs)
STAGES := $(BUILD)/stages
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
SDC := flow/reuse/satd_lane.sdc
FLOW_ENV = FLOW_PLATFORM=$(PLATFORM_COPY) FLOW_SDC=$(SDC)

ORFS := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/reuse/satd_lane.mk) \
	PLATFORM_COPY=$(abspath $(PLATFORM_COPY)) WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES)
ORFS_NETLIST := $(ORFS_WORK)/results/asap7/$(FLOW_DESIGN)/base/1_2_yosys.v
NETLIST := $(BUILD)/synth/1_synth.v

LOADER := flow/load.tcl flow/layer_rc.tcl flow/scan_swap.tcl $(SDC) $(PLATFORM_COPY)/config.mk

.PHONY: platform synth floorplan tap pdn scan gplace report-synth report-gplace

# Technology setup

platform: $(PLATFORM_COPY)/config.mk

$(PLATFORM_COPY)/config.mk: flow/setup_platform.py
	python3 flow/setup_platform.py $(PLATFORM_COPY)

# Synthesis, flattening and sizing, as for bipred_search

synth: $(NETLIST)

$(ORFS_NETLIST): $(PLATFORM_COPY)/config.mk flow/reuse/satd_lane.mk flow/technology.mk flow/synth.tcl \
		flow/abc_delay.script rtl/satd_lane.sv rtl/clock_gate.sv
	$(ORFS) clean_synth
	$(ORFS) synth

FLAT_NETLIST := $(BUILD)/synth/1_3_flat.v

$(FLAT_NETLIST): $(ORFS_NETLIST) flow/synth_flatten.tcl
	@mkdir -p $(dir $@) $(LOGS)
	FLOW_PLATFORM=$(PLATFORM_COPY) FLOW_INPUT=$< FLOW_OUTPUT=$@ \
		yosys -q -l $(LOGS)/1_3_flatten.log -c flow/synth_flatten.tcl

$(NETLIST): $(FLAT_NETLIST) flow/synth_size.tcl $(LOADER)
	$(FLOW_ENV) FLOW_INPUT=$< FLOW_OUTPUT=$@ $(OPENROAD) -log $(LOGS)/1_4_size.log flow/synth_size.tcl

# Floorplan to global placement
# The floorplan is the new-block template with the lane's pins. The other stages are the
# project's own scripts.

$(STAGES)/2_1_floorplan.odb: $(NETLIST) flow/reuse/floorplan.tcl flow/reuse/satd_lane_pins.tcl $(LOADER)
	@mkdir -p $(STAGES) $(LOGS)
	$(FLOW_ENV) FLOW_INPUT=$< FLOW_OUTPUT=$@ FLOW_PINS=flow/reuse/satd_lane_pins.tcl \
		$(OPENROAD) -log $(LOGS)/2_1_floorplan.log flow/reuse/floorplan.tcl

$(STAGES)/2_2_tap.odb: $(STAGES)/2_1_floorplan.odb flow/tap.tcl $(LOADER)
	$(FLOW_ENV) FLOW_INPUT=$< FLOW_OUTPUT=$@ $(OPENROAD) -log $(LOGS)/2_2_tap.log flow/tap.tcl

$(STAGES)/2_3_pdn.odb: $(STAGES)/2_2_tap.odb flow/pdn.tcl $(LOADER)
	$(FLOW_ENV) FLOW_INPUT=$< FLOW_OUTPUT=$@ $(OPENROAD) -log $(LOGS)/2_3_pdn.log flow/pdn.tcl

$(STAGES)/2_4_scan.odb: $(STAGES)/2_3_pdn.odb flow/scan.tcl $(LOADER)
	$(FLOW_ENV) FLOW_INPUT=$< FLOW_OUTPUT=$@ FLOW_SCAN_SWAP=1 \
		$(OPENROAD) -log $(LOGS)/2_4_scan.log flow/scan.tcl

$(STAGES)/3_1_gplace.odb: $(STAGES)/2_4_scan.odb flow/gplace.tcl $(LOADER)
	$(FLOW_ENV) FLOW_INPUT=$< FLOW_OUTPUT=$@ $(OPENROAD) -log $(LOGS)/3_1_gplace.log flow/gplace.tcl

floorplan: $(STAGES)/2_1_floorplan.odb
tap: $(STAGES)/2_2_tap.odb
pdn: $(STAGES)/2_3_pdn.odb
scan: $(STAGES)/2_4_scan.odb
gplace: $(STAGES)/3_1_gplace.odb

# Gates at 20% and 12% of the period, slow corner, placement parasitics once placed

define report
report-$(1): $(2) flow/stage_report.tcl $(LOADER)
	@mkdir -p $(REPORTS) $(LOGS)
	$(FLOW_ENV) FLOW_INPUT=$(2) REPORT_STAGE=$(1) REPORT_DIR=$(REPORTS) REPORT_FRACTION=$(3) \
	$(4) $(OPENROAD) -log $(LOGS)/report_$(1).log flow/stage_report.tcl
endef

$(eval $(call report,synth,$(NETLIST),0.20,FLOW_SCAN_SWAP=1))
$(eval $(call report,gplace,$(STAGES)/3_1_gplace.odb,0.12))
