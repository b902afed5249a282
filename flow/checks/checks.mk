CHECKS_WORK := $(BUILD)/checks
CHECKS_DB ?= $(FLOW_RESULTS)/6_final.odb
CHECKS_FLOORPLAN ?= $(FLOW_RESULTS)/2_floorplan.odb
CHECKS_THREADS := $(shell echo $$(( $(NUM_CORES) < 4 ? $(NUM_CORES) : 4 )))
CHECKS_CASES := tests/cases
CHECKS_EDIT ?=

# One openroad session: corner (empty for none), checks, database, result stem and
# edit scripts. Its own lines are shown and the rest stays in the log. A session
# that stops leaves its checks without a result, which the collector fails.
define checks_session
@rm -f $(4).json
@BME_CHECK_CORNER=$(1) BME_CHECKS='$(2)' BME_CHECK_DB=$(abspath $(3)) BME_CHECK_RESULT=$(abspath $(4)).json \
  BME_CHECK_EDIT='$(foreach script,$(5),$(abspath $(script)))' \
  openroad -exit -no_init -threads $(CHECKS_THREADS) flow/checks/session.tcl >$(4).log 2>&1 \
  || echo "session $(notdir $(4)) stopped, see $(4).log"
@grep -E '^(check [a-z_]+ stopped|spare flops:|skew at|lead at|clock gating:|vt mix:|utilization:|parasitics at|ir power:|ir drop:|edit:|Error|\[ERROR)' $(4).log || true
endef

.PHONY: own-checks own-checks-bad ir-place ir-place-bad grid-tracks

# CHECKS_EDIT names scripts that edit the layout in memory before its checks
own-checks:
	@rm -rf $(CHECKS_WORK)/own && mkdir -p $(CHECKS_WORK)/own
	$(call checks_session,SS,clock_skew,$(CHECKS_DB),$(CHECKS_WORK)/own/slow,$(CHECKS_EDIT))
	$(call checks_session,FF,clock_skew macro_lead,$(CHECKS_DB),$(CHECKS_WORK)/own/fast,$(CHECKS_EDIT))
	$(call checks_session,SS,clock_gating vt_mix,$(CHECKS_DB),$(CHECKS_WORK)/own/cells,$(CHECKS_EDIT))
	$(call checks_session,,utilization,$(CHECKS_FLOORPLAN),$(CHECKS_WORK)/own/floorplan)
	@$(PYTHON) flow/checks/collect.py --output $(CHECKS_WORK)/own_checks.json $(CHECKS_WORK)/own/*.json

# Each check on a database broken in memory, where it must measure and fail. The
# skew check must also find the one flop tied like a spare but not named as one.
own-checks-bad:
	@rm -rf $(CHECKS_WORK)/bad && mkdir -p $(CHECKS_WORK)/bad
	$(call checks_session,SS,clock_skew,$(CHECKS_DB),$(CHECKS_WORK)/bad/skew_slow,$(CHECKS_CASES)/checks_skew_bad.tcl)
	$(call checks_session,FF,clock_skew,$(CHECKS_DB),$(CHECKS_WORK)/bad/skew_fast,$(CHECKS_CASES)/checks_skew_bad.tcl)
	$(call checks_session,SS,clock_skew,$(CHECKS_DB),$(CHECKS_WORK)/bad/unclocked,$(CHECKS_CASES)/spare_cells.tcl $(CHECKS_CASES)/checks_unclocked_bad.tcl)
	$(call checks_session,FF,macro_lead,$(CHECKS_DB),$(CHECKS_WORK)/bad/lead,$(CHECKS_CASES)/checks_macro_lead_bad.tcl)
	$(call checks_session,SS,clock_gating,$(CHECKS_DB),$(CHECKS_WORK)/bad/gating,$(CHECKS_CASES)/checks_gating_bad.tcl)
	$(call checks_session,SS,vt_mix,$(CHECKS_DB),$(CHECKS_WORK)/bad/slvt,$(CHECKS_CASES)/checks_slvt_bad.tcl)
	$(call checks_session,,utilization,$(CHECKS_FLOORPLAN),$(CHECKS_WORK)/bad/floorplan,$(CHECKS_CASES)/checks_utilization_bad.tcl)
	@$(PYTHON) flow/checks/collect.py \
	  --bad $(CHECKS_WORK)/bad/skew_slow.json clock_skew_ss_ps \
	  --bad $(CHECKS_WORK)/bad/skew_fast.json clock_skew_ff_ps \
	  --bad $(CHECKS_WORK)/bad/unclocked.json clock_skew_ss_ps \
	  --bad $(CHECKS_WORK)/bad/lead.json 'macro_lead_ff_ps_*' \
	  --bad $(CHECKS_WORK)/bad/gating.json gated_flops_pct \
	  --bad $(CHECKS_WORK)/bad/slvt.json slvt_cells_pct \
	  --bad $(CHECKS_WORK)/bad/floorplan.json floorplan_utilization_pct
	@grep -q '(1 flops have no clock arrival, result_port/spare_dff0/CLK first)' $(CHECKS_WORK)/bad/unclocked.log \
	  || { echo "clock_skew_ss_ps: the unclocked flop beside the spares was not the only one found: WRONG"; exit 1; }

# Static drop of each rail on the placed database, at the sign-off feed points,
# so that the grid is settled before the first detailed route.
IR_FIGURES := ir_feed_points_off,ir_rail_gap_um,ir_drop_vdd_pct,ir_drop_vss_pct

ir-place: place
	@rm -rf $(CHECKS_WORK)/ir && mkdir -p $(CHECKS_WORK)/ir
	$(call checks_session,TT,ir_drop,$(FLOW_PLACED),$(CHECKS_WORK)/ir/place)
	@$(PYTHON) flow/checks/collect.py --names $(IR_FIGURES) --output $(CHECKS_WORK)/ir_place.json $(CHECKS_WORK)/ir/place.json

# the same on a grid thinned in memory, where every figure must measure and fail
ir-place-bad: place
	@rm -rf $(CHECKS_WORK)/ir_bad && mkdir -p $(CHECKS_WORK)/ir_bad
	$(call checks_session,TT,ir_drop,$(FLOW_PLACED),$(CHECKS_WORK)/ir_bad/place,$(CHECKS_CASES)/checks_ir_bad.tcl)
	@$(PYTHON) flow/checks/collect.py --bad $(CHECKS_WORK)/ir_bad/place.json $(IR_FIGURES)

# tracks that the grid takes on each signal layer of the placed core
grid-tracks: place
	BME_GRID_DB=$(FLOW_PLACED) $(OPENROAD) flow/grid_tracks.tcl | grep '^grid tracks'
