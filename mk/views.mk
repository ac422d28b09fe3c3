# Hand-off views and our own utilization and SLVT checks

# One thread a session, beside a flow run that takes eight
VIEWS_OPENROAD := openroad -no_init -exit -threads 1

VIEWS_DB ?= build/final/6_final.odb
VIEWS_DIR ?= build/views
VIEWS_GDS ?= build/final/6_final.gds
VIEWS_CLOCKS ?= propagated
VIEWS_EXTRACT ?= 1
VIEWS_SPEF ?= $(if $(filter 1,$(VIEWS_EXTRACT)),$(VIEWS_DIR)/bipred_search.spef)
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_ENV = FLOW_PLATFORM=$(PLATFORM_COPY) VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) \
	VIEWS_CLOCKS=$(VIEWS_CLOCKS) VIEWS_EXTRACT=$(VIEWS_EXTRACT) VIEWS_SPEF=$(VIEWS_SPEF)
VIEWS_LOADER := flow/views.tcl $(PLATFORM_COPY)/config.mk

# The views take the database as it is. Named by its absolute path, it matches none of the
# flow's rules, so a stale stage never starts the flow behind a views run.
VIEWS_DB_FILE = $(abspath $(VIEWS_DB))

VIEWS_PHYSICAL := $(addprefix $(VIEWS_DIR)/bipred_search,.v _pg.v .lef $(if $(VIEWS_SPEF),.spef))
VIEWS_LIBERTY := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/bipred_search_$(corner).lib)
VIEWS_SDC := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/bipred_search_$(mode).sdc)

.PHONY: views views-gds views-release check-utilization check-utilization-bad check-slvt check-slvt-bad check-spares check-spares-bad \
	check-timing-model check-timing-model-bad check-abstract check-abstract-bad

views: $(VIEWS_PHYSICAL) $(VIEWS_LIBERTY) $(VIEWS_SDC) views-gds

# Netlists, abstract and SPEF come from one session, with extraction last.
$(VIEWS_PHYSICAL) &: $(VIEWS_DB_FILE) flow/views_physical.tcl $(PLATFORM_COPY)/config.mk
	@mkdir -p $(VIEWS_LOGS)
	$(VIEWS_ENV) $(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/physical.log flow/views_physical.tcl

# One session a corner, with only that corner's libraries loaded. It also writes the corner's
# early view (bipred_search_CORNER_early.lib), the minimum delays for the top's hold.
$(VIEWS_LIBERTY): $(VIEWS_DIR)/bipred_search_%.lib: $(VIEWS_DB_FILE) $(VIEWS_SPEF) flow/views_liberty.tcl $(VIEWS_LOADER) \
		constraints/views.sdc constraints/func.sdc constraints/bipred_search.sdc
	@mkdir -p $(VIEWS_LOGS)
	$(VIEWS_ENV) VIEWS_CORNER=$* $(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/liberty_$*.log flow/views_liberty.tcl

# Constraints are read at the slow corner, where the port budgets were set.
$(VIEWS_SDC): $(VIEWS_DIR)/bipred_search_%.sdc: $(VIEWS_DB_FILE) $(VIEWS_SPEF) flow/views_sdc.tcl $(VIEWS_LOADER) \
		constraints/%.sdc constraints/bipred_search.sdc
	@mkdir -p $(VIEWS_LOGS)
	$(VIEWS_ENV) VIEWS_CORNER=ss VIEWS_MODE=$* $(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/sdc_$*.log flow/views_sdc.tcl

views-gds:
	@mkdir -p $(VIEWS_DIR)
	@if [ -f $(VIEWS_GDS) ]; then \
		cp $(VIEWS_GDS) $(VIEWS_DIR)/bipred_search.gds && echo "views: GDS copied from $(VIEWS_GDS)"; \
	else \
		rm -f $(VIEWS_DIR)/bipred_search.gds; echo "views: no GDS at $(VIEWS_GDS), none copied"; \
	fi

# Release copies of the abstract and the timing views, which are committed under views/
views-release: $(VIEWS_DIR)/bipred_search.lef $(VIEWS_LIBERTY)
	@mkdir -p views
	cp $^ $(VIEWS_LIBERTY:.lib=_early.lib) views/

# Our own checks of the views

VIEWS_CHECKS = $(VIEWS_DIR)/checks
VIEWS_STA := sta -no_init -exit
TIMING_MODEL_CORNERS := ss ff
TIMING_MODEL_ENV = CHECK_DIR=$(VIEWS_CHECKS) FLOW_PLATFORM=$(PLATFORM_COPY)

# The block itself, one corner a session, with the views' SPEF
$(VIEWS_CHECKS)/block_%.tsv: $(VIEWS_DB_FILE) $(VIEWS_SPEF) scripts/check_timing_model.tcl \
		constraints/func.sdc constraints/bipred_search.sdc $(PLATFORM_COPY)/config.mk
	@mkdir -p $(VIEWS_CHECKS)
	$(TIMING_MODEL_ENV) CHECK_SIDE=block CHECK_CORNER=$* CHECK_DB=$(VIEWS_DB) CHECK_SPEF=$(VIEWS_SPEF) \
		timeout 1800 $(VIEWS_OPENROAD) -log $(VIEWS_CHECKS)/block_$*.log scripts/check_timing_model.tcl

# Each corner's view in a one-cell top; every corner runs before the verdict
check-timing-model: $(foreach corner,$(TIMING_MODEL_CORNERS),$(VIEWS_CHECKS)/block_$(corner).tsv \
		$(VIEWS_DIR)/bipred_search_$(corner).lib)
	@status=0; for corner in $(TIMING_MODEL_CORNERS); do \
		$(TIMING_MODEL_ENV) CHECK_SIDE=model CHECK_CORNER=$$corner CHECK_LIB=$(VIEWS_DIR)/bipred_search_$$corner.lib \
			CHECK_LIB_EARLY=$(VIEWS_DIR)/bipred_search_$${corner}_early.lib \
			timeout 600 $(VIEWS_STA) scripts/check_timing_model.tcl > $(VIEWS_CHECKS)/model_$$corner.log 2>&1 || status=1; \
		grep -E "^(PASS|FAIL|Error|check_timing_model)" $(VIEWS_CHECKS)/model_$$corner.log || tail -5 $(VIEWS_CHECKS)/model_$$corner.log; \
	done; exit $$status

# The slow view without md_req_valid's checks, which the check must refuse
check-timing-model-bad: $(VIEWS_CHECKS)/block_ss.tsv $(VIEWS_DIR)/bipred_search_ss.lib \
		tests/cases/views_timing_model_dropped_arc.tcl scripts/check_timing_model.tcl
	@mkdir -p $(VIEWS_CHECKS)/cases
	FLOW_INPUT=$(VIEWS_DIR)/bipred_search_ss.lib FLOW_OUTPUT=$(VIEWS_CHECKS)/cases/dropped_arc_ss.lib \
		tclsh tests/cases/views_timing_model_dropped_arc.tcl
	@if $(TIMING_MODEL_ENV) CHECK_SIDE=model CHECK_CORNER=ss CHECK_LIB=$(VIEWS_CHECKS)/cases/dropped_arc_ss.lib \
		CHECK_LIB_EARLY=$(VIEWS_DIR)/bipred_search_ss_early.lib \
		timeout 600 $(VIEWS_STA) scripts/check_timing_model.tcl > $(VIEWS_CHECKS)/check_timing_model_bad.log 2>&1; then \
		echo "check_timing_model passed a view without md_req_valid's checks"; exit 1; \
	elif grep -q "^FAIL md_requests SS: .*md_req_valid setup timed in the block, untimed at the top" \
			$(VIEWS_CHECKS)/check_timing_model_bad.log; then \
		grep "^FAIL" $(VIEWS_CHECKS)/check_timing_model_bad.log; echo "check_timing_model failed it, as expected"; \
	else \
		tail -5 $(VIEWS_CHECKS)/check_timing_model_bad.log; \
		echo "check_timing_model failed, but not on the dropped checks"; exit 1; \
	fi

check-abstract: $(VIEWS_DIR)/bipred_search.lef $(VIEWS_DIR)/bipred_search.v scripts/check_abstract.tcl
	FLOW_PLATFORM=$(PLATFORM_COPY) CHECK_LEF=$(VIEWS_DIR)/bipred_search.lef CHECK_NETLIST=$(VIEWS_DIR)/bipred_search.v \
		timeout 600 $(VIEWS_OPENROAD) scripts/check_abstract.tcl

# The abstract with md_res_valid moved to the north edge, which the check must refuse
check-abstract-bad: $(VIEWS_DIR)/bipred_search.lef $(VIEWS_DIR)/bipred_search.v scripts/check_abstract.tcl \
		tests/cases/views_abstract_pin_north.tcl
	@mkdir -p $(VIEWS_CHECKS)/cases
	FLOW_INPUT=$(VIEWS_DIR)/bipred_search.lef FLOW_OUTPUT=$(VIEWS_CHECKS)/cases/pin_north.lef \
		tclsh tests/cases/views_abstract_pin_north.tcl
	@if FLOW_PLATFORM=$(PLATFORM_COPY) CHECK_LEF=$(VIEWS_CHECKS)/cases/pin_north.lef CHECK_NETLIST=$(VIEWS_DIR)/bipred_search.v \
		timeout 600 $(VIEWS_OPENROAD) scripts/check_abstract.tcl > $(VIEWS_CHECKS)/check_abstract_bad.log 2>&1; then \
		echo "check_abstract passed an abstract with a pin on the north edge"; exit 1; \
	elif grep -q "^FAIL pin md_res_valid: on the north edge on M4 .*planned east on M4" $(VIEWS_CHECKS)/check_abstract_bad.log; then \
		grep "^FAIL" $(VIEWS_CHECKS)/check_abstract_bad.log; echo "check_abstract failed it, as expected"; \
	else \
		tail -5 $(VIEWS_CHECKS)/check_abstract_bad.log; \
		echo "check_abstract failed, but not on the moved pin"; exit 1; \
	fi

# Utilization of the floorplan, and the SLVT share of any database

CHECK_DIR := build/checks
CHECK_UTILIZATION_DB ?= $(STAGES)/2_4_scan.odb
CHECK_SLVT_DB ?= $(STAGES)/3_3_stitch.odb

# The floorplan's utilization is a known miss while signoff/pending lists it
check-utilization: $(CHECK_UTILIZATION_DB) scripts/check_utilization.tcl
	scripts/known_miss.sh flow:utilization_floorplan utilization -- env CHECK_DB=$(CHECK_UTILIZATION_DB) \
		timeout 600 $(VIEWS_OPENROAD) scripts/check_utilization.tcl

# A listed check that passes, an unlisted one that fails, and a listed one that fails on
# another item must each fail
.PHONY: check-known-miss-bad
check-known-miss-bad:
	@if KNOWN_MISS_PENDING=tests/cases/known_miss_pending scripts/known_miss.sh flow:listed_case case -- \
		echo "PASS case: listed"; then echo "known_miss.sh passed a listed check that passed"; exit 1; fi
	@if KNOWN_MISS_PENDING=tests/cases/known_miss_pending scripts/known_miss.sh flow:other_case case -- \
		sh -c 'echo "FAIL case: unlisted"; exit 1'; then echo "known_miss.sh passed an unlisted check that failed"; exit 1; fi
	@if KNOWN_MISS_PENDING=tests/cases/known_miss_pending scripts/known_miss.sh flow:listed_case case -- \
		sh -c 'echo "FAIL case: listed"; echo "FAIL input: no database"; exit 1'; then \
		echo "known_miss.sh passed a listed check that also failed on its input"; exit 1; fi
	@KNOWN_MISS_PENDING=tests/cases/known_miss_pending scripts/known_miss.sh flow:listed_case case -- \
		sh -c 'echo "FAIL case: listed"; exit 1'
	@echo "known_miss.sh failed the three bad cases, as expected"

# Spare cells against their plan
CHECK_SPARES_DB ?= $(STAGES)/3_3_stitch.odb
SPARE_PLAN := $(STAGES)/3_1_spares.odb.spares

check-spares: $(CHECK_SPARES_DB) scripts/check_spares.tcl
	CHECK_DB=$(CHECK_SPARES_DB) CHECK_PLAN=$(SPARE_PLAN) timeout 600 $(VIEWS_OPENROAD) scripts/check_spares.tcl

check-slvt: $(CHECK_SLVT_DB) scripts/check_slvt.tcl
	CHECK_DB=$(CHECK_SLVT_DB) timeout 600 $(VIEWS_OPENROAD) scripts/check_slvt.tcl

# The same checks on databases that must fail them
check-utilization-bad: $(STAGES)/2_4_scan.odb scripts/check_utilization.tcl tests/cases/utilization_overfull.tcl
	@mkdir -p $(CHECK_DIR)/cases
	FLOW_INPUT=$(STAGES)/2_4_scan.odb FLOW_OUTPUT=$(CHECK_DIR)/cases/utilization_overfull.odb \
		$(VIEWS_OPENROAD) tests/cases/utilization_overfull.tcl
	@if CHECK_DB=$(CHECK_DIR)/cases/utilization_overfull.odb timeout 600 $(VIEWS_OPENROAD) \
		scripts/check_utilization.tcl > $(CHECK_DIR)/check_utilization_bad.log 2>&1; then \
		echo "check_utilization passed an overfull floorplan"; exit 1; \
	elif grep -q "^FAIL utilization: .*allowed 51.0 to 53.0" $(CHECK_DIR)/check_utilization_bad.log; then \
		grep "^FAIL" $(CHECK_DIR)/check_utilization_bad.log; echo "check_utilization failed it, as expected"; \
	else \
		cat $(CHECK_DIR)/check_utilization_bad.log; \
		echo "check_utilization failed, but not on the utilization"; exit 1; \
	fi

check-slvt-bad: $(STAGES)/3_3_stitch.odb scripts/check_slvt.tcl tests/cases/slvt_overswapped.tcl
	@mkdir -p $(CHECK_DIR)/cases
	FLOW_INPUT=$(STAGES)/3_3_stitch.odb FLOW_OUTPUT=$(CHECK_DIR)/cases/slvt_overswapped.odb \
		$(VIEWS_OPENROAD) tests/cases/slvt_overswapped.tcl
	@if CHECK_DB=$(CHECK_DIR)/cases/slvt_overswapped.odb timeout 600 $(VIEWS_OPENROAD) \
		scripts/check_slvt.tcl > $(CHECK_DIR)/check_slvt_bad.log 2>&1; then \
		echo "check_slvt passed a database with too many SLVT cells"; exit 1; \
	elif grep -q "^FAIL slvt: .*over 25.0%" $(CHECK_DIR)/check_slvt_bad.log; then \
		grep "^FAIL" $(CHECK_DIR)/check_slvt_bad.log; echo "check_slvt failed it, as expected"; \
	else \
		cat $(CHECK_DIR)/check_slvt_bad.log; \
		echo "check_slvt failed, but not on the SLVT share"; exit 1; \
	fi

check-spares-bad: $(STAGES)/3_3_stitch.odb scripts/check_spares.tcl tests/cases/spares_disturbed.tcl
	@mkdir -p $(CHECK_DIR)/cases
	FLOW_INPUT=$(STAGES)/3_3_stitch.odb FLOW_OUTPUT=$(CHECK_DIR)/cases/spares_disturbed.odb \
		$(VIEWS_OPENROAD) tests/cases/spares_disturbed.tcl
	@if CHECK_DB=$(CHECK_DIR)/cases/spares_disturbed.odb CHECK_PLAN=$(SPARE_PLAN) timeout 600 $(VIEWS_OPENROAD) \
		scripts/check_spares.tcl > $(CHECK_DIR)/check_spares_bad.log 2>&1; then \
		echo "check_spares passed a database with disturbed spares"; exit 1; \
	elif grep -q "^FAIL spares: spare_g000_nand2_0 is NAND2x2_ASAP7_75t_L, planned NAND2x1_ASAP7_75t_L" $(CHECK_DIR)/check_spares_bad.log && \
		grep -q "^FAIL spares: spare_g001_inv_0 (INVx2_ASAP7_75t_L) was removed" $(CHECK_DIR)/check_spares_bad.log && \
		grep -q "^FAIL spares: spare_g002_xor2_0 is not dont_touch" $(CHECK_DIR)/check_spares_bad.log; then \
		grep "^FAIL" $(CHECK_DIR)/check_spares_bad.log; echo "check_spares failed it, as expected"; \
	else \
		cat $(CHECK_DIR)/check_spares_bad.log; \
		echo "check_spares failed, but not on all three disturbed spares"; exit 1; \
	fi
