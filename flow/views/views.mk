VIEWS := $(BUILD)/views
VIEWS_DB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS ?= $(VIEWS_DB:.odb=.gds)
VIEWS_SPEF ?= $(VIEWS_DB:.odb=.spef)
VIEWS_FILES := $(addprefix $(VIEWS)/,bme.gds bme.lef bme.v bme_pg.v bme_ss.lib bme_tt.lib bme_ff.lib bme.spef bme_func.sdc bme_shift.sdc bme_scan.def bme_scan.stil)

.PHONY: views views-check views-check-bad

# the finished layout, unless another database is named
ifeq ($(VIEWS_DB),$(FLOW_RESULTS)/6_final.odb)
VIEWS_SOURCE := $(FLOW_STAMPS)/finish.done
views: finish
else
VIEWS_SOURCE := $(VIEWS_DB)
endif

views: $(VIEWS_FILES)

# Layout, extraction and constraints as they are. The kit has one set of
# extraction rules, so one SPEF serves every corner.
$(VIEWS)/bme.gds: $(VIEWS_SOURCE)
	mkdir -p $(@D)
	cp $(VIEWS_GDS) $@

$(VIEWS)/bme.spef: $(VIEWS_SOURCE)
	mkdir -p $(@D)
	cp $(VIEWS_SPEF) $@

$(VIEWS)/bme_%.sdc: constraints/bme_%.sdc
	mkdir -p $(@D)
	cp $< $@

# abstract and netlists
$(VIEWS)/bme.lef: $(VIEWS_SOURCE) flow/views/abstract.tcl
	mkdir -p $(VIEWS)/logs
	BME_DB=$(VIEWS_DB) BME_LEF=$@ $(OPENROAD) flow/views/abstract.tcl >$(VIEWS)/logs/bme_lef.log 2>&1 \
		|| { rm -f $@; tail -20 $(VIEWS)/logs/bme_lef.log; exit 1; }

$(VIEWS)/bme.v: $(VIEWS_SOURCE) flow/views/netlist.tcl
	mkdir -p $(VIEWS)/logs
	BME_DB=$(VIEWS_DB) BME_NETLIST=$@ BME_POWER_PINS=0 $(OPENROAD) flow/views/netlist.tcl >$(VIEWS)/logs/bme_v.log 2>&1 \
		|| { rm -f $@; tail -20 $(VIEWS)/logs/bme_v.log; exit 1; }

$(VIEWS)/bme_pg.v: $(VIEWS_SOURCE) flow/views/netlist.tcl
	mkdir -p $(VIEWS)/logs
	BME_DB=$(VIEWS_DB) BME_NETLIST=$@ BME_POWER_PINS=1 $(OPENROAD) flow/views/netlist.tcl >$(VIEWS)/logs/bme_pg_v.log 2>&1 \
		|| { rm -f $@; tail -20 $(VIEWS)/logs/bme_pg_v.log; exit 1; }

# write_timing_model adds a driving cell on clk to every arc, so the models are
# written from a copy of the functional constraints without drivers
$(VIEWS)/work/bme_views.sdc: constraints/bme_func.sdc
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< >$@

# One session a corner, because with several corners loaded the fast model takes
# the slow corner's clock-to-output.
$(VIEWS)/bme_%.lib: $(VIEWS_SOURCE) $(VIEWS)/work/bme_views.sdc flow/views/timing_model.tcl $(wildcard $(VIEWS_SPEF))
	mkdir -p $(VIEWS)/logs
	BME_CORNER=$* BME_DB=$(VIEWS_DB) BME_SPEF=$(VIEWS_SPEF) BME_SDC=$(VIEWS)/work/bme_views.sdc BME_LIBERTY=$@ \
		$(OPENROAD) flow/views/timing_model.tcl >$(VIEWS)/logs/bme_$*_lib.log 2>&1 \
		|| { rm -f $@; tail -20 $(VIEWS)/logs/bme_$*_lib.log; exit 1; }

# scan chains, traced in the netlist view by the scan simulation's tracer
$(VIEWS)/work/chains.json: $(VIEWS)/bme.v tests/scan/make_models.py tests/scan/check_chains.py
	mkdir -p $(@D) $(VIEWS)/logs
	{ $(PYTHON) tests/scan/make_models.py $< --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --provided $(SCAN_MACROS) \
		--models $(@D)/cells.v --summary $(@D)/cells.json \
	  && $(PYTHON) tests/scan/check_chains.py trace --netlist $< --cells $(@D)/cells.json --chains $(SCAN_CHAINS) \
		--chains-file $@; } >$(VIEWS)/logs/bme_scan_trace.log 2>&1 \
		|| { rm -f $@; tail -20 $(VIEWS)/logs/bme_scan_trace.log; exit 1; }

$(VIEWS)/bme_scan.def $(VIEWS)/bme_scan.stil &: $(VIEWS)/work/chains.json $(VIEWS)/bme.lef flow/views/scan.py
	$(PYTHON) flow/views/scan.py --chains-file $< --lef $(VIEWS)/bme.lef \
		--def $(VIEWS)/bme_scan.def --stil $(VIEWS)/bme_scan.stil >$(VIEWS)/logs/bme_scan.log 2>&1 \
		|| { rm -f $(VIEWS)/bme_scan.def $(VIEWS)/bme_scan.stil; tail -20 $(VIEWS)/logs/bme_scan.log; exit 1; }

# views present, not empty, with matching pins and scan chains
views-check:
	BME_VIEWS=$(VIEWS) BME_SCAN_CHAINS=$(SCAN_CHAINS) $(OPENROAD) flow/views/check.tcl

# the same check on a damaged copy must report each fault
views-check-bad:
	rm -rf $(VIEWS)/bad
	mkdir -p $(VIEWS)/logs
	BME_VIEWS=$(VIEWS) BME_BAD=$(VIEWS)/bad $(OPENROAD) tests/cases/views_bad.tcl
	BME_VIEWS=$(VIEWS)/bad BME_SCAN_CHAINS=$(SCAN_CHAINS) $(OPENROAD) flow/views/check.tcl >$(VIEWS)/logs/check_bad.log 2>&1; \
		status=$$?; grep FAIL $(VIEWS)/logs/check_bad.log; test $$status -ne 0 \
		&& grep -q 'FAIL: bme_ff.lib is empty' $(VIEWS)/logs/check_bad.log \
		&& grep -q 'FAIL: bme_shift.sdc is missing' $(VIEWS)/logs/check_bad.log \
		&& grep -q 'FAIL: port res_valid of bme.v is not in bme.lef' $(VIEWS)/logs/check_bad.log \
		&& grep -q 'FAIL: pin scan_out\[16\] of bme.lef is not in bme.v' $(VIEWS)/logs/check_bad.log \
		&& grep -q 'FAIL: bme_scan.def has 15 chains, $(SCAN_CHAINS) wanted' $(VIEWS)/logs/check_bad.log \
		&& grep -q 'FAIL: chain_7 has [0-9]* cells in bme_scan.def and ScanLength [0-9]* in bme_scan.stil' $(VIEWS)/logs/check_bad.log \
		&& grep -q 'FAIL: port scan_out\[15\] of chain_15 is not in bme.lef' $(VIEWS)/logs/check_bad.log
