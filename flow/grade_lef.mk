# abstract of a level against release 1.2's, which a chip must be able
# to swap for it in the same spot
GRADE_LEF_REFERENCE ?= $(BUILD)/$(TOP)/handoff/$(TOP).lef
GRADE_LEF ?= $(BUILD)/$(TOP)_1ghz/handoff/$(TOP).lef
GRADE_PIN_ORDER_REFERENCE ?= $(dir $(GRADE_LEF_REFERENCE))pin_order.txt
GRADE_PIN_ORDER ?= $(dir $(GRADE_LEF))pin_order.txt
GRADE_LEF_KEEPOUT_LAYERS ?= M6 M7 M8
GRADE_LEF_WORK ?= $(BUILD)/$(TOP)_1ghz/grade_lef
GRADE_LEF_REPORT ?= $(GRADE_LEF_WORK)/compare.txt
PYTHON ?= python3

# $(1) reference LEF, $(2) candidate LEF, $(3) and $(4) their pin orders
grade_lef_compare = $(PYTHON) scripts/compare_lef.py $(1) $(2) --pin-order $(3) $(4) \
  --keepout-layers $(GRADE_LEF_KEEPOUT_LAYERS)

.PHONY: check-grade-lef check-grade-lef-selftest

# The LEFs are not prerequisites, so that the check never starts a layout.
# A missing LEF or pin order fails the comparison.
check-grade-lef:
	mkdir -p $(dir $(GRADE_LEF_REPORT))
	$(call grade_lef_compare,$(GRADE_LEF_REFERENCE),$(GRADE_LEF),$(GRADE_PIN_ORDER_REFERENCE),$(GRADE_PIN_ORDER)) \
	  > $(GRADE_LEF_REPORT) 2>&1 || { cat $(GRADE_LEF_REPORT); exit 1; }
	tail -1 $(GRADE_LEF_REPORT)

# The comparison must fail on the reference with one pin moved by 1 nm along
# its edge, with an M6 obstruction inside the keep-out grown by 0.1 um, with a
# pin statement that it does not read, and on a missing LEF. The reference
# against itself must pass.
GRADE_LEF_SELFTEST = $(GRADE_LEF_WORK)/selftest
GRADE_LEF_SELFTEST_PIN ?= scan_in[3]
GRADE_LEF_CASES := pin_moved obstruction_grown unread_line missing
check-grade-lef-selftest:
	rm -rf $(GRADE_LEF_SELFTEST)
	mkdir -p $(GRADE_LEF_SELFTEST)
	$(call grade_lef_compare,$(GRADE_LEF_REFERENCE),$(GRADE_LEF_REFERENCE),$(GRADE_PIN_ORDER_REFERENCE),$(GRADE_PIN_ORDER_REFERENCE)) \
	  > $(GRADE_LEF_SELFTEST)/same.txt 2>&1 || { cat $(GRADE_LEF_SELFTEST)/same.txt; echo "compare_lef failed the reference against itself"; exit 1; }
	echo "same: $$(tail -1 $(GRADE_LEF_SELFTEST)/same.txt)"
	$(PYTHON) scripts/plant_lef_change.py $(GRADE_LEF_REFERENCE) $(GRADE_LEF_SELFTEST)/pin_moved.lef \
	  --move-pin '$(GRADE_LEF_SELFTEST_PIN)' 1 0
	$(PYTHON) scripts/plant_lef_change.py $(GRADE_LEF_REFERENCE) $(GRADE_LEF_SELFTEST)/obstruction_grown.lef --grow M6 100
	sed '0,/^    USE SIGNAL ;$$/s//&\n    ANTENNAGATEAREA 0.0125 LAYER M4 ;/' $(GRADE_LEF_REFERENCE) \
	  > $(GRADE_LEF_SELFTEST)/unread_line.lef
	for case in $(GRADE_LEF_CASES); do \
	  if $(call grade_lef_compare,$(GRADE_LEF_REFERENCE),$(GRADE_LEF_SELFTEST)/$$case.lef,$(GRADE_PIN_ORDER_REFERENCE),$(GRADE_PIN_ORDER_REFERENCE)) \
	       > $(GRADE_LEF_SELFTEST)/$$case.txt 2>&1; then \
	    cat $(GRADE_LEF_SELFTEST)/$$case.txt; echo "compare_lef passed the bad case $$case"; exit 1; fi; \
	  echo "$$case: $$(grep -c '^FAIL' $(GRADE_LEF_SELFTEST)/$$case.txt) failed, first $$(grep -m1 '^FAIL' $(GRADE_LEF_SELFTEST)/$$case.txt)"; \
	done
	grep -qF 'largest shape offset 1 nm: $(GRADE_LEF_SELFTEST_PIN) on ' $(GRADE_LEF_SELFTEST)/pin_moved.txt
	grep -q "^FAIL M6 obstructions over the keep-out within the reference's: " $(GRADE_LEF_SELFTEST)/obstruction_grown.txt
	test $$(grep -c '^FAIL' $(GRADE_LEF_SELFTEST)/obstruction_grown.txt) -eq 1
	grep -q "^FAIL $(GRADE_LEF_SELFTEST)/unread_line.lef line [0-9]*: can't read 'ANTENNAGATEAREA " $(GRADE_LEF_SELFTEST)/unread_line.txt
	grep -q "^FAIL can't read $(GRADE_LEF_SELFTEST)/missing.lef" $(GRADE_LEF_SELFTEST)/missing.txt
	@echo "check-grade-lef-selftest: the reference passed against itself and every bad case failed as it should"

# the same comparison for garret_npd_low_power's abstract
.PHONY: check-low-power-lef
check-low-power-lef:
	$(MAKE) --no-print-directory check-grade-lef GRADE_LEF=$(BUILD)/$(TOP)_low_power/handoff/$(TOP).lef \
	  GRADE_LEF_WORK=$(BUILD)/$(TOP)_low_power/grade_lef
