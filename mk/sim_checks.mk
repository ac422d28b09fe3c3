# Simulation checks, included by the top Makefile

SCAN_DB ?= build/final/6_final.odb
SIM_BUILD := build/simcheck
SIM_LOGS := $(SIM_BUILD)/logs
SIM_OPENROAD := openroad -no_init -exit -threads 2
SIM_KIT_VERILOG ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
SIM_ENV := SIM_OPENROAD="$(SIM_OPENROAD)" SIM_KIT_VERILOG=$(SIM_KIT_VERILOG)

.PHONY: check-four-state check-four-state-bad check-scan check-scan-bad check-scan-assert-bad check-bench-bad

check-four-state:
	tests/sim/four_state_check.sh $(SIM_BUILD)/four_state

check-four-state-bad:
	@mkdir -p $(SIM_LOGS)
	@if tests/sim/four_state_check.sh $(SIM_BUILD)/four_state_bad tests/cases/four_state_unreset_valid.patch \
		> $(SIM_LOGS)/four_state_bad.log 2>&1; then \
		echo "the four-state check passed an RTL whose md_res_valid has no reset"; exit 1; \
	elif grep -q "^FAIL four-state: md_res_valid is x in core cycle" $(SIM_LOGS)/four_state_bad.log && \
		! grep "^FAIL four-state: " $(SIM_LOGS)/four_state_bad.log | grep -v "md_res_valid is x\|unknown control output" | grep -q .; then \
		grep "^FAIL" $(SIM_LOGS)/four_state_bad.log | head -4; echo "the four-state check failed it, as expected"; \
	else \
		cat $(SIM_LOGS)/four_state_bad.log; echo "the four-state check failed, but not on md_res_valid"; exit 1; \
	fi

check-scan:
	$(SIM_ENV) tests/sim/scan_check.sh $(SCAN_DB) $(SIM_BUILD)/scan

# Three broken copies: a chain that skips a flop (the trace must stop at the fork), a clock
# gate whose SE is tied low (the trace passes, the shift must fail on a chain), and a clock
# gate that opens only with scan_enable (the shift passes, the capture must fail)
check-scan-bad:
	@mkdir -p $(SIM_BUILD)/cases $(SIM_LOGS)
	FLOW_INPUT=$(SCAN_DB) FLOW_OUTPUT=$(SIM_BUILD)/cases/scan_chain_skip.odb \
		$(SIM_OPENROAD) tests/cases/scan_chain_skip.tcl > $(SIM_LOGS)/scan_chain_skip_case.log 2>&1 \
		|| { cat $(SIM_LOGS)/scan_chain_skip_case.log; exit 1; }
	@if $(SIM_ENV) tests/sim/scan_check.sh $(SIM_BUILD)/cases/scan_chain_skip.odb $(SIM_BUILD)/scan_chain_skip \
		> $(SIM_LOGS)/scan_chain_skip.log 2>&1; then \
		echo "the scan check passed a chain that skips a flop"; exit 1; \
	elif grep -q "^FAIL chain 3: fork at net .* after flop 8 " $(SIM_LOGS)/scan_chain_skip.log; then \
		grep "^FAIL" $(SIM_LOGS)/scan_chain_skip.log; echo "the scan check failed it, as expected"; \
	else \
		cat $(SIM_LOGS)/scan_chain_skip.log; echo "the scan check failed, but not at the fork after flop 8 of chain 3"; exit 1; \
	fi
	FLOW_INPUT=$(SCAN_DB) FLOW_OUTPUT=$(SIM_BUILD)/cases/scan_gate_closed.odb \
		$(SIM_OPENROAD) tests/cases/scan_gate_closed.tcl > $(SIM_LOGS)/scan_gate_closed_case.log 2>&1 \
		|| { cat $(SIM_LOGS)/scan_gate_closed_case.log; exit 1; }
	@if $(SIM_ENV) tests/sim/scan_check.sh $(SIM_BUILD)/cases/scan_gate_closed.odb $(SIM_BUILD)/scan_gate_closed \
		> $(SIM_LOGS)/scan_gate_closed.log 2>&1; then \
		echo "the scan check passed a lane clock gate that stays closed in shift"; exit 1; \
	elif grep -q "every SE from scan_enable" $(SIM_LOGS)/scan_gate_closed.log && \
		grep -q "^FAIL chain [0-7]: length [0-9]*, [a-z]*: [0-9]* of [0-9]* bits differ" $(SIM_LOGS)/scan_gate_closed.log; then \
		grep "^FAIL" $(SIM_LOGS)/scan_gate_closed.log; echo "the scan check failed it, as expected"; \
	else \
		cat $(SIM_LOGS)/scan_gate_closed.log; echo "the scan check failed, but not in the shift"; exit 1; \
	fi
	FLOW_INPUT=$(SCAN_DB) FLOW_OUTPUT=$(SIM_BUILD)/cases/scan_capture_gate.odb \
		$(SIM_OPENROAD) tests/cases/scan_capture_gate.tcl > $(SIM_LOGS)/scan_capture_gate_case.log 2>&1 \
		|| { cat $(SIM_LOGS)/scan_capture_gate_case.log; exit 1; }
	@if $(SIM_ENV) tests/sim/scan_check.sh $(SIM_BUILD)/cases/scan_capture_gate.odb $(SIM_BUILD)/scan_capture_gate \
		> $(SIM_LOGS)/scan_capture_gate.log 2>&1; then \
		echo "the scan check passed a lane clock gate that closes in the capture cycle"; exit 1; \
	elif grep -q "^FAIL capture chain [0-7]: [0-9]* capture edges on [0-9]* flops" $(SIM_LOGS)/scan_capture_gate.log && \
		! grep -q "^FAIL chain " $(SIM_LOGS)/scan_capture_gate.log; then \
		grep "^FAIL" $(SIM_LOGS)/scan_capture_gate.log; echo "the scan check failed it, as expected"; \
	else \
		cat $(SIM_LOGS)/scan_capture_gate.log; echo "the scan check failed, but not in the capture"; exit 1; \
	fi

# The scan bench with one more clk edge a core period before the capture edge and
# scan_enable falling between the two, which the flow's test-pin multicycle does not cover
check-scan-assert-bad:
	@mkdir -p $(SIM_LOGS)
	@if $(SIM_ENV) SIM_DEFINES=CAPTURE_AT_CORE_PERIOD tests/sim/scan_check.sh $(SCAN_DB) $(SIM_BUILD)/scan_assert_bad \
		> $(SIM_LOGS)/scan_assert_bad.log 2>&1; then \
		echo "the scan check passed a scan_enable change between clk edges a core period apart"; exit 1; \
	elif grep -q "^FAIL test pins: scan_enable changed at .* a gap of 0.943 ns, short of ten core periods" $(SIM_LOGS)/scan_assert_bad.log && \
		[ "$$(grep -c '^FAIL' $(SIM_LOGS)/scan_assert_bad.log)" -eq 1 ]; then \
		grep "^FAIL" $(SIM_LOGS)/scan_assert_bad.log; echo "the scan check failed it, as expected"; \
	else \
		cat $(SIM_LOGS)/scan_assert_bad.log; echo "the scan check failed, but not only on the scan_enable change"; exit 1; \
	fi

# The testbench on three broken copies of the RTL: a request ready that follows the sender's
# pins in the same cycle, a result slice that drops an offered result, and a ring node that
# keeps a configuration request raised through a core reset. Each case lists the checks
# that must fail.
check-bench-bad:
	@mkdir -p $(SIM_LOGS)
	@for case in "bench_request_ready_from_data backpressure ready_at_clock_edge" \
		"bench_result_dropped backpressure result_held_until_taken" \
		"bench_config_stale_after_core_reset reset_config reset_config_bring_up reset_config_core_reset"; do \
		set -- $$case; fault=$$1; run=$$2; shift 2; \
		if tests/sim/bench_case.sh $(SIM_BUILD)/$$fault tests/cases/$$fault.patch $$run > $(SIM_LOGS)/$$fault.log 2>&1; then \
			echo "the bench passed $$fault"; exit 1; \
		fi; \
		for check in "$$@"; do \
			if ! grep -q "^CHECK $$check FAIL" $(SIM_LOGS)/$$fault.log; then \
				cat $(SIM_LOGS)/$$fault.log; echo "the bench failed $$fault, but not on $$check"; exit 1; \
			fi; \
		done; \
		grep "^CHECK .* FAIL" $(SIM_LOGS)/$$fault.log; echo "the bench failed $$fault on $$*, as expected"; \
	done
