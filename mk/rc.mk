# Per-layer RC fitted to OpenRCX, and its correlation with the global-route estimate

RC_DIR := build/rc
RC_ROUTED ?= $(STAGES)/5_2_route.odb
RC_SDC ?= constraints/func.sdc
RC_LAYER_FILE ?= flow/layer_rc.tcl
RC_LENGTHS ?= global
RC_RUN ?=
RC_OPENROAD := openroad -no_init -exit -threads 4
RC_PYTHON := OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 python3
RC_LOAD = FLOW_PLATFORM=$(PLATFORM_COPY) FLOW_INPUT=$(RC_ROUTED) FLOW_SDC=$(RC_SDC)

.PHONY: rc-fit check-rc check-rc-bad

# The fit goes to build/rc. It takes effect once copied to flow/layer_rc.tcl, which every
# stage loads after the platform's setRC.tcl. The committed file is this recipe's output on
# run 8's routed database (RC_ROUTED at its 5_2_route.odb, RC_RUN="run 8 (commit 857a9f3)").
rc-fit: $(RC_DIR)/layer_rc.tcl

$(RC_DIR)/net_rc.csv: $(RC_ROUTED) flow/rc_fit.tcl flow/load.tcl $(PLATFORM_COPY)/rcx_patterns.rules
	@mkdir -p $(RC_DIR)
	$(RC_LOAD) RC_TABLE=$@ RC_SPEF=$(RC_DIR)/rc_fit.spef \
		$(RC_OPENROAD) -log $(RC_DIR)/rc_fit.log flow/rc_fit.tcl

$(RC_DIR)/layer_rc.tcl: $(RC_DIR)/net_rc.csv flow/rc_fit.py
	$(RC_PYTHON) flow/rc_fit.py --lengths $(RC_LENGTHS) $(if $(RC_RUN),--run "$(RC_RUN)") $< $@

# The long-net share is a known miss while signoff/pending lists it. The check's summary
# line is a FAIL line of its own.
check-rc: $(RC_ROUTED)
	@mkdir -p $(RC_DIR)
	scripts/known_miss.sh flow:rc_correlation_long_nets 'long_nets|rc_correlation' -- env $(RC_LOAD) RC_LAYER_FILE=$(RC_LAYER_FILE) \
		RC_SPEF=$(RC_DIR)/check_rc.spef $(RC_OPENROAD) -log $(RC_DIR)/check_rc.log scripts/rc_correlation.tcl

# The same check with M2 to M4 at half their capacitance, which it must refuse
check-rc-bad: $(RC_ROUTED)
	@mkdir -p $(RC_DIR)/cases
	cat $(RC_LAYER_FILE) tests/cases/rc_correlation_half_cap.tcl > $(RC_DIR)/cases/half_cap_layer_rc.tcl
	@if $(RC_LOAD) RC_LAYER_FILE=$(RC_DIR)/cases/half_cap_layer_rc.tcl RC_SPEF=$(RC_DIR)/cases/half_cap.spef \
		$(RC_OPENROAD) scripts/rc_correlation.tcl > $(RC_DIR)/check_rc_bad.log 2>&1; then \
		echo "rc_correlation passed M2 to M4 at half capacitance"; exit 1; \
	elif grep -q "^FAIL total_capacitance: .* -[0-9.]*% (limit" $(RC_DIR)/check_rc_bad.log; then \
		grep "^FAIL" $(RC_DIR)/check_rc_bad.log; echo "rc_correlation failed it, as expected"; \
	else \
		tail -5 $(RC_DIR)/check_rc_bad.log; echo "rc_correlation failed, but not on low capacitance"; exit 1; \
	fi
