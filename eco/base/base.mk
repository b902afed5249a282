# The metal-only revisions are valid only on the base layers that were
# released, so each ECO first compares its start with a digest of them: every
# instance's name, master, origin and orientation, fillers and spares included.
BASE_WORK := $(BUILD)/base
BASE_DB_rev1_0 = $(FLOW_RESULTS)/5_2_route.odb
BASE_DB_rev1_1 = $(REV11_RESULTS)/6_final.odb

# list a database's instances: $(1) database, $(2) list
base_list = BASE_DB=$(1) BASE_LIST=$(2) $(OPENROAD) eco/base/digest.tcl >$(2:.txt=.log) 2>&1 || { tail -5 $(2:.txt=.log); exit 1; }

# compare a database with a release's digest: $(1) database, $(2) release
base_compare = mkdir -p $(BASE_WORK); list=$(BASE_WORK)/$(notdir $(basename $(1)))_$(2).txt; \
	BASE_DB=$(1) BASE_LIST=$$list $(OPENROAD) eco/base/digest.tcl >$${list%.txt}.log 2>&1 || { tail -5 $${list%.txt}.log; exit 1; }; \
	expected=$$(grep -v '^\#' eco/base/$(2).sha256); actual="$$(sha256sum <$$list | cut -d' ' -f1) $$(wc -l <$$list)"; \
	if [ "$$expected" = "$$actual" ]; then echo "base $(2): $(1) matches the released base ($$actual)"; \
	else echo "base $(2): $(1) is not the released base: $$actual against $$expected"; exit 1; fi

.PHONY: base-check-rev1_0 base-check-rev1_1 base-digest-rev1_0 base-digest-rev1_1 base-check-bad

base-check-rev1_0: $(FLOW_STAMPS)/eco.done
	@$(call base_compare,$(BASE_DB_rev1_0),rev1_0)

base-check-rev1_1: $(REV11_STAMPS)/finish.done
	@$(call base_compare,$(BASE_DB_rev1_1),rev1_1)

# written once from the release run's database, which the file names
define base_digest
base-digest-$(1):
	@mkdir -p $(BASE_WORK)
	$$(call base_list,$$(BASE_DB_$(1)),$(BASE_WORK)/$(1).txt)
	{ echo "# written by make base-digest-$(1) (eco/base/digest.tcl) from run $$(BASE_RUN)'s $$(notdir $$(BASE_DB_$(1)))"; \
	  echo "# sha256 of the sorted instance list, then its line count"; \
	  echo "$$$$(sha256sum <$(BASE_WORK)/$(1).txt | cut -d' ' -f1) $$$$(wc -l <$(BASE_WORK)/$(1).txt)"; } >eco/base/$(1).sha256
endef
$(foreach release,rev1_0 rev1_1,$(eval $(call base_digest,$(release))))

# one filler moved by one site must stop the check
base-check-bad:
	@mkdir -p $(BASE_WORK)
	BASE_DB=$(BASE_DB_rev1_1) BASE_OUT=$(BASE_WORK)/moved_filler.odb $(OPENROAD) eco/base/move_filler.tcl \
	  >$(BASE_WORK)/moved_filler.log 2>&1 || { tail -5 $(BASE_WORK)/moved_filler.log; exit 1; }
	grep '^base:' $(BASE_WORK)/moved_filler.log
	! ( $(call base_compare,$(BASE_WORK)/moved_filler.odb,rev1_1) ) >$(BASE_WORK)/bad.log 2>&1
	grep 'is not the released base' $(BASE_WORK)/bad.log

# each ECO stage waits for its base check
$(REV11_STAMPS)/eco.done: | base-check-rev1_0
