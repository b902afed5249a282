SHELL := /bin/bash
BUILD := build
NUM_CORES ?= 8
PYTHON ?= python3

RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
SIM_MODELS := tb/sram/fakeram7_64x256.sv tb/sram/fakeram_256x128.sv tb/cells/ICGx1_ASAP7_75t_R.sv

.PHONY: all bench model cases signoff views ci ci-model ci-signoff ci-xcheck ci-formal ci-flow ci-early xcheck xcheck-bad

all: views rev1_1-views

# model and cases
model:
	$(PYTHON) model/test_bme_model.py

cases:
	$(PYTHON) model/make_cases.py

# rtl bench, own quick build outside sign-off
$(BUILD)/bench/Vbme_tb: $(RTL) $(BENCH) $(SIM_MODELS)
	mkdir -p $(BUILD)/bench
	verilator --binary --timing -j 4 -Wno-fatal --top-module bme_tb \
		--Mdir $(BUILD)/bench -o Vbme_tb $(SIM_MODELS) $(RTL) $(BENCH) >$(BUILD)/bench/build.log 2>&1 \
		|| { tail -30 $(BUILD)/bench/build.log; exit 1; }

bench: $(BUILD)/bench/Vbme_tb
	@fail=0; for run in $(RUNS); do \
		args=$$(echo $$run | tr ',' ' '); \
		$(BUILD)/bench/Vbme_tb $$args +period_ns=1.0 >$(BUILD)/bench/$$run.log 2>&1; \
		last=$$(grep -v '^- ' $(BUILD)/bench/$$run.log | tail -1); \
		echo "$$run: $$last"; \
		[ "$$last" = "BENCH PASS" ] || fail=1; \
	done; exit $$fail

# sign-off of both releases: each configuration's verdict on its finished
# layout, then the project's own checks on it, each on one line; a miss of any
# fails the target
OWN_CHECKS := xcheck scan-sim own-checks views-check
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_ARGS ?=

signoff: finish views rev1_1-finish rev1_1-views
	@mkdir -p $(BUILD)/own $(REV11)/own
	signoff run signoff/bme.toml -j $(NUM_CORES) $(SIGNOFF_ARGS); verdict=$$?; \
	signoff run signoff/bme_rev1_1.toml -j $(NUM_CORES) $(SIGNOFF_ARGS); verdict_rev1_1=$$?; \
	failed=0; for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory $$check >$(BUILD)/own/$$check.log 2>&1; then echo "PASS $$check"; \
		else echo "FAIL $$check (see $(BUILD)/own/$$check.log)"; failed=$$((failed + 1)); fi; \
	done; \
	for check in $(REV11_OWN_CHECKS); do \
		if $(MAKE) --no-print-directory $$check >$(REV11)/own/$$check.log 2>&1; then echo "PASS $$check"; \
		else echo "FAIL $$check (see $(REV11)/own/$$check.log)"; failed=$$((failed + 1)); fi; \
	done; \
	echo "own checks: $$failed failed"; [ $$verdict = 0 ] && [ $$verdict_rev1_1 = 0 ] && [ $$failed = 0 ]

include flow/flow.mk
include flow/views/views.mk
include flow/views/pin_access.mk
include flow/power/power.mk
include flow/checks/checks.mk
include tests/scan/scan.mk
include tests/formal/formal.mk
include eco/rev1_1/rev1_1.mk
include eco/rev1_2/rev1_2.mk

# ci: the checks that every landing runs, one line each, then a count. The
# functional checks run beside the flow, which takes most of the time.
CI_CHECKS := ci-model ci-signoff ci-rev1_1 ci-xcheck ci-formal
CI_FLOW := ci-flow ci-early
# CI places without the timing- and routability-driven modes (2 instead of 10
# minutes); what it checks on the placed database (constraints, floorplan,
# chains, legality, grid, taps) does not depend on them.
CI_FLOW_EXTRA := GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0

ci:
	@mkdir -p $(BUILD)/ci
	@for step in $(CI_CHECKS); do \
		if $(MAKE) --no-print-directory $$step NUM_CORES=4 >$(BUILD)/ci/$$step.log 2>&1; then echo pass >$(BUILD)/ci/$$step.result; \
		else echo fail >$(BUILD)/ci/$$step.result; fi; \
	done & \
	for step in $(CI_FLOW); do \
		if $(MAKE) --no-print-directory $$step FLOW_EXTRA='$(CI_FLOW_EXTRA)' >$(BUILD)/ci/$$step.log 2>&1; then echo pass >$(BUILD)/ci/$$step.result; \
		else echo fail >$(BUILD)/ci/$$step.result; fi; \
	done; \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_CHECKS) $(CI_FLOW); do \
		if [ "$$(cat $(BUILD)/ci/$$step.result 2>/dev/null)" = pass ]; then \
			echo "PASS $$step"; passed=$$((passed + 1)); \
		else \
			echo "FAIL $$step"; tail -25 $(BUILD)/ci/$$step.log; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed = 0 ]

ci-model:
	$(PYTHON) -m pytest -q model

ci-signoff:
	signoff run signoff/bme.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(BUILD)/signoff/ci

ci-xcheck: xcheck xcheck-bad

ci-formal: formal formal-bad

ci-flow: flow-ci

ci-early: place
	signoff run signoff/bme.toml --early $(FLOW_RESULTS)/3_place.odb -j $(NUM_CORES) --out $(BUILD)/signoff/early

# four-state run: no control output unknown after reset
xcheck:
	mkdir -p $(BUILD)/xcheck
	iverilog -g2012 -o $(BUILD)/xcheck/sim -s bme_xcheck_tb tests/xcheck/bme_xcheck_tb.sv $(SIM_MODELS) $(RTL)
	vvp -n $(BUILD)/xcheck/sim | tee $(BUILD)/xcheck/run.log
	grep -q '^XCHECK PASS' $(BUILD)/xcheck/run.log

# the four-state run must fail on a design whose reset never acts
xcheck-bad:
	rm -rf $(BUILD)/xcheck_bad && mkdir -p $(BUILD)/xcheck_bad
	sed 's/assign reset = .*/assign reset = 1'"'"'b0;/' rtl/bme_reset_sync.sv >$(BUILD)/xcheck_bad/bme_reset_sync.sv
	iverilog -g2012 -o $(BUILD)/xcheck_bad/sim -s bme_xcheck_tb tests/xcheck/bme_xcheck_tb.sv $(SIM_MODELS) \
		$(filter-out rtl/bme_reset_sync.sv,$(RTL)) $(BUILD)/xcheck_bad/bme_reset_sync.sv
	vvp -n $(BUILD)/xcheck_bad/sim | tee $(BUILD)/xcheck_bad/run.log
	grep -q '^XCHECK FAIL' $(BUILD)/xcheck_bad/run.log
