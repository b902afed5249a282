# equivalence of surviving mutants at the ports, by k-induction
FORMAL := $(BUILD)/formal
FORMAL_PROOFS := lane_reset accumulate_edge setup_pending block_release
FORMAL_MEMORIES := window_banks.bank[0] window_banks.bank[1] window_banks.bank[2] window_banks.bank[3] \
	window_banks.bank[4] window_banks.bank[5] window_banks.bank[6] window_banks.bank[7] ctu_buffer

lane_reset_patch := lane_reset
lane_reset_apart := results lane_reset
lane_reset_invariants := control results lane_reset

accumulate_edge_patch := accumulate_edge
accumulate_edge_apart := results
accumulate_edge_invariants := control results

setup_pending_patch := setup_pending
setup_pending_apart := setup
setup_pending_tracked := setup datapath
setup_pending_invariants := control results setup

block_release_patch := block_release
block_release_invariants := blocks

# lane 0 never preloads its accumulator: every result changes
lane_first_patch := lane_first
lane_first_apart := $(lane_reset_apart)
lane_first_invariants := $(lane_reset_invariants)

# the same on top of the setup mutant, where lane 0's accumulator is tracked
setup_first_patch := setup_pending lane_first
setup_first_apart := $(setup_pending_apart)
setup_first_tracked := $(setup_pending_tracked)
setup_first_invariants := $(setup_pending_invariants)

# block 7 keeps its pair count through reset: reloaded after a reset in mid-load,
# it turns valid early
block_reset_patch := block_reset
block_reset_invariants := $(block_release_invariants)

.PHONY: formal formal-bad

formal: $(addprefix formal-,$(FORMAL_PROOFS))

formal-%: formal-model-%
	(cd $(FORMAL)/$* && timeout 3600 sby -f proof.sby >sby.log 2>&1); grep 'DONE' $(FORMAL)/$*/sby.log
	grep -q 'DONE (PASS' $(FORMAL)/$*/sby.log

# the proof must fail on a mutant that changes the results, with registers
# kept apart, with registers tracked and with every register shared
formal-bad: formal-bad-lane_first formal-bad-setup_first formal-bad-block_reset

formal-bad-%: formal-model-%
	(cd $(FORMAL)/$* && timeout 3600 sby -f proof.sby >sby.log 2>&1); grep 'DONE' $(FORMAL)/$*/sby.log
	grep -q -e 'DONE (FAIL' -e 'DONE (UNKNOWN' $(FORMAL)/$*/sby.log

formal-model-%:
	rm -rf $(FORMAL)/$* && mkdir -p $(FORMAL)/$*/rtl $(FORMAL)/$*/mutant
	cp $(RTL) $(FORMAL)/$*/rtl/
	for patch in $($*_patch); do patch -s -p1 -d $(FORMAL)/$* <tests/formal/$$patch.patch || exit 1; done
	for file in $(notdir $(RTL)); do \
		sed -E 's/\b(bme(_[a-z0-9_]+)?)\b/\1_mutant/g' $(FORMAL)/$*/rtl/$$file >$(FORMAL)/$*/mutant/$$file; \
	done
	cat $(addprefix tests/formal/,$(addsuffix .svh,$($*_invariants))) >$(FORMAL)/$*/invariants.svh
	cat /dev/null $(addprefix tests/formal/,$(addsuffix .apart,$($*_apart))) >$(FORMAL)/$*/apart.txt
	$(if $($*_tracked),cat $(addprefix tests/formal/,$(addsuffix .tracked,$($*_tracked))) >$(FORMAL)/$*/tracked.txt)
	printf '%s\n' 'read_verilog -lib tests/formal/boxes.v' \
		'read_slang --top bme_pair --ignore-timing -I $(FORMAL)/$* tests/formal/memories.sv $(RTL) $(addprefix $(FORMAL)/$*/mutant/,$(notdir $(RTL))) tests/formal/pair.sv' \
		'read_verilog -formal tests/formal/proof_top.v' 'hierarchy -top proof_top' 'proc' 'flatten' \
		'memory -nomap' 'memory_map' 'opt_clean' 'write_json $(FORMAL)/$*/flat.json' >$(FORMAL)/$*/read.ys
	yosys -q -l $(FORMAL)/$*/read.log $(FORMAL)/$*/read.ys >/dev/null
	$(PYTHON) tests/formal/gates.py $(FORMAL)/$*/flat.json $(FORMAL)/$*/gated.json
	$(PYTHON) tests/formal/share.py $(FORMAL)/$*/gated.json $(FORMAL)/$*/apart.txt $(FORMAL)/$*/shared.json \
		$(if $($*_tracked),$(FORMAL)/$*/tracked.txt)
	printf '%s\n' 'read_json $(FORMAL)/$*/shared.json' 'hierarchy -top proof_top' 'cd proof_top' 'delete t:read_word_*' \
		$(foreach memory,$(FORMAL_MEMORIES),'connect -set pair.mutant.$(memory).sram.memory.rd_out pair.gold.$(memory).sram.memory.rd_out') \
		'cd ..' 'setundef -zero' 'setundef -undriven -anyseq' 'setundef -zero -init' 'chformal -lower' \
		'formalff -clk2ff' 'setattr -unset keep' 'opt' 'write_rtlil $(FORMAL)/$*/model.il' >$(FORMAL)/$*/model.ys
	yosys -q -l $(FORMAL)/$*/model.log $(FORMAL)/$*/model.ys >/dev/null
	cp tests/formal/proof.sby $(FORMAL)/$*/
