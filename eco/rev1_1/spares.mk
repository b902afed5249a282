SPARES_DB ?= $(FLOW_RESULTS)/5_2_route.odb
SPARES_NAME ?= $(basename $(notdir $(SPARES_DB)))
SPARES_WORK := $(abspath $(BUILD))/spares_dev/$(SPARES_NAME)
SPARES_PITCH ?= 35
SPARES_LIMIT ?= 30
SPARES_THREADS := $(shell echo $$(( $(NUM_CORES) < 2 ? $(NUM_CORES) : 2 )))
SPARES_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram7_64x256.lef fakeram_256x128.lef)

.PHONY: spares-dev spares-bad

# spare groups on SPARES_DB, the legality check and a picture, all under SPARES_WORK
spares-dev:
	rm -rf $(SPARES_WORK) && mkdir -p $(SPARES_WORK)
	set -o pipefail; SPARES_DB=$(SPARES_DB) SPARES_OUT=$(SPARES_WORK) SPARES_ARGS='$(SPARES_PITCH) $(SPARES_LIMIT)' \
	  $(FLOW_TIME) $(SPARES_WORK)/spares.time openroad -exit -no_init -threads $(SPARES_THREADS) eco/rev1_1/spares_run.tcl \
	  2>&1 | tee $(SPARES_WORK)/spares.log | grep -E '^spares:|Error|ERROR|\[WARNING DPL'
	klayout -zz -r flow/layout_image.py -rd style=spares -rd def_file=$(SPARES_WORK)/bme_spares.def \
	  -rd marks=$(SPARES_WORK)/spares_marks.txt -rd limit=$(SPARES_LIMIT) \
	  -rd image=$(SPARES_WORK)/bme_spares.png -rd width=1500 -rd lefs="$(SPARES_LEFS)"
	cat $(SPARES_WORK)/spares.time

# A hole of 40 um radius in the groups leaves logic cells more than 30 um from
# every group, so the check must stop with the distance error.
spares-bad:
	rm -rf $(SPARES_WORK)_bad && mkdir -p $(SPARES_WORK)_bad
	SPARES_DB=$(SPARES_DB) SPARES_OUT=$(SPARES_WORK)_bad SPARES_ARGS='$(SPARES_PITCH) $(SPARES_LIMIT)' \
	  SPARES_EDIT=$(abspath tests/cases/spares_gap_bad.tcl) \
	  openroad -exit -no_init -threads $(SPARES_THREADS) eco/rev1_1/spares_run.tcl >$(SPARES_WORK)_bad/spares.log 2>&1; \
	  status=$$?; grep -E '^(spares|edit):|Error' $(SPARES_WORK)_bad/spares.log; \
	  test $$status -ne 0 && grep -q 'logic cells are farther than' $(SPARES_WORK)_bad/spares.log
