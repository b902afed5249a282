FLOW_WORK := $(abspath $(BUILD))/flow
FLOW_STAMPS := $(FLOW_WORK)/stamps
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/bme/base
FLOW_PLACED := $(FLOW_RESULTS)/3_place.odb
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# FLOW_EXTRA holds settings of a run that is not the flow's own (CI's placement).
FLOW_EXTRA ?=
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_EXTRA)

# stage inputs: files, and the headings of their paragraphs in config.mk
FLOW_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SYNTH_FILES := $(FLOW_RTL) constraints/bme_func.sdc flow/constraints.tcl flow/synth.tcl
FLOW_SYNTH_SETTINGS := every stage|sources|corners|synthesis
FLOW_FLOORPLAN_FILES := flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl
FLOW_FLOORPLAN_SETTINGS := floorplan
FLOW_PLACE_FILES := flow/place_pre.tcl flow/scan_stitch.tcl flow/pins.tcl flow/place_post.tcl
FLOW_PLACE_SETTINGS := placement
FLOW_CTS_FILES := flow/cts_pre.tcl flow/scan_restitch.tcl flow/cts_post.tcl
FLOW_CTS_SETTINGS := clock tree|repair
FLOW_GRT_FILES := flow/route_pre.tcl
FLOW_GRT_SETTINGS := routing and final report
FLOW_ROUTE_FILES :=
FLOW_ROUTE_SETTINGS := detailed routing
FLOW_ECO_FILES := flow/eco_extract.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_drc.tcl flow/eco_figures.tcl
FLOW_ECO_SETTINGS := repair|detailed routing|ECO
FLOW_FINISH_FILES := flow/final_pre.tcl
FLOW_FINISH_SETTINGS := routing and final report

.PHONY: synth floorplan place cts grt route eco finish flow-checks flow-ci flow-image flow-congestion-image check-floorplan check-floorplan-bad FORCE

# Stages rerun when the content of their inputs changes, not their dates. A hash
# file is rewritten only when it differs, and each stage stamp depends on it.
$(FLOW_STAMPS)/%.hash: FORCE
	@mkdir -p $(FLOW_STAMPS)
	@{ echo '$(FLOW_DONT_USE)'; \
	  cat /dev/null $(FLOW_$(shell echo $* | tr a-z A-Z)_FILES); \
	  awk -v heads='$(FLOW_$(shell echo $* | tr a-z A-Z)_SETTINGS)' \
	    'BEGIN { RS = "" } { split($$0, line, "\n") } line[1] ~ "^# (" heads ")$$"' flow/config.mk; \
	} | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.hash
	$(ORFS) clean_synth
	$(ORFS) synth
	touch $@

$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/synth.done $(FLOW_STAMPS)/floorplan.hash
	$(ORFS) do-floorplan
	touch $@

$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/floorplan.done $(FLOW_STAMPS)/place.hash
	$(ORFS) do-place
	touch $@

$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/place.done $(FLOW_STAMPS)/cts.hash
	$(ORFS) do-cts
	touch $@

$(FLOW_STAMPS)/grt.done: $(FLOW_STAMPS)/cts.done $(FLOW_STAMPS)/grt.hash
	$(ORFS) do-5_1_grt
	touch $@

# The router's own result is kept as 5_2_route_drt.odb; the ECO stage reads it
# and writes 5_2_route.odb, which the filler step reads.
$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/grt.done $(FLOW_STAMPS)/route.hash
	$(ORFS) do-5_2_route
	cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_drt.odb
	touch $@

# The ECO runs in rounds of four sessions: extraction of the input database,
# repair, detailed route of the changed nets, and extraction of the result. Round
# 1 reads the router's database, each later round the result of the one before;
# a later round with nothing to repair routes nothing. Each session's time and
# peak memory go beside its log.
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/bme/base
FLOW_TIME := env time -f 'Elapsed time: %E[h:]min:sec. Peak memory: %MKB.' -o
FLOW_ECO_ROUNDS := $(shell sed -n 's/^export ECO_ROUNDS *= *//p' flow/config.mk)

$(FLOW_STAMPS)/eco.done: $(FLOW_STAMPS)/route.done $(FLOW_STAMPS)/eco.hash
	$(FLOW_TIME) $(FLOW_LOGS)/5_4_eco_extract.time $(ORFS) run RUN_SCRIPT=$(abspath flow/eco_extract.tcl) \
	  RUN_LOG_NAME_STEM=5_4_eco_extract ECO_DATABASE=5_2_route_drt.odb ECO_SPEF=5_2_route_drt.spef
	set -e; for round in $$(seq 1 $(FLOW_ECO_ROUNDS)); do \
	  input=5_2_route_drt; suffix=; label=after; \
	  if [ $$round -gt 1 ]; then \
	    input=5_4_eco_r$${round}_input; suffix=_r$$round; label=r$${round}_after; \
	    cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/$$input.odb; \
	    cp $(FLOW_RESULTS)/5_2_route.spef $(FLOW_RESULTS)/$$input.spef; \
	  fi; \
	  $(FLOW_TIME) $(FLOW_LOGS)/5_4_eco$$suffix.time $(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) \
	    RUN_LOG_NAME_STEM=5_4_eco$$suffix ECO_ROUND=$$round ECO_INPUT=$$input; \
	  $(FLOW_TIME) $(FLOW_LOGS)/5_4_eco_route$$suffix.time $(ORFS) run RUN_SCRIPT=$(abspath flow/eco_route.tcl) \
	    RUN_LOG_NAME_STEM=5_4_eco_route$$suffix ECO_ROUND=$$round; \
	  $(FLOW_TIME) $(FLOW_LOGS)/5_4_eco_check$$suffix.time $(ORFS) run RUN_SCRIPT=$(abspath flow/eco_extract.tcl) \
	    RUN_LOG_NAME_STEM=5_4_eco_check$$suffix ECO_DATABASE=5_2_route.odb ECO_SPEF=5_2_route.spef ECO_LABEL=$$label; \
	done
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(FLOW_STAMPS)/finish.done: $(FLOW_STAMPS)/eco.done $(FLOW_STAMPS)/finish.hash
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

synth floorplan place cts grt route eco finish: %: $(FLOW_STAMPS)/%.done

# Placed database against the committed constraints: the tool's warning for a
# pattern that matches nothing fails the check too.
flow-checks: place
	set -o pipefail; BME_PLACED=$(FLOW_PLACED) BME_SDC=constraints/bme_func.sdc \
	  $(OPENROAD) flow/check_placed.tcl 2>&1 | tee $(FLOW_WORK)/check_placed.log
	! grep -E 'STA-[0-9]+.* not found' $(FLOW_WORK)/check_placed.log

check-floorplan: place
	BME_PLACED=$(FLOW_PLACED) BME_CONFIG=flow/config.mk $(OPENROAD) flow/check_floorplan.tcl

# the same check on a deliberately broken copy in memory must fail on each fault
check-floorplan-bad: place
	BME_PLACED=$(FLOW_PLACED) BME_CONFIG=flow/config.mk BME_EDIT=tests/cases/floorplan_bad.tcl \
	  $(OPENROAD) flow/check_floorplan.tcl >$(FLOW_WORK)/check_floorplan_bad.log 2>&1; \
	  status=$$?; grep FAIL $(FLOW_WORK)/check_floorplan_bad.log; \
	  test $$status -ne 0 && test $$(grep -c FAIL: $(FLOW_WORK)/check_floorplan_bad.log) -ge 5

flow-ci: flow-checks check-floorplan check-floorplan-bad

# layout picture of the placed design, or of IMAGE_DB
IMAGE_DB ?= $(FLOW_PLACED)
IMAGE ?= $(FLOW_WORK)/bme_placed.png

flow-image: $(if $(filter $(FLOW_PLACED),$(IMAGE_DB)),place)
	printf 'read_db %s\nwrite_def %s\n' $(IMAGE_DB) $(FLOW_WORK)/bme_image.def >$(FLOW_WORK)/write_def.tcl
	$(OPENROAD) $(FLOW_WORK)/write_def.tcl
	klayout -zz -r flow/layout_image.py -rd def_file=$(FLOW_WORK)/bme_image.def \
	  -rd image=$(IMAGE) -rd width=1500 \
	  -rd lefs="$(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	    asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	    fakeram7_64x256.lef fakeram_256x128.lef)"

# global route congestion picture of the global-route database
CONGESTION_IMAGE ?= $(FLOW_WORK)/bme_grt_congestion.png

flow-congestion-image: grt
	$(ORFS) run RUN_SCRIPT=$(abspath flow/congestion_image.tcl) RUN_LOG_NAME_STEM=congestion_image BME_IMAGE=$(CONGESTION_IMAGE)
	test -s $(CONGESTION_IMAGE)
