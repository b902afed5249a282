REV12 := $(BUILD)/rev1_2
REV12_SRC := $(REV12)/src
REV12_PATCHES := $(REV11_PATCHES) $(wildcard eco/rev1_2/rtl.patch eco/rev1_2/model.patch eco/rev1_2/bench.patch)

.PHONY: rev1_2-src rev1_2-synth

# release 1.0's sources with revision 1.1's patches, then 1.2's
rev1_2-src:
	rm -rf $(REV12)/src.new && mkdir -p $(REV12)/src.new $(REV12_SRC)
	cp -r rtl tb model $(REV12)/src.new/
	for patch in $(REV12_PATCHES); do patch --quiet -p1 -d $(REV12)/src.new <$$patch || exit 1; done
	rsync -rc --delete $(REV12)/src.new/ $(REV12_SRC)/
	rm -rf $(REV12)/src.new

# synthesis of the patched RTL with release 1.0's script and settings
REV12_WORK := $(abspath $(REV12))
REV12_STAMPS := $(REV12_WORK)/stamps
REV12_RTL = $(addprefix $(REV12_SRC)/,$(FLOW_RTL))
REV12_SYNTH_RESULTS := $(REV12_WORK)/synth/results/asap7/bme/base
FLOW_REV1_2_SYNTH_FILES = $(REV12_RTL) constraints/bme_func.sdc flow/constraints.tcl flow/synth.tcl
FLOW_REV1_2_SYNTH_SETTINGS := $(FLOW_SYNTH_SETTINGS)

$(FLOW_STAMPS)/rev1_2_synth.hash: rev1_2-src

$(REV12_STAMPS)/synth.done: $(FLOW_STAMPS)/rev1_2_synth.hash
	$(ORFS) WORK_HOME=$(REV12_WORK)/synth VERILOG_FILES='$(abspath $(REV12_RTL))' clean_synth
	$(ORFS) WORK_HOME=$(REV12_WORK)/synth VERILOG_FILES='$(abspath $(REV12_RTL))' synth
	mkdir -p $(@D)
	touch $@

rev1_2-synth: $(REV12_STAMPS)/synth.done
include eco/base/base.mk

include eco/rev1_2/bench.mk

# Revision 1.2 is a metal-only change on release 1.1's final layout: the new
# gates, cut where release 1.1 already carries a signal, are mapped onto spare
# gates and bound to the nearest free group; only nets are rerouted.
REV12_FLOW := $(REV12_WORK)/flow
REV12_RESULTS := $(REV12_FLOW)/results/asap7/bme/base
REV12_LOGS := $(REV12_FLOW)/logs/asap7/bme/base
REV12_REPORTS := $(REV12_FLOW)/reports/asap7/bme/base
REV12_ORFS := $(ORFS) WORK_HOME=$(REV12_FLOW)
FLOW_REV1_2_CUT_FILES := eco/rev1_1/flatten.tcl eco/rev1_1/cones.py eco/rev1_2/cut.py
FLOW_REV1_2_CUT_SETTINGS :=
FLOW_REV1_2_ECO_FILES := eco/rev1_2/bind.tcl eco/rev1_2/paths.tcl eco/rev1_1/patch.tcl $(FLOW_ECO_FILES)
FLOW_REV1_2_ECO_SETTINGS := $(FLOW_ECO_SETTINGS)

# signals by value: both syntheses and release 1.1's final netlist, flat
$(REV12_WORK)/cones/cut.tcl: $(REV12_STAMPS)/synth.done $(REV11_STAMPS)/synth.done $(REV11_STAMPS)/finish.done \
  $(FLOW_STAMPS)/rev1_2_cut.hash
	mkdir -p $(@D)
	BME_LIBS='$(REV11_LIBS)' BME_NETLIST=$(REV11_SYNTH_RESULTS)/1_2_yosys.v BME_JSON=$(@D)/base.json \
	  yosys -q -c eco/rev1_1/flatten.tcl >$(@D)/base.log 2>&1
	BME_LIBS='$(REV11_LIBS)' BME_NETLIST=$(REV12_SYNTH_RESULTS)/1_2_yosys.v BME_JSON=$(@D)/revision.json \
	  yosys -q -c eco/rev1_1/flatten.tcl >$(@D)/revision.log 2>&1
	BME_LIBS='$(REV11_LIBS)' BME_NETLIST=$(REV11_RESULTS)/6_final.v BME_JSON=$(@D)/layout.json \
	  yosys -q -c eco/rev1_1/flatten.tcl >$(@D)/layout.log 2>&1
	$(PYTHON) eco/rev1_2/cut.py --base $(@D)/base.json --revision $(@D)/revision.json --layout $(@D)/layout.json \
	  --liberty $(REV11_LIBS) --out $@ | tee $(@D)/cut.log

rev1_2-cut: $(REV12_WORK)/cones/cut.tcl

# skew, memory clock lead and gating of the routed round, on a copy
define rev1_2_round_checks
	mkdir -p $(REV12_WORK)/checks_round/db
	for suffix in odb spef sdc; do cp $(REV12_RESULTS)/5_2_route.$$suffix $(REV12_WORK)/checks_round/db/; done
	$(MAKE) --no-print-directory own-checks CHECKS_DB=$(REV12_WORK)/checks_round/db/5_2_route.odb \
	  CHECKS_WORK=$(REV12_WORK)/checks_round CHECKS_FLOORPLAN=$(FLOW_RESULTS)/2_floorplan.odb \
	  >$(REV12_LOGS)/5_4_eco_checks.log 2>&1 || true
	grep -E '^(skew at|lead at|clock gating:|spare flops:)' $(REV12_LOGS)/5_4_eco_checks.log || true
endef

$(REV12_STAMPS)/eco.done: $(REV11_STAMPS)/finish.done $(REV12_WORK)/cones/cut.tcl $(FLOW_STAMPS)/rev1_2_eco.hash \
  | base-check-rev1_1
	rm -rf $(REV12_FLOW) && mkdir -p $(REV12_RESULTS) $(REV12_LOGS) $(REV12_REPORTS)
	cp $(REV11_RESULTS)/6_final.odb $(REV12_WORK)/start.odb
	cp $(REV11_RESULTS)/6_final.odb $(REV12_RESULTS)/rev1_2_start.odb
	cp $(REV11_RESULTS)/6_final.spef $(REV12_RESULTS)/rev1_2_start.spef
	cp $(REV11_RESULTS)/5_1_grt.sdc $(REV11_RESULTS)/1_synth.sdc $(REV12_RESULTS)/
	cp $(REV11_RESULTS)/5_1_grt.sdc $(REV12_RESULTS)/5_2_route.sdc
	$(REV12_ORFS) run RUN_SCRIPT=$(abspath eco/rev1_2/paths.tcl) RUN_LOG_NAME_STEM=5_4_eco_paths_before \
	  PATHS_DATABASE=rev1_2_start.odb PATHS_SPEF=rev1_2_start.spef PATHS_REPORT=5_4_eco_paths_before.rpt \
	  REV12_CUT=$(REV12_WORK)/cones/cut.tcl
	$(FLOW_TIME) $(REV12_LOGS)/5_4_eco.time $(REV12_ORFS) run RUN_SCRIPT=$(abspath eco/rev1_2/bind.tcl) \
	  RUN_LOG_NAME_STEM=5_4_eco REV12_CUT=$(REV12_WORK)/cones/cut.tcl REV11_PATCH_SCRIPT=$(abspath eco/rev1_1/patch.tcl)
	$(FLOW_TIME) $(REV12_LOGS)/5_4_eco_route.time $(REV12_ORFS) run RUN_SCRIPT=$(abspath flow/eco_route.tcl) \
	  RUN_LOG_NAME_STEM=5_4_eco_route ECO_ROUND=1
	$(FLOW_TIME) $(REV12_LOGS)/5_4_eco_check.time $(REV12_ORFS) run RUN_SCRIPT=$(abspath flow/eco_extract.tcl) \
	  RUN_LOG_NAME_STEM=5_4_eco_check ECO_DATABASE=5_2_route.odb ECO_SPEF=5_2_route.spef ECO_LABEL=after
	$(REV12_ORFS) run RUN_SCRIPT=$(abspath eco/rev1_2/paths.tcl) RUN_LOG_NAME_STEM=5_4_eco_paths_after \
	  PATHS_DATABASE=5_2_route.odb PATHS_SPEF=5_2_route.spef PATHS_REPORT=5_4_eco_paths_after.rpt \
	  REV12_CUT=$(REV12_WORK)/cones/cut.tcl
	$(rev1_2_round_checks)
	$(REV12_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(REV12_STAMPS)/finish.done: $(REV12_STAMPS)/eco.done $(FLOW_STAMPS)/finish.hash
	$(REV12_ORFS) do-finish
	$(REV12_ORFS) do-gds
	touch $@

rev1_2-eco: $(REV12_STAMPS)/eco.done
rev1_2-finish: $(REV12_STAMPS)/finish.done

.PHONY: rev1_2-cut rev1_2-eco rev1_2-finish

# hand-off views of revision 1.2
REV12_VIEWS := $(REV12)/views

rev1_2-views: $(REV12_STAMPS)/finish.done
	$(MAKE) --no-print-directory views VIEWS=$(REV12_VIEWS) VIEWS_DB=$(REV12_RESULTS)/6_final.odb

# A metal-only fix keeps the abstract and the scan description of the release
# it fixes, byte for byte.
REV12_SAME_VIEWS := bme.lef bme_scan.def bme_scan.stil

rev1_2-views-same:
	@for view in $(REV12_SAME_VIEWS); do \
		cmp $(REV11_VIEWS)/$$view $(REV12_VIEWS)/$$view && cmp $(VIEWS)/$$view $(REV11_VIEWS)/$$view \
		  && echo "same $$view in releases 1.0, 1.1 and 1.2" || exit 1; \
	done

# one pin moved by one grid step in a copy of 1.2's abstract must fail
rev1_2-views-same-bad:
	rm -rf $(REV12)/views_bad && mkdir -p $(REV12)/views_bad
	cp $(addprefix $(REV12_VIEWS)/,$(REV12_SAME_VIEWS)) $(REV12)/views_bad/
	$(PYTHON) -c 'import re, sys; path = sys.argv[1]; text = open(path).read(); \
	  moved = re.sub(r"(RECT\s+)(\d+\.\d+)", lambda m: m.group(1) + format(float(m.group(2)) + 0.002, ".3f"), text, count=1); \
	  assert moved != text; open(path, "w").write(moved)' $(REV12)/views_bad/bme.lef
	! $(MAKE) --no-print-directory rev1_2-views-same REV12_VIEWS=$(REV12)/views_bad >$(REV12)/views_bad/check.log 2>&1
	grep 'differ' $(REV12)/views_bad/check.log

# the project's own checks on revision 1.2's layout; utilization is judged on
# release 1.0's floorplan, which both ECOs keep
REV12_OWN_CHECKS := rev1_2-xcheck rev1_2-scan-sim rev1_2-own-checks rev1_2-views-check rev1_2-pin-access \
	rev1_2-views-same rev1_2-views-same-bad base-check-bad

rev1_2-xcheck: rev1_2-src
	$(MAKE) --no-print-directory xcheck BUILD=$(REV12) RTL='$(REV12_RTL)'

rev1_2-scan-sim:
	$(MAKE) --no-print-directory scan-sim SCAN_DB=$(REV12_RESULTS)/6_final.odb SCAN_DIR=$(REV12)/scan

rev1_2-own-checks:
	$(MAKE) --no-print-directory own-checks CHECKS_DB=$(REV12_RESULTS)/6_final.odb CHECKS_WORK=$(REV12)/checks \
	  CHECKS_FLOORPLAN=$(FLOW_RESULTS)/2_floorplan.odb

rev1_2-views-check:
	$(MAKE) --no-print-directory views-check VIEWS=$(REV12_VIEWS)

rev1_2-pin-access:
	$(MAKE) --no-print-directory pin-access PIN_ACCESS_LEF=$(REV12_VIEWS)/bme.lef PIN_ACCESS_OUT=$(REV12)/pin_access

.PHONY: rev1_2-views rev1_2-views-same rev1_2-views-same-bad $(REV12_OWN_CHECKS)

# pictures of revision 1.2's layout: the spare groups, used and free, and the
# signal routing around the rebound spares
REV12_IMAGES := $(REV12)/images
REV12_IMAGE_WINDOW ?= 195 112 259 142

rev1_2-images: $(REV12_STAMPS)/finish.done
	mkdir -p $(REV12_IMAGES)
	printf 'read_db %s\nsource %s\nsource %s\nwrite_spare_use [ord::get_db_block] %s\nwrite_fix_nets [ord::get_db_block] $$cut_rewires %s\nwrite_def %s\n' \
	  $(REV12_RESULTS)/6_final.odb eco/rev1_2/spares_used.tcl $(REV12_WORK)/cones/cut.tcl $(REV12_IMAGES)/spares_marks.txt \
	  $(REV12_IMAGES)/fix_nets.txt $(REV12_IMAGES)/bme.def >$(REV12_IMAGES)/write.tcl
	$(OPENROAD) $(REV12_IMAGES)/write.tcl >$(REV12_IMAGES)/write.log 2>&1
	klayout -zz -r flow/layout_image.py -rd style=wires -rd def_file=$(REV12_IMAGES)/bme.def \
	  -rd window="$(REV12_IMAGE_WINDOW)" -rd nets=$(REV12_IMAGES)/fix_nets.txt \
	  -rd image=$(REV12_IMAGES)/bme_routed_window.png -rd width=1500 \
	  -rd lefs="$(SPARES_LEFS)"
	klayout -zz -r flow/layout_image.py -rd style=spares -rd def_file=$(REV12_IMAGES)/bme.def \
	  -rd marks=$(REV12_IMAGES)/spares_marks.txt -rd limit=30 \
	  -rd image=$(REV12_IMAGES)/bme_spares.png -rd width=1500 -rd lefs="$(SPARES_LEFS)"

.PHONY: rev1_2-images
