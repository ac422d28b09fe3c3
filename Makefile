# bipred_search build targets

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Eight threads everywhere, and twelve for detailed routing, which runs alone; fixed so that
# runs repeat
NUM_CORES := 8
ROUTE_CORES := 12
OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)

# Block
# The stage scripts take the design, its macros, period and outline from here, so that another
# block reuses them with settings of its own (doc/flow.rst, section on reuse).
export FLOW_DESIGN := bipred_search
export FLOW_MACROS := fakeram_256x64 fakeram7_128x64
export FLOW_CLOCK_PERIOD := 943.0
export FLOW_SCAN_ENABLE := scan_enable
export FLOW_DIE_AREA := 0 0 215.784 162.000
export FLOW_CORE_AREA := 2.16 2.16 213.624 159.840

BUILD := build/flow
PLATFORM_COPY := $(BUILD)/platform
ORFS_WORK := $(abspath $(BUILD)/orfs)
STAGES := $(BUILD)/stages
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
FINAL := build/final

ORFS := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	PLATFORM_COPY=$(abspath $(PLATFORM_COPY)) WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES)
ORFS_NETLIST := $(ORFS_WORK)/results/asap7/$(FLOW_DESIGN)/base/1_2_yosys.v
NETLIST := build/synth/1_synth.v

# Content stamps: each source file has a stamp under build/ whose date moves only when the
# file's content changes, so a stage is redone for new content and never for a new date.
STAMPS := $(BUILD)/stamps
stamped = $(patsubst %,$(STAMPS)/%.sha,$(1))

$(STAMPS)/%.sha: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< > $@.$$$$.new; if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv $@.$$$$.new $@; fi

.PHONY: FORCE
FORCE:

RTL := $(call stamped,$(wildcard rtl/*.sv))
SDC := constraints/bipred_search.sdc constraints/flow.sdc constraints/func.sdc constraints/shift.sdc
LOADER := $(call stamped,flow/load.tcl flow/layer_rc.tcl flow/scan_swap.tcl constraints/bipred_search.sdc \
	constraints/flow.sdc) \
	$(PLATFORM_COPY)/config.mk

.PHONY: all platform synth floorplan tap pdn scan gplace spares dplace place stitch cts grt route eco finish gds \
	report-synth report-gplace report-dplace report-cts report-grt report-route report-final \
	check-floorplan check-floorplan-bad \
	early clean-flow

all: place report-synth report-gplace report-dplace check-floorplan

# Technology setup

platform: $(PLATFORM_COPY)/config.mk

$(PLATFORM_COPY)/config.mk: $(call stamped,flow/setup_platform.py)
	python3 flow/setup_platform.py $(PLATFORM_COPY)

# Synthesis

synth: $(NETLIST)

$(ORFS_NETLIST): $(PLATFORM_COPY)/config.mk $(call stamped,flow/config.mk flow/technology.mk flow/synth.tcl flow/abc_delay.script) $(RTL)
	$(ORFS) clean_synth
	$(ORFS) synth

# The units that ABC mapped apart are flattened again, and the netlist is sized without wires.
FLAT_NETLIST := $(BUILD)/synth/1_3_flat.v

$(FLAT_NETLIST): $(ORFS_NETLIST) $(call stamped,flow/synth_flatten.tcl)
	@mkdir -p $(dir $@) $(LOGS)
	FLOW_PLATFORM=$(PLATFORM_COPY) FLOW_INPUT=$< FLOW_OUTPUT=$@ \
		yosys -q -l $(LOGS)/1_3_flatten.log -c flow/synth_flatten.tcl

$(NETLIST): $(FLAT_NETLIST) $(call stamped,flow/synth_size.tcl) $(LOADER)
	@mkdir -p $(dir $@) $(LOGS)
	FLOW_PLATFORM=$(PLATFORM_COPY) FLOW_INPUT=$< FLOW_SDC=constraints/flow.sdc FLOW_OUTPUT=$@ \
		$(OPENROAD) -log $(LOGS)/1_4_size.log flow/synth_size.tcl

# Floorplan to placement, one database a stage

define stage
$(STAGES)/$(1).odb: $(2) $(call stamped,flow/$(3).tcl $(4)) $(LOADER)
	@mkdir -p $(STAGES) $(LOGS)
	FLOW_PLATFORM=$(PLATFORM_COPY) FLOW_INPUT=$(2) FLOW_SDC=constraints/flow.sdc FLOW_OUTPUT=$$@ $(5) \
		$(if $(6),openroad -no_init -exit -threads $(6),$(OPENROAD)) -log $(LOGS)/$(1).log flow/$(3).tcl
endef

$(eval $(call stage,2_1_floorplan,$(NETLIST),floorplan,flow/place_macros.tcl))
$(eval $(call stage,2_2_tap,$(STAGES)/2_1_floorplan.odb,tap,))
$(eval $(call stage,2_3_pdn,$(STAGES)/2_2_tap.odb,pdn,))
$(eval $(call stage,2_4_scan,$(STAGES)/2_3_pdn.odb,scan,flow/scan_swap.tcl,FLOW_SCAN_SWAP=1))
$(eval $(call stage,3_1_gplace,$(STAGES)/2_4_scan.odb,gplace,))
# Spare cells go in after global placement, and detailed placement legalizes them with the rest
$(eval $(call stage,3_1_spares,$(STAGES)/3_1_gplace.odb,spares,))
$(eval $(call stage,3_2_dplace,$(STAGES)/3_1_spares.odb,dplace,))
$(eval $(call stage,3_3_stitch,$(STAGES)/3_2_dplace.odb,scan_stitch,))

# Clock tree to the final database, with both corners loaded
ROUTE_LOADER := flow/load_route.tcl flow/layer_rc.tcl flow/trim_hold.tcl
ROUTE_ENV = FLOW_REPORTS=$(REPORTS)/$(1)
$(eval $(call stage,4_1_cts,$(STAGES)/3_3_stitch.odb,cts,$(ROUTE_LOADER)))
# The last setup pass of the tree, on the finished tree in a session of its own
$(eval $(call stage,4_2_cts_setup,$(STAGES)/4_1_cts.odb,cts_setup,$(ROUTE_LOADER)))
$(eval $(call stage,5_1_grt,$(STAGES)/4_2_cts_setup.odb,grt,$(ROUTE_LOADER),FLOW_REPORTS=$(REPORTS)/grt))
$(eval $(call stage,5_2_route,$(STAGES)/5_1_grt.odb,drt,$(ROUTE_LOADER),FLOW_CLOCK_TREE_BUILT=1 FLOW_REPORTS=$(REPORTS)/route,$(ROUTE_CORES)))

# ECO on the routed database, from its own extraction
$(STAGES)/5_3_eco.spef: $(STAGES)/5_2_route.odb $(call stamped,flow/eco_extract.tcl $(ROUTE_LOADER)) $(LOADER)
	FLOW_PLATFORM=$(PLATFORM_COPY) FLOW_INPUT=$< FLOW_SDC=constraints/flow.sdc FLOW_OUTPUT=$@ FLOW_CLOCK_TREE_BUILT=1 \
		$(OPENROAD) -log $(LOGS)/5_3_eco_extract.log flow/eco_extract.tcl
# A routing attempt that stops on a pin without access adds its cell to the stage's stuck list,
# and the stage runs afresh with that cell's nets rerouted too, three attempts at most.
$(STAGES)/5_3_eco.odb: $(STAGES)/5_2_route.odb $(STAGES)/5_3_eco.spef $(call stamped,flow/eco.tcl $(ROUTE_LOADER)) $(LOADER)
	@mkdir -p $(STAGES) $(LOGS)
	@rm -f $@.stuck
	@for attempt in 1 2 3; do \
		FLOW_PLATFORM=$(PLATFORM_COPY) FLOW_INPUT=$(STAGES)/5_2_route.odb FLOW_SDC=constraints/flow.sdc FLOW_OUTPUT=$@ \
			FLOW_REPORTS=$(REPORTS)/eco FLOW_SPEF=$(STAGES)/5_3_eco.spef \
			openroad -no_init -exit -threads $(ROUTE_CORES) -log $(LOGS)/5_3_eco_$$attempt.log flow/eco.tcl \
			&& { cp $(LOGS)/5_3_eco_$$attempt.log $(LOGS)/5_3_eco.log; exit 0; }; \
		stuck=$$(cat $@.stuck 2>/dev/null | wc -l); \
		if [ $$stuck -lt $$attempt ]; then echo "eco: attempt $$attempt failed"; exit 1; fi; \
		echo "eco: attempt $$attempt stopped on a pin without access, running again"; \
	done; \
	echo "eco: three attempts stopped on pins without access"; exit 1

$(eval $(call stage,6_1_finish,$(STAGES)/5_3_eco.odb,finish,$(ROUTE_LOADER),FLOW_CLOCK_TREE_BUILT=1 FLOW_FINAL=$(FINAL)))

$(FINAL)/6_final.gds: $(STAGES)/6_1_finish.odb $(call stamped,scripts/gds.sh)
	scripts/gds.sh $(FINAL) $(PLATFORM_COPY) > $(LOGS)/6_2_gds.log 2>&1 || { tail -20 $(LOGS)/6_2_gds.log; exit 1; }

floorplan: $(STAGES)/2_1_floorplan.odb
tap: $(STAGES)/2_2_tap.odb
pdn: $(STAGES)/2_3_pdn.odb
scan: $(STAGES)/2_4_scan.odb
gplace: $(STAGES)/3_1_gplace.odb
spares: $(STAGES)/3_1_spares.odb
dplace: $(STAGES)/3_2_dplace.odb
stitch: $(STAGES)/3_3_stitch.odb
cts: $(STAGES)/4_2_cts_setup.odb
grt: $(STAGES)/5_1_grt.odb
route: $(STAGES)/5_2_route.odb
eco: $(STAGES)/5_3_eco.odb
finish: $(STAGES)/6_1_finish.odb
gds: $(FINAL)/6_final.gds
place: dplace

# Timing at the slow corner, with the stage gates. A report fails when its gate is missed
# or when it cannot time the design.

define report
report-$(1): $(2) $(call stamped,flow/stage_report.tcl constraints/func.sdc) $(LOADER)
	@mkdir -p $(REPORTS) $(LOGS)
	FLOW_PLATFORM=$(PLATFORM_COPY) FLOW_INPUT=$(2) FLOW_SDC=constraints/func.sdc \
	REPORT_STAGE=$(1) REPORT_DIR=$(REPORTS) REPORT_FRACTION=$(3) $(4) \
		$(OPENROAD) -log $(LOGS)/report_$(1).log flow/stage_report.tcl
endef

$(eval $(call report,synth,$(NETLIST),0.20,FLOW_SCAN_SWAP=1))
$(eval $(call report,gplace,$(STAGES)/3_1_gplace.odb,0.12))
$(eval $(call report,dplace,$(STAGES)/3_2_dplace.odb,0.12))
$(eval $(call report,cts,$(STAGES)/4_2_cts_setup.odb,0.06,REPORT_TREE=1))
$(eval $(call report,grt,$(STAGES)/5_1_grt.odb,0.06,REPORT_TREE=1 REPORT_PARASITICS=global_routing))
$(eval $(call report,route,$(STAGES)/5_2_route.odb,0.0,REPORT_TREE=1 REPORT_PARASITICS=extracted))
$(eval $(call report,final,$(STAGES)/6_1_finish.odb,0.0,REPORT_TREE=1 REPORT_PARASITICS=extracted))

# Floorplan targets, and the same check on a database that must fail it. The floorplan's
# utilization is a known miss while signoff/pending lists it, and any other item still fails.

check-floorplan: $(STAGES)/2_4_scan.odb $(STAGES)/3_2_dplace.odb
	scripts/known_miss.sh flow:utilization_floorplan utilization -- \
		env CHECK_DB=$(STAGES)/2_4_scan.odb $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_DB=$(STAGES)/3_2_dplace.odb $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-bad: $(STAGES)/2_4_scan.odb
	@mkdir -p $(BUILD)/cases
	FLOW_INPUT=$(STAGES)/2_4_scan.odb FLOW_OUTPUT=$(BUILD)/cases/misplaced_macro.odb \
		$(OPENROAD) tests/cases/misplaced_macro.tcl
	@if CHECK_DB=$(BUILD)/cases/misplaced_macro.odb $(OPENROAD) scripts/check_floorplan.tcl \
		> $(LOGS)/check_floorplan_bad.log 2>&1; then \
		echo "check_floorplan passed a database with a misplaced macro"; exit 1; \
	elif grep -q "^FAIL macro/T0.macro: orientation R0" $(LOGS)/check_floorplan_bad.log && \
		grep -q "^FAIL macro/T1.macro: .*off the M4 tracks" $(LOGS)/check_floorplan_bad.log; then \
		grep "^FAIL" $(LOGS)/check_floorplan_bad.log; echo "check_floorplan failed it, as expected"; \
	else \
		echo "check_floorplan failed, but not on the misplaced macros"; exit 1; \
	fi

# Constraints and taps of the placed design, judged by sign-off
early: $(STAGES)/3_2_dplace.odb
	signoff run signoff/bipred_search.toml -j $(NUM_CORES) --early $(STAGES)/3_2_dplace.odb

clean-flow:
	rm -rf $(BUILD)/orfs $(STAGES) $(REPORTS) $(LOGS)

# simulation

.PHONY: bench verify ci

# Testbench runs on the RTL, as sign-off runs them
bench:
	signoff run signoff/bipred_search.toml -j $(NUM_CORES) --only lock,design,bench --out build/signoff_bench

# Testbench, coverage and mutants
verify:
	signoff run signoff/bipred_search.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out build/signoff_verify

# Continuous integration: verification, the flow through scan stitching with the gates of
# synthesis and placement, our own checks with their deliberate failures, and the early
# sign-off run on the placed design
ci:
	$(MAKE) verify
	$(MAKE) stitch report-synth report-gplace report-dplace
	$(MAKE) check-floorplan check-floorplan-bad
	$(MAKE) check-four-state check-four-state-bad check-bench-bad
	$(MAKE) check-utilization check-utilization-bad check-known-miss-bad check-slvt check-slvt-bad check-spares check-spares-bad
	$(MAKE) SCAN_DB=$(STAGES)/3_3_stitch.odb check-scan check-scan-bad check-scan-assert-bad
	$(MAKE) early

# Every stage to GDS, the stage gates, the hand-off views, the whole sign-off run and our own
# checks. The gates run beside the views, and the sign-off run beside our own checks, each
# pair on the finished layout; their logs are printed once both are done. Every part runs
# whatever the others give, and the target fails if any gate, the views, the sign-off run or
# one of our own checks failed.
.PHONY: signoff signoff-run own-checks gates
SIGNOFF_LOGS := build/logs

signoff:
	$(MAKE) gds
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	$(MAKE) -k gates > $(SIGNOFF_LOGS)/gates.log 2>&1 & gates=$$!; \
	$(MAKE) views || status=1; \
	wait $$gates || { status=1; echo "make signoff: a stage gate was missed or could not be read"; }; \
	cat $(SIGNOFF_LOGS)/gates.log; \
	$(MAKE) signoff-run > $(SIGNOFF_LOGS)/signoff_run.log 2>&1 & run=$$!; \
	$(MAKE) -k own-checks || status=1; \
	wait $$run || status=1; \
	cat $(SIGNOFF_LOGS)/signoff_run.log; \
	grep -E '^gate [a-z]+: ' $(SIGNOFF_LOGS)/gates.log; \
	exit $$status

signoff-run: $(FINAL)/6_final.gds
	signoff run signoff/bipred_search.toml -j $(NUM_CORES) --record

gates: report-synth report-gplace report-dplace report-cts report-grt report-route report-final

# Each check runs, whatever the others give (-k); the target fails if any failed.
own-checks:
	$(MAKE) -k SCAN_DB=$(abspath $(FINAL)/6_final.odb) CHECK_SLVT_DB=$(abspath $(FINAL)/6_final.odb) \
		CHECK_SPARES_DB=$(abspath $(FINAL)/6_final.odb) RC_ROUTED=$(abspath $(STAGES)/5_2_route.odb) \
		check-scan check-four-state check-utilization check-slvt check-spares check-rc \
		check-timing-model check-timing-model-bad check-abstract check-abstract-bad

$(FINAL)/6_final.odb: $(STAGES)/6_1_finish.odb

include mk/sim_checks.mk mk/views.mk mk/rc.mk
