SCAN_DB ?= $(FLOW_RESULTS)/6_final.odb
SCAN_DIR ?= $(BUILD)/scan/base
SCAN_FAULT ?=
SCAN_BAD_DIR ?= $(BUILD)/scan
SCAN_CHAINS := 16
SCAN_JOBS := $(shell echo $$(( $(NUM_CORES) < 4 ? $(NUM_CORES) : 4 )))
SCAN_MACROS := tb/sram/fakeram7_64x256.sv tb/sram/fakeram_256x128.sv
SCAN_SEED := 1

.PHONY: scan-sim scan-sim-bad

# scan shift through every chain of the netlist written from SCAN_DB
scan-sim:
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@test -f $(SCAN_DB) || { echo "SCAN FAIL no database $(SCAN_DB)"; exit 1; }

	@SCAN_DB=$(SCAN_DB) SCAN_FAULT='$(SCAN_FAULT)' SCAN_NETLIST=$(SCAN_DIR)/bme.v \
	  timeout 900 openroad -exit -no_init -threads $(SCAN_JOBS) tests/scan/write_netlist.tcl \
	  >$(SCAN_DIR)/netlist.log 2>&1 && test -s $(SCAN_DIR)/bme.v \
	  || { echo "SCAN FAIL no netlist, see $(SCAN_DIR)/netlist.log"; exit 1; }

	@$(PYTHON) tests/scan/make_models.py $(SCAN_DIR)/bme.v --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM \
	  --provided $(SCAN_MACROS) --models $(SCAN_DIR)/cells.v --summary $(SCAN_DIR)/cells.json \
	  >$(SCAN_DIR)/models.log 2>&1 \
	  || { echo "SCAN FAIL no cell models, see $(SCAN_DIR)/models.log"; exit 1; }

	@$(PYTHON) tests/scan/check_chains.py trace --netlist $(SCAN_DIR)/bme.v --cells $(SCAN_DIR)/cells.json \
	  --chains $(SCAN_CHAINS) --chains-file $(SCAN_DIR)/chains.json >$(SCAN_DIR)/trace.log 2>&1 \
	  || { echo "SCAN FAIL netlist not traced, see $(SCAN_DIR)/trace.log"; exit 1; }

	@timeout 1800 verilator --binary --timing -j $(SCAN_JOBS) -fno-dfg -MAKEFLAGS OPT_FAST=-O1 \
	  -Wno-fatal -Wno-lint -Wno-style --top-module scan_tb -GCHAINS=$(SCAN_CHAINS) \
	  --Mdir $(SCAN_DIR)/obj -o Vscan_tb tests/scan/scan_tb.sv $(SCAN_DIR)/cells.v $(SCAN_MACROS) $(SCAN_DIR)/bme.v \
	  >$(SCAN_DIR)/build.log 2>&1 \
	  || { echo "SCAN FAIL simulation not built, see $(SCAN_DIR)/build.log"; exit 1; }

	@cycles=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["cycles"])' $(SCAN_DIR)/chains.json); \
	  { timeout 600 $(SCAN_DIR)/obj/Vscan_tb +cycles=$$cycles +seed=$(SCAN_SEED) \
	    +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) || echo "SHIFT STATUS $$?"; } >$(SCAN_DIR)/shift.log 2>&1
	@$(PYTHON) tests/scan/check_chains.py judge --log $(SCAN_DIR)/shift.log --chains $(SCAN_CHAINS) \
	  --chains-file $(SCAN_DIR)/chains.json | tee $(SCAN_DIR)/result.log; test $${PIPESTATUS[0]} -eq 0

# The same check on a copy with a stopped clock in chain 0 and a bypassed flop in
# chain 15 must fail on each of them. A copy with spare cells must still fail on a
# functional flop left out of its chain and on one without scan.
scan-sim-bad:
	@mkdir -p $(SCAN_BAD_DIR)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-sim SCAN_DIR=$(SCAN_BAD_DIR)/bad SCAN_FAULT=tests/cases/scan_bad.tcl \
	  >$(SCAN_BAD_DIR)/bad.log 2>&1; status=$$?; cat $(SCAN_BAD_DIR)/bad.log; \
	  test $$status -ne 0 && grep -q '^SCAN FAIL.* in no chain' $(SCAN_BAD_DIR)/bad.log \
	  && grep -q '^chain  0: FAIL' $(SCAN_BAD_DIR)/bad.log
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-sim SCAN_DIR=$(SCAN_BAD_DIR)/bad_spare \
	  SCAN_FAULT='tests/cases/spare_cells.tcl tests/cases/scan_unscanned_bad.tcl' \
	  >$(SCAN_BAD_DIR)/bad_spare.log 2>&1; status=$$?; cat $(SCAN_BAD_DIR)/bad_spare.log; \
	  test $$status -ne 0 && grep -q '^spare flops: [1-9]' $(SCAN_BAD_DIR)/bad_spare.log \
	  && grep -Eq '^SCAN FAIL (.*; )?1 scan flops in no chain' $(SCAN_BAD_DIR)/bad_spare.log \
	  && grep -Eq '^SCAN FAIL (.*; )?1 flops without scan outside the reset synchronizer' $(SCAN_BAD_DIR)/bad_spare.log
