# Functional ECO on the final database, in spare cells only, as carried out for erratum 1
# The Makefile includes this file at commit f86947c, where the erratum patches apply. Erratum 1
# is mended in the sources themselves since, so this file is outside the build and CI.

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_WORK := $(ECO)/work
ECO_FINAL := $(ECO)/final
ECO_REPORTS := $(ECO)/reports
ECO_LOGS := $(ECO)/logs
ECO_PATCHES := eco/erratum_1.patch eco/erratum_1_tb.patch
ECO_NETLIST := $(ECO_SRC)/build/synth/1_synth.v
ECO_PLAN := $(ECO_WORK)/patch_plan.txt
ECO_BASE_DB := $(FINAL)/6_final.odb
ECO_DB := $(ECO_FINAL)/6_final.odb
ECO_SYNTH_CORES ?= 4
# Detailed routing runs alone on the machine, at the flow's width
ECO_ROUTE_CORES ?= $(ROUTE_CORES)
ECO_OPENROAD := openroad -no_init -exit -threads 4
ECO_PYTHON := $${PYTHON_EXE:-python3}

.PHONY: eco-source eco-synth eco-patch eco-apply eco-gds eco-report eco-compare eco-all

eco-all: eco-gds eco-report eco-compare

# Release 1.3's sources with the erratum, copied afresh when a source or the patch changes.
# The copy keeps its own build folder, whose stamps decide what it synthesizes again.
ECO_SOURCES := Makefile design.json $(filter-out %functional_eco%,$(wildcard mk/*.mk flow/*.tcl flow/*.py \
	flow/*.mk flow/*.script constraints/*.sdc rtl/*.sv rtl/models/*.sv model/*.sv tb/*.sv scripts/*))

eco-source: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(call stamped,$(ECO_SOURCES) $(ECO_PATCHES))
	@mkdir -p $(ECO_SRC)
	rm -rf $(addprefix $(ECO_SRC)/,Makefile design.json mk flow constraints rtl model tb scripts)
	cp -r Makefile design.json mk flow constraints rtl model tb scripts $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	@touch $@

# New netlist, by the project's own synthesis in the copy. Later stages depend on its content
# stamp, so a synthesis that changes nothing starts nothing after it.
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_SRC)/patched
	$(MAKE) -C $(ECO_SRC) synth NUM_CORES=$(ECO_SYNTH_CORES)

# Connectivity and placement of the new netlist, the base netlist and the base database
ECO_DUMP = @mkdir -p $(ECO_WORK) $(ECO_LOGS); FLOW_PLATFORM=$(PLATFORM_COPY) ECO_DUMP_INPUT=$(1) ECO_DUMP_OUTPUT=$(2) \
	$(ECO_OPENROAD) -log $(ECO_LOGS)/$(notdir $(2)).log flow/functional_eco_dump.tcl > /dev/null

$(ECO_WORK)/new_synth.dump: $(call stamped,$(ECO_NETLIST) flow/functional_eco_dump.tcl) $(PLATFORM_COPY)/config.mk
	$(call ECO_DUMP,$(ECO_NETLIST),$@)

$(ECO_WORK)/base_synth.dump: $(call stamped,$(NETLIST) flow/functional_eco_dump.tcl) $(PLATFORM_COPY)/config.mk
	$(call ECO_DUMP,$(NETLIST),$@)

$(ECO_WORK)/base_layout.dump: $(ECO_BASE_DB) $(call stamped,flow/functional_eco_dump.tcl) $(PLATFORM_COPY)/config.mk
	$(call ECO_DUMP,$(ECO_BASE_DB),$@)

# Patch: changed points, new logic over the base's nets, spares and dead gates
ECO_COMPARE_ARGS = --platform $(PLATFORM_COPY) --new $(ECO_WORK)/new_synth.dump --base $(ECO_WORK)/base_synth.dump \
	--layout $(ECO_WORK)/base_layout.dump

eco-patch: $(ECO_PLAN)

$(ECO_PLAN): $(ECO_WORK)/new_synth.dump $(ECO_WORK)/base_synth.dump $(ECO_WORK)/base_layout.dump \
		$(call stamped,flow/functional_eco_patch.py)
	python3 flow/functional_eco_patch.py $(ECO_COMPARE_ARGS) --work $(ECO_WORK)/patch --plan $@ \
		> $(ECO_LOGS)/functional_eco_patch.log 2>&1 || { tail -20 $(ECO_LOGS)/functional_eco_patch.log; exit 1; }
	@grep -E "^(compare|patch|spare|dead|plan):|^  (changed|inherited)" $(ECO_LOGS)/functional_eco_patch.log

# The edit and the routing of the changed nets, on a copy of the final database with its fill
eco-apply: $(ECO_DB)

$(ECO_DB): $(ECO_BASE_DB) $(ECO_PLAN) $(call stamped,flow/functional_eco_apply.tcl $(ROUTE_LOADER)) $(LOADER)
	@mkdir -p $(ECO_FINAL) $(ECO_REPORTS) $(ECO_LOGS)
	FLOW_PLATFORM=$(PLATFORM_COPY) FLOW_INPUT=$(ECO_BASE_DB) FLOW_SDC=constraints/flow.sdc FLOW_CLOCK_TREE_BUILT=1 \
	FLOW_REPORTS=$(ECO_REPORTS) ECO_PLAN=$(ECO_PLAN) FLOW_OUTPUT=$@ \
		openroad -no_init -exit -threads $(ECO_ROUTE_CORES) -log $(ECO_LOGS)/functional_eco_apply.log \
		flow/functional_eco_apply.tcl

$(ECO_FINAL)/6_final.def $(ECO_FINAL)/6_final.v: $(ECO_DB)
$(FINAL)/6_final.def: $(FINAL)/6_final.odb

eco-gds: $(ECO_FINAL)/6_final.gds

$(ECO_FINAL)/6_final.gds: $(ECO_DB) $(call stamped,scripts/gds.sh)
	scripts/gds.sh $(ECO_FINAL) $(PLATFORM_COPY) > $(ECO_LOGS)/functional_eco_gds.log 2>&1 || \
		{ tail -20 $(ECO_LOGS)/functional_eco_gds.log; exit 1; }

# Timing at the slow corner on the extracted ECO database, as report-final, and the paths
# into the changed registers
eco-report: $(ECO_DB) $(ECO_PLAN) $(call stamped,flow/stage_report.tcl flow/functional_eco_report.tcl \
		constraints/func.sdc) $(LOADER)
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	FLOW_PLATFORM=$(PLATFORM_COPY) FLOW_INPUT=$(ECO_DB) FLOW_SDC=constraints/func.sdc \
	REPORT_STAGE=functional_eco REPORT_DIR=$(ECO_REPORTS) REPORT_FRACTION=0.0 REPORT_ONLY=$(REPORT_ONLY) \
	REPORT_TREE=1 REPORT_PARASITICS=extracted ECO_PLAN=$(ECO_PLAN) \
		$(OPENROAD) -log $(ECO_LOGS)/report_functional_eco.log flow/functional_eco_report.tcl

# Nets and spares from the DEFs, and shapes by layer from the GDS files, for the record
eco-compare: $(ECO_REPORTS)/functional_eco_changes.md

$(ECO_REPORTS)/functional_eco_changes.md: $(ECO_FINAL)/6_final.gds $(ECO_FINAL)/6_final.def $(FINAL)/6_final.gds \
		$(FINAL)/6_final.def $(ECO_PLAN) $(call stamped,flow/functional_eco_compare.py)
	@mkdir -p $(ECO_REPORTS)
	$(ECO_PYTHON) flow/functional_eco_compare.py --base-def $(FINAL)/6_final.def --eco-def $(ECO_FINAL)/6_final.def \
		--base-gds $(FINAL)/6_final.gds --eco-gds $(ECO_FINAL)/6_final.gds --plan $(ECO_PLAN) \
		--lyp $(PLATFORM_COPY)/KLayout/asap7.lyp --report $@
