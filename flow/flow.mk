FLOW_WORK := $(abspath $(BUILD))/flow
FLOW_STAMPS := $(FLOW_WORK)/stamps
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/bme/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/bme/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/bme/base
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

FLOW_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SYNTH_INPUTS := $(FLOW_RTL) design.json constraints/bme_func.sdc flow/config.mk flow/synth.tcl
FLOW_FLOORPLAN_INPUTS := flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl
FLOW_PLACE_INPUTS := flow/scan_stitch.tcl flow/pins.tcl
FLOW_CTS_INPUTS := flow/cts_pre.tcl flow/cts_post.tcl
FLOW_FINISH_INPUTS := flow/final_pre.tcl

.PHONY: synth floorplan place cts route finish flow-ci flow-clean check-floorplan check-floorplan-bad FORCE

# Stages rerun when the content of their inputs changes, not their dates. A hash
# file is rewritten only when it differs, and each stage stamp depends on it.
$(FLOW_STAMPS)/%.hash: FORCE
	@mkdir -p $(FLOW_STAMPS)
	@{ echo '$(FLOW_DONT_USE) $(NUM_CORES)'; cat $(FLOW_$(shell echo $* | tr a-z A-Z)_INPUTS) | sha256sum; } >$@.new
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

$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/cts.done
	$(ORFS) do-route
	touch $@

$(FLOW_STAMPS)/finish.done: $(FLOW_STAMPS)/route.done $(FLOW_STAMPS)/finish.hash
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

synth floorplan place cts route finish: %: $(FLOW_STAMPS)/%.done

# ci: placement, its own checks and the floorplan targets
flow-ci: place
	$(ORFS) do-placed-checks
	$(MAKE) --no-print-directory check-floorplan check-floorplan-bad

flow-clean:
	rm -rf $(FLOW_WORK)
