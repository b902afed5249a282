SHELL := /bin/bash
BUILD := build
NUM_CORES ?= 8
PYTHON ?= python3

RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
SIM_MODELS := tb/sram/fakeram7_64x256.sv tb/sram/fakeram_256x128.sv tb/cells/ICGx1_ASAP7_75t_R.sv

.PHONY: all bench model cases ci signoff signoff-early views clean-bench

all: views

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

# sign-off
signoff:
	signoff run signoff/bme.toml -j $(NUM_CORES)

include flow/flow.mk
