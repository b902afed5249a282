PIN_ACCESS_LEF ?= $(VIEWS)/bme.lef
PIN_ACCESS_OUT ?= $(BUILD)/pin_access
PIN_ACCESS_BAD_PIN := clk

.PHONY: pin-access pin-access-bad

# bme's abstract alone at a top level, every signal pin routed from a port on
# the die edge in front of it
pin-access: $(PIN_ACCESS_LEF) flow/views/pin_access.tcl
	mkdir -p $(PIN_ACCESS_OUT)
	PIN_ACCESS_LEF=$(abspath $(PIN_ACCESS_LEF)) PIN_ACCESS_OUT=$(abspath $(PIN_ACCESS_OUT)) \
		$(OPENROAD) flow/views/pin_access.tcl >$(PIN_ACCESS_OUT)/pin_access.log 2>&1; \
		status=$$?; grep -E '^(FAIL|violation|  at|pin access|PIN ACCESS)' $(PIN_ACCESS_OUT)/pin_access.log; \
		[ $$status -eq 0 ] && grep -q '^PIN ACCESS PASS$$' $(PIN_ACCESS_OUT)/pin_access.log \
		|| { echo "pin access trial failed (status $$status), see $(PIN_ACCESS_OUT)/pin_access.log"; exit 1; }

# the same trial on a copy in which an obstruction covers the access to one
# pin must fail and name that pin
pin-access-bad: $(PIN_ACCESS_LEF) flow/views/pin_access.tcl tests/cases/pin_access_bad.tcl
	rm -rf $(PIN_ACCESS_OUT)/bad
	mkdir -p $(PIN_ACCESS_OUT)/bad
	BME_PIN='$(PIN_ACCESS_BAD_PIN)' BME_LEF=$(PIN_ACCESS_LEF) BME_BAD_LEF=$(PIN_ACCESS_OUT)/bad/bme.lef \
		$(OPENROAD) tests/cases/pin_access_bad.tcl >$(PIN_ACCESS_OUT)/bad/damage.log 2>&1 \
		|| { tail -5 $(PIN_ACCESS_OUT)/bad/damage.log; exit 1; }
	PIN_ACCESS_LEF=$(abspath $(PIN_ACCESS_OUT))/bad/bme.lef PIN_ACCESS_OUT=$(abspath $(PIN_ACCESS_OUT))/bad \
		$(OPENROAD) flow/views/pin_access.tcl >$(PIN_ACCESS_OUT)/bad/pin_access.log 2>&1; \
		status=$$?; grep '^FAIL' $(PIN_ACCESS_OUT)/bad/pin_access.log; \
		test $$status -ne 0 && grep -qF 'FAIL: pin $(PIN_ACCESS_BAD_PIN) of bme' $(PIN_ACCESS_OUT)/bad/pin_access.log
