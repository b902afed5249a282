SHELL := /bin/bash
BUILD := build
NUM_CORES ?= 8
PYTHON ?= python3

RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
SIM_MODELS := tb/sram/fakeram7_64x256.sv tb/sram/fakeram_256x128.sv tb/cells/ICGx1_ASAP7_75t_R.sv

.PHONY: all bench model cases signoff views ci ci-model ci-signoff ci-xcheck ci-formal ci-flow ci-early xcheck xcheck-bad size-check rev1_1-size-check rev1_2-size-check ci-size

all: views rev1_1-views rev1_2-views

# model and cases
model:
	$(PYTHON) model/test_bme_model.py

cases:
	$(PYTHON) model/make_cases.py

# rtl bench, own quick build outside sign-off
$(BUILD)/bench/Vbme_tb: $(RTL) $(BENCH) $(SIM_MODELS)
	mkdir -p $(BUILD)/bench
	verilator --binary --timing -j 4 -Wno-fatal -Werror-USERFATAL --top-module bme_tb \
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

# Sign-off of the three releases from one invocation. Work that does not
# depend on the running stage goes beside it: the revisions' syntheses beside
# release 1.0's flow, each release's own checks beside the next ECO, and the
# three sign-offs together at the end. No sign-off runs beside a route, whose
# 33 to 34.5 GB and a sign-off's 11.4 GB leave the 48 GB machine no room.
# Each configuration's verdict and each own check is one line; a miss of any
# fails the target.
OWN_CHECKS := xcheck scan-sim own-checks views-check
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_ARGS ?=
# the three sign-offs share the 15 cores
SIGNOFF_JOBS ?= 5
SIGNOFF_LOG := $(BUILD)/own/signoff

define signoff_release
	( signoff run $(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) >$(SIGNOFF_LOG)/$(2).log 2>&1; echo $$? >$(SIGNOFF_LOG)/$(2).status )
endef

define own_checks
	for check in $(1); do \
		if $(MAKE) --no-print-directory $$check >$(SIGNOFF_LOG)/$$check.log 2>&1; then echo "PASS $$check"; \
		else echo "FAIL $$check (see $(SIGNOFF_LOG)/$$check.log)"; fi; \
	done >$(SIGNOFF_LOG)/own_$(2).txt
endef

signoff:
	@rm -rf $(SIGNOFF_LOG) && mkdir -p $(SIGNOFF_LOG)
	@date -u +'%F %T start' | tee $(SIGNOFF_LOG)/times.txt
	$(MAKE) --no-print-directory rev1_1-synth rev1_2-synth >$(SIGNOFF_LOG)/synth_revisions.log 2>&1 & \
	$(MAKE) --no-print-directory finish views; status=$$?; wait $$! || status=1; [ $$status = 0 ]
	@date -u +'%F %T release 1.0 finished' | tee -a $(SIGNOFF_LOG)/times.txt
	$(call own_checks,$(OWN_CHECKS),rev1_0) & \
	$(MAKE) --no-print-directory rev1_1-finish rev1_1-views; status=$$?; wait; [ $$status = 0 ]
	@date -u +'%F %T revision 1.1 finished, own checks of 1.0 done' | tee -a $(SIGNOFF_LOG)/times.txt
	$(call own_checks,$(REV11_OWN_CHECKS),rev1_1) & \
	$(MAKE) --no-print-directory rev1_2-finish rev1_2-views; status=$$?; wait; [ $$status = 0 ]
	@date -u +'%F %T revision 1.2 finished, own checks of 1.1 done' | tee -a $(SIGNOFF_LOG)/times.txt
	$(call signoff_release,signoff/bme.toml,bme) & \
	$(call signoff_release,signoff/bme_rev1_1.toml,bme_rev1_1) & \
	$(call signoff_release,signoff/bme_rev1_2.toml,bme_rev1_2) & \
	$(call own_checks,$(REV12_OWN_CHECKS),rev1_2); wait
	@date -u +'%F %T three releases signed, own checks done' | tee -a $(SIGNOFF_LOG)/times.txt
	@failed=0; for config in bme bme_rev1_1 bme_rev1_2; do \
		grep -h '^SIGNOFF' $(SIGNOFF_LOG)/$$config.log || echo "no verdict for $$config"; \
		[ "$$(cat $(SIGNOFF_LOG)/$$config.status)" = 0 ] || failed=$$((failed + 1)); \
	done; \
	cat $(SIGNOFF_LOG)/own_rev1_0.txt $(SIGNOFF_LOG)/own_rev1_1.txt $(SIGNOFF_LOG)/own_rev1_2.txt; \
	misses=$$(cat $(SIGNOFF_LOG)/own_*.txt | grep -c '^FAIL'); \
	echo "sign-off: $$failed configurations failed, own checks: $$misses failed"; [ $$failed = 0 ] && [ $$misses = 0 ]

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
# functional checks run in two lanes beside the flow, which takes the longest.
CI_LANES := "ci-model ci-signoff ci-rev1_1 ci-rev1_2 ci-size" "ci-formal ci-xcheck"
CI_CHECKS := ci-model ci-signoff ci-rev1_1 ci-rev1_2 ci-size ci-formal ci-xcheck
CI_FLOW := ci-flow ci-early
# CI places without the timing- and routability-driven modes (2 instead of 10
# minutes); what it checks on the placed database (constraints, floorplan,
# chains, legality, grid, taps) does not depend on them.
CI_FLOW_EXTRA := GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0

ci:
	@mkdir -p $(BUILD)/ci
	@for lane in $(CI_LANES); do \
		for step in $$lane; do \
			if $(MAKE) --no-print-directory $$step NUM_CORES=4 >$(BUILD)/ci/$$step.log 2>&1; then echo pass >$(BUILD)/ci/$$step.result; \
			else echo fail >$(BUILD)/ci/$$step.result; fi; \
		done & \
	done; \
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

# Elaboration at a size that the design does not compute must stop with the
# RTL's error, in the bench's simulator and in synthesis's reader; 16 and 8
# must elaborate (plan, Units).
SIZE_UNSUPPORTED ?= 12
size-check:
	@rm -rf $(BUILD)/size_check && mkdir -p $(BUILD)/size_check
	@cd $(BUILD)/size_check && fail=0; \
	for size in 16 8 $(SIZE_UNSUPPORTED); do \
		verilator --lint-only -Wno-fatal -Werror-USERFATAL -Wno-lint -Wno-style --top-module bme -GSAMPLES_PER_CYCLE=$$size \
			$(addprefix $(CURDIR)/,$(SIM_MODELS) $(RTL)) >verilator_$$size.log 2>&1; echo $$? >verilator_$$size.status; \
		yosys -p "read_slang --top bme -G SAMPLES_PER_CYCLE=$$size $(addprefix $(CURDIR)/,$(SIM_MODELS) $(RTL))" \
			>slang_$$size.log 2>&1; echo $$? >slang_$$size.status; \
		for tool in verilator slang; do \
			status=$$(cat $${tool}_$$size.status); \
			if [ $$size = 16 ] || [ $$size = 8 ]; then \
				if [ $$status = 0 ]; then echo "PASS $$tool elaborates at $$size"; \
				else echo "FAIL $$tool stops at $$size (status $$status)"; tail -5 $${tool}_$$size.log; fail=1; fi; \
			elif [ $$status != 0 ] && grep -q "SAMPLES_PER_CYCLE = $$size is not supported" $${tool}_$$size.log; then \
				echo "PASS $$tool stops at $$size with the size error"; \
			elif [ $$status = 0 ]; then echo "FAIL $$tool elaborates at $$size"; fail=1; \
			else echo "FAIL $$tool stops at $$size without the size error (status $$status)"; tail -5 $${tool}_$$size.log; fail=1; fi; \
		done; \
	done; exit $$fail

# the same on the revisions' patched RTL, which carries release 1.0's checks
rev1_1-size-check: rev1_1-src
	$(MAKE) --no-print-directory size-check BUILD=$(REV11) RTL='$(REV11_RTL)'

rev1_2-size-check: rev1_2-src
	$(MAKE) --no-print-directory size-check BUILD=$(REV12) RTL='$(REV12_RTL)'

ci-size: size-check rev1_1-size-check rev1_2-size-check
