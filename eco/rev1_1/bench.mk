BENCH11_DESIGN := eco/rev1_1/design.json
BENCH11_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(BENCH11_DESIGN)"))["files"]))')
BENCH11_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(BENCH11_DESIGN)"))["bench"]["files"]))')
BENCH11_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("$(BENCH11_DESIGN)"))["bench"]["plusargs"]))')
BENCH11_MODEL := $(BUILD)/rev1_1/src/model
BENCH11_DIR := $(BUILD)/rev1_1/bench
BENCH11_BAD := $(BUILD)/rev1_1/bench_bad
BENCH11_SAD_BAD := $(BUILD)/rev1_1/bench_sad_bad
BENCH11_PYTEST := PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider

.PHONY: rev1_1-model rev1_1-cases rev1_1-bench rev1_1-bench-bad rev1_1-sad-bad rev1_1-formal ci-rev1_1

# patched model and its cases
rev1_1-model: rev1_1-src
	$(BENCH11_PYTEST) $(BENCH11_MODEL)

rev1_1-cases: rev1_1-src
	mkdir -p tests/cases/rev1_1
	$(PYTHON) $(BENCH11_MODEL)/make_cases.py tests/cases/rev1_1

# bench on the patched rtl
$(BENCH11_DIR)/Vbme_tb: $(BENCH11_RTL) $(BENCH11_FILES) $(SIM_MODELS)
	mkdir -p $(BENCH11_DIR)
	verilator --binary --timing -j $(NUM_CORES) -Wno-fatal --top-module bme_tb \
		--Mdir $(BENCH11_DIR) -o Vbme_tb $(SIM_MODELS) $(BENCH11_RTL) $(BENCH11_FILES) >$(BENCH11_DIR)/build.log 2>&1 \
		|| { tail -30 $(BENCH11_DIR)/build.log; exit 1; }

# The binary is made in a second make, after the copy is refreshed, so that it
# sees the copy's new file times.
rev1_1-bench: rev1_1-src
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(BENCH11_DIR)/Vbme_tb
	@fail=0; for run in $(BENCH11_RUNS); do \
		args=$$(echo $$run | tr ',' ' '); \
		$(BENCH11_DIR)/Vbme_tb $$args +period_ns=1.0 >$(BENCH11_DIR)/$$run.log 2>&1; \
		last=$$(grep -v '^- ' $(BENCH11_DIR)/$$run.log | tail -1); \
		echo "$$run: $$last"; \
		[ "$$last" = "BENCH PASS" ] || fail=1; \
	done; exit $$fail

# Release 1.0's rtl drives bits 58:44 zero, so 1.1's bench must stop at the
# workload's first result and name the field.
rev1_1-bench-bad: rev1_1-src
	rm -rf $(BENCH11_BAD) && mkdir -p $(BENCH11_BAD)
	verilator --binary --timing -j $(NUM_CORES) -Wno-fatal --top-module bme_tb \
		--Mdir $(BENCH11_BAD) -o Vbme_tb $(SIM_MODELS) $(RTL) $(BENCH11_FILES) >$(BENCH11_BAD)/build.log 2>&1 \
		|| { tail -30 $(BENCH11_BAD)/build.log; exit 1; }
	$(BENCH11_BAD)/Vbme_tb +test=workload +period_ns=1.0 >$(BENCH11_BAD)/workload.log 2>&1; \
		grep 'BENCH FAIL' $(BENCH11_BAD)/workload.log; true
	grep -q '^BENCH FAIL: result 0 of segment 0 differs in sad:' $(BENCH11_BAD)/workload.log
	! grep -q '^BENCH PASS' $(BENCH11_BAD)/workload.log

# Only config drives sad to 16,384 and more, so a copy of the patched rtl whose
# sad bit 14 (result bit 58) is held at 0 must fail there, at the first such result.
rev1_1-sad-bad: rev1_1-src
	rm -rf $(BENCH11_SAD_BAD) && mkdir -p $(BENCH11_SAD_BAD)
	cp -r $(REV11_SRC)/rtl $(BENCH11_SAD_BAD)/
	patch -s -p1 -d $(BENCH11_SAD_BAD) <tests/cases/rev1_1_sad_bit14_bad.patch
	verilator --binary --timing -j $(NUM_CORES) -Wno-fatal --top-module bme_tb \
		--Mdir $(BENCH11_SAD_BAD) -o Vbme_tb $(SIM_MODELS) $(addprefix $(BENCH11_SAD_BAD)/rtl/,$(notdir $(BENCH11_RTL))) \
		$(BENCH11_FILES) >$(BENCH11_SAD_BAD)/build.log 2>&1 || { tail -30 $(BENCH11_SAD_BAD)/build.log; exit 1; }
	$(BENCH11_SAD_BAD)/Vbme_tb +test=config +period_ns=1.0 >$(BENCH11_SAD_BAD)/config.log 2>&1; \
		grep 'BENCH FAIL' $(BENCH11_SAD_BAD)/config.log; true
	grep -q '^BENCH FAIL: result 35 of segment 1 differs in sad:' $(BENCH11_SAD_BAD)/config.log
	! grep -q '^BENCH PASS' $(BENCH11_SAD_BAD)/config.log

# the proofs of the surviving mutants and their bad inputs, on the patched rtl
rev1_1-formal: rev1_1-src
	$(MAKE) --no-print-directory formal formal-bad FORMAL=$(REV11)/formal RTL='$(BENCH11_RTL)'

ci-rev1_1: rev1_1-src
	$(BENCH11_PYTEST) $(BENCH11_MODEL)
	signoff run signoff/bme_rev1_1.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(BUILD)/signoff/ci_rev1_1
