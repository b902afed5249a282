BENCH12_DESIGN := eco/rev1_2/design.json
BENCH12_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(BENCH12_DESIGN)"))["files"]))')
BENCH12_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(BENCH12_DESIGN)"))["bench"]["files"]))')
BENCH12_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("$(BENCH12_DESIGN)"))["bench"]["plusargs"]))')
BENCH12_MODEL := $(REV12_SRC)/model
BENCH12_DIR := $(REV12)/bench
BENCH12_BAD := $(REV12)/bench_bad
BENCH12_WINNER_BAD := $(REV12)/bench_winner_bad
BENCH12_PYTEST := PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider

.PHONY: rev1_2-model rev1_2-cases rev1_2-bench rev1_2-bench-bad rev1_2-winner-bad rev1_2-formal ci-rev1_2

# patched model and its cases
rev1_2-model: rev1_2-src
	$(BENCH12_PYTEST) $(BENCH12_MODEL)

rev1_2-cases: rev1_2-src
	mkdir -p tests/cases/rev1_2
	$(PYTHON) $(BENCH12_MODEL)/make_cases.py tests/cases/rev1_2

# bench on the patched rtl
$(BENCH12_DIR)/Vbme_tb: $(BENCH12_RTL) $(BENCH12_FILES) $(SIM_MODELS)
	mkdir -p $(BENCH12_DIR)
	verilator --binary --timing -j $(NUM_CORES) -Wno-fatal --top-module bme_tb \
		--Mdir $(BENCH12_DIR) -o Vbme_tb $(SIM_MODELS) $(BENCH12_RTL) $(BENCH12_FILES) >$(BENCH12_DIR)/build.log 2>&1 \
		|| { tail -30 $(BENCH12_DIR)/build.log; exit 1; }

# The binary is made in a second make, after the copy is refreshed, so that it
# sees the copy's new file times.
rev1_2-bench: rev1_2-src
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(BENCH12_DIR)/Vbme_tb
	@fail=0; for run in $(BENCH12_RUNS); do \
		args=$$(echo $$run | tr ',' ' '); \
		$(BENCH12_DIR)/Vbme_tb $$args +period_ns=1.0 >$(BENCH12_DIR)/$$run.log 2>&1; \
		last=$$(grep -v '^- ' $(BENCH12_DIR)/$$run.log | tail -1); \
		echo "$$run: $$last"; \
		[ "$$last" = "BENCH PASS" ] || fail=1; \
	done; \
	grep -h '^FIGURE' $(BENCH12_DIR)/+test=workload.log; exit $$fail

# Revision 1.1's rtl drives bits 62:59 zero, so 1.2's bench must stop at the
# workload's first result whose last winner is not the centre, and name the field.
rev1_2-bench-bad: rev1_1-src rev1_2-src
	rm -rf $(BENCH12_BAD) && mkdir -p $(BENCH12_BAD)
	verilator --binary --timing -j $(NUM_CORES) -Wno-fatal --top-module bme_tb \
		--Mdir $(BENCH12_BAD) -o Vbme_tb $(SIM_MODELS) $(BENCH11_RTL) $(BENCH12_FILES) >$(BENCH12_BAD)/build.log 2>&1 \
		|| { tail -30 $(BENCH12_BAD)/build.log; exit 1; }
	$(BENCH12_BAD)/Vbme_tb +test=workload +period_ns=1.0 >$(BENCH12_BAD)/workload.log 2>&1; \
		grep 'BENCH FAIL' $(BENCH12_BAD)/workload.log; true
	grep -q '^BENCH FAIL: result 0 of segment 0 differs in last_winner:' $(BENCH12_BAD)/workload.log
	! grep -q '^BENCH PASS' $(BENCH12_BAD)/workload.log

# Only index 8 sets winner bit 3, so a copy of the patched rtl whose result bit
# 62 is held at 0 must fail at the first result won by (+1, +1) in iteration 5.
rev1_2-winner-bad: rev1_2-src
	rm -rf $(BENCH12_WINNER_BAD) && mkdir -p $(BENCH12_WINNER_BAD)
	cp -r $(REV12_SRC)/rtl $(BENCH12_WINNER_BAD)/
	patch -s -p1 -d $(BENCH12_WINNER_BAD) <tests/cases/rev1_2_last_winner_bit3_bad.patch
	verilator --binary --timing -j $(NUM_CORES) -Wno-fatal --top-module bme_tb \
		--Mdir $(BENCH12_WINNER_BAD) -o Vbme_tb $(SIM_MODELS) $(addprefix $(BENCH12_WINNER_BAD)/rtl/,$(notdir $(BENCH12_RTL))) \
		$(BENCH12_FILES) >$(BENCH12_WINNER_BAD)/build.log 2>&1 || { tail -30 $(BENCH12_WINNER_BAD)/build.log; exit 1; }
	$(BENCH12_WINNER_BAD)/Vbme_tb +test=reuse +period_ns=1.0 >$(BENCH12_WINNER_BAD)/reuse.log 2>&1; \
		grep 'BENCH FAIL' $(BENCH12_WINNER_BAD)/reuse.log; true
	grep -q '^BENCH FAIL: result 5 of segment 0 differs in last_winner:' $(BENCH12_WINNER_BAD)/reuse.log
	! grep -q '^BENCH PASS' $(BENCH12_WINNER_BAD)/reuse.log

# the proofs of the surviving mutants and their bad inputs, on the patched rtl
rev1_2-formal: rev1_2-src
	$(MAKE) --no-print-directory formal formal-bad FORMAL=$(REV12)/formal RTL='$(BENCH12_RTL)'

ci-rev1_2: rev1_2-src
	$(BENCH12_PYTEST) $(BENCH12_MODEL)
	signoff run signoff/bme_rev1_2.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(BUILD)/signoff/ci_rev1_2
