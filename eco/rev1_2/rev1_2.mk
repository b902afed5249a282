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
