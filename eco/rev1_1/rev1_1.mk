REV11 := $(BUILD)/rev1_1
REV11_SRC := $(REV11)/src
REV11_PATCHES := $(wildcard eco/rev1_1/rtl.patch eco/rev1_1/model.patch eco/rev1_1/bench.patch)

.PHONY: rev1_1-src rev1_1-synth rev1_1-eco rev1_1-finish

# Release 1.0's RTL, bench and model with revision 1.1's patches applied. Files
# are replaced only where their content changes, so that later steps redo only
# when they must.
rev1_1-src:
	rm -rf $(REV11)/src.new && mkdir -p $(REV11)/src.new $(REV11_SRC)
	cp -r rtl tb model $(REV11)/src.new/
	for patch in $(REV11_PATCHES); do patch --quiet -p1 -d $(REV11)/src.new <$$patch || exit 1; done
	rsync -rc --delete $(REV11)/src.new/ $(REV11_SRC)/
	rm -rf $(REV11)/src.new

# synthesis of the patched RTL with release 1.0's script and settings
REV11_WORK := $(abspath $(REV11))
REV11_STAMPS := $(REV11_WORK)/stamps
REV11_RTL = $(addprefix $(REV11_SRC)/,$(FLOW_RTL))
REV11_SYNTH_RESULTS := $(REV11_WORK)/synth/results/asap7/bme/base
FLOW_REV1_1_SYNTH_FILES = $(REV11_RTL) constraints/bme_func.sdc flow/constraints.tcl flow/synth.tcl
FLOW_REV1_1_SYNTH_SETTINGS := $(FLOW_SYNTH_SETTINGS)

$(FLOW_STAMPS)/rev1_1_synth.hash: rev1_1-src

$(REV11_STAMPS)/synth.done: $(FLOW_STAMPS)/rev1_1_synth.hash
	$(ORFS) WORK_HOME=$(REV11_WORK)/synth VERILOG_FILES='$(abspath $(REV11_RTL))' clean_synth
	$(ORFS) WORK_HOME=$(REV11_WORK)/synth VERILOG_FILES='$(abspath $(REV11_RTL))' synth
	mkdir -p $(@D)
	touch $@

rev1_1-synth: $(REV11_STAMPS)/synth.done

# The ECO starts from release 1.0's routed database after its ECO rounds, before
# fill, and runs in a flow folder of its own: round 1 copies the changed cones
# and places the spare cells, later rounds repair as release 1.0's rounds do.
REV11_FLOW := $(REV11_WORK)/flow
REV11_RESULTS := $(REV11_FLOW)/results/asap7/bme/base
REV11_LOGS := $(REV11_FLOW)/logs/asap7/bme/base
REV11_REPORTS := $(REV11_FLOW)/reports/asap7/bme/base
REV11_ORFS := $(ORFS) WORK_HOME=$(REV11_FLOW)
include eco/rev1_1/settings.mk
REV11_LIBS = $(filter-out %FAKE.lib,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_*.lib*)) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
FLOW_REV1_1_ECO_FILES := eco/rev1_1/settings.mk eco/rev1_1/flatten.tcl eco/rev1_1/cones.py eco/rev1_1/patch.tcl eco/rev1_1/spares.tcl $(FLOW_ECO_FILES)
FLOW_REV1_1_ECO_SETTINGS := $(FLOW_ECO_SETTINGS)

# cones that the patched RTL changes, against release 1.0's synthesis
$(REV11_WORK)/cones/patch.tcl: $(REV11_STAMPS)/synth.done $(FLOW_STAMPS)/synth.done eco/rev1_1/flatten.tcl eco/rev1_1/cones.py
	mkdir -p $(@D)
	BME_LIBS='$(REV11_LIBS)' BME_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v BME_JSON=$(@D)/base.json \
	  yosys -q -c eco/rev1_1/flatten.tcl >$(@D)/base.log 2>&1
	BME_LIBS='$(REV11_LIBS)' BME_NETLIST=$(REV11_SYNTH_RESULTS)/1_2_yosys.v BME_JSON=$(@D)/revision.json \
	  yosys -q -c eco/rev1_1/flatten.tcl >$(@D)/revision.log 2>&1
	$(PYTHON) eco/rev1_1/cones.py --base $(@D)/base.json --revision $(@D)/revision.json --patch $@ | tee $(@D)/cones.log

# Each round's skew, memory clock lead and gating are measured on a copy of its
# routed database, beside the next round; the stage waits for them at its end.
define rev1_1_round_checks
	mkdir -p $(REV11_WORK)/checks_round$(1)/db; \
	for suffix in odb spef sdc; do cp $(REV11_RESULTS)/5_2_route.$$suffix $(REV11_WORK)/checks_round$(1)/db/; done; \
	( $(MAKE) --no-print-directory own-checks CHECKS_DB=$(REV11_WORK)/checks_round$(1)/db/5_2_route.odb \
	  CHECKS_WORK=$(REV11_WORK)/checks_round$(1) CHECKS_FLOORPLAN=$(FLOW_RESULTS)/2_floorplan.odb \
	  >$(REV11_LOGS)/5_4_eco_checks_r$(1).log 2>&1 || true ) &
endef

$(REV11_STAMPS)/eco.done: $(FLOW_STAMPS)/eco.done $(REV11_WORK)/cones/patch.tcl $(FLOW_STAMPS)/rev1_1_eco.hash
	rm -rf $(REV11_FLOW) && mkdir -p $(REV11_RESULTS) $(REV11_LOGS) $(REV11_REPORTS)
	cp $(FLOW_RESULTS)/5_2_route.odb $(REV11_WORK)/start.odb
	cp $(FLOW_RESULTS)/5_2_route.odb $(REV11_RESULTS)/rev1_1_start.odb
	cp $(FLOW_RESULTS)/5_2_route.spef $(REV11_RESULTS)/rev1_1_start.spef
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/1_synth.sdc $(REV11_RESULTS)/
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(REV11_RESULTS)/5_2_route.sdc
	$(FLOW_TIME) $(REV11_LOGS)/5_4_eco.time $(REV11_ORFS) run RUN_SCRIPT=$(abspath eco/rev1_1/patch.tcl) \
	  RUN_LOG_NAME_STEM=5_4_eco REV11_PATCH=$(REV11_WORK)/cones/patch.tcl REV11_SPARES=$(abspath eco/rev1_1/spares.tcl) \
	  REV11_COPY_SETUP_MARGIN=$(REV11_COPY_SETUP_MARGIN)
	set -e; for round in $$(seq 1 $(REV11_ROUNDS)); do \
	  suffix=; label=after; \
	  if [ $$round -gt 1 ]; then \
	    input=5_4_eco_r$${round}_input; suffix=_r$$round; label=r$${round}_after; \
	    cp $(REV11_RESULTS)/5_2_route.odb $(REV11_RESULTS)/$$input.odb; \
	    cp $(REV11_RESULTS)/5_2_route.spef $(REV11_RESULTS)/$$input.spef; \
	    $(FLOW_TIME) $(REV11_LOGS)/5_4_eco$$suffix.time $(REV11_ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) \
	      RUN_LOG_NAME_STEM=5_4_eco$$suffix ECO_ROUND=$$round ECO_INPUT=$$input ECO_SETUP_MARGIN=$(REV11_SETUP_MARGIN) \
	      ECO_SLEW_MARGIN=$(REV11_SLEW_MARGIN) ECO_CAP_MARGIN=$(REV11_CAP_MARGIN); \
	  fi; \
	  $(FLOW_TIME) $(REV11_LOGS)/5_4_eco_route$$suffix.time $(REV11_ORFS) run RUN_SCRIPT=$(abspath flow/eco_route.tcl) \
	    RUN_LOG_NAME_STEM=5_4_eco_route$$suffix ECO_ROUND=$$round; \
	  $(FLOW_TIME) $(REV11_LOGS)/5_4_eco_check$$suffix.time $(REV11_ORFS) run RUN_SCRIPT=$(abspath flow/eco_extract.tcl) \
	    RUN_LOG_NAME_STEM=5_4_eco_check$$suffix ECO_DATABASE=5_2_route.odb ECO_SPEF=5_2_route.spef ECO_LABEL=$$label; \
	  $(call rev1_1_round_checks,$$round) \
	done; \
	wait
	for round in $$(seq 1 $(REV11_ROUNDS)); do \
	  echo "round $$round:"; grep -E '^(skew at|lead at|clock gating:|spare flops:)' $(REV11_LOGS)/5_4_eco_checks_r$$round.log || true; \
	done
	$(REV11_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

.PHONY: rev1_1-eco rev1_1-finish

$(REV11_STAMPS)/finish.done: $(REV11_STAMPS)/eco.done $(FLOW_STAMPS)/finish.hash
	$(REV11_ORFS) do-finish
	$(REV11_ORFS) do-gds
	touch $@

rev1_1-eco: $(REV11_STAMPS)/eco.done
rev1_1-finish: $(REV11_STAMPS)/finish.done
# hand-off views of revision 1.1
REV11_VIEWS := $(REV11)/views

rev1_1-views: $(REV11_STAMPS)/finish.done
	$(MAKE) --no-print-directory views VIEWS=$(REV11_VIEWS) VIEWS_DB=$(REV11_RESULTS)/6_final.odb

# the project's own checks on revision 1.1's layout; utilization is judged on
# release 1.0's floorplan, which the ECO keeps
REV11_OWN_CHECKS := rev1_1-xcheck rev1_1-scan-sim rev1_1-own-checks rev1_1-views-check rev1_1-pin-access

rev1_1-xcheck: rev1_1-src
	$(MAKE) --no-print-directory xcheck BUILD=$(REV11) RTL='$(REV11_RTL)'

rev1_1-scan-sim:
	$(MAKE) --no-print-directory scan-sim SCAN_DB=$(REV11_RESULTS)/6_final.odb SCAN_DIR=$(REV11)/scan

rev1_1-own-checks:
	$(MAKE) --no-print-directory own-checks CHECKS_DB=$(REV11_RESULTS)/6_final.odb CHECKS_WORK=$(REV11)/checks \
	  CHECKS_FLOORPLAN=$(FLOW_RESULTS)/2_floorplan.odb

rev1_1-views-check:
	$(MAKE) --no-print-directory views-check VIEWS=$(REV11_VIEWS)

rev1_1-pin-access:
	$(MAKE) --no-print-directory pin-access PIN_ACCESS_LEF=$(REV11_VIEWS)/bme.lef PIN_ACCESS_OUT=$(REV11)/pin_access

.PHONY: rev1_1-views $(REV11_OWN_CHECKS)

# pictures of revision 1.1's layout: signal routing over the cells, and the
# spare groups with their reach
REV11_IMAGES := $(REV11)/images
# a window in um over the copied cones, beside bme_select
REV11_IMAGE_WINDOW := 216 70 228 78

rev1_1-images: $(REV11_STAMPS)/finish.done
	mkdir -p $(REV11_IMAGES)
	printf 'read_db %s\nsource %s\nwrite_spare_marks [ord::get_db_block] %s\nwrite_def %s\n' \
	  $(REV11_RESULTS)/6_final.odb eco/rev1_1/spares_marks.tcl $(REV11_IMAGES)/spares_marks.txt \
	  $(REV11_IMAGES)/bme.def >$(REV11_IMAGES)/write.tcl
	$(OPENROAD) $(REV11_IMAGES)/write.tcl >$(REV11_IMAGES)/write.log 2>&1
	klayout -zz -r flow/layout_image.py -rd style=wires -rd def_file=$(REV11_IMAGES)/bme.def \
	  -rd image=$(REV11_IMAGES)/bme_routed.png -rd width=1500 -rd lefs="$(SPARES_LEFS)"
	klayout -zz -r flow/layout_image.py -rd style=wires -rd def_file=$(REV11_IMAGES)/bme.def \
	  -rd window="$(REV11_IMAGE_WINDOW)" -rd image=$(REV11_IMAGES)/bme_routed_window.png -rd width=1500 \
	  -rd lefs="$(SPARES_LEFS)"
	klayout -zz -r flow/layout_image.py -rd style=spares -rd def_file=$(REV11_IMAGES)/bme.def \
	  -rd marks=$(REV11_IMAGES)/spares_marks.txt -rd limit=30 \
	  -rd image=$(REV11_IMAGES)/bme_spares.png -rd width=1500 -rd lefs="$(SPARES_LEFS)"

.PHONY: rev1_1-images

include eco/rev1_1/spares.mk
include eco/rev1_1/bench.mk
