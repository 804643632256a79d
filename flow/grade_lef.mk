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
# its edge, with an M6 obstruction inside the keep-out grown by 0.1 um (or,
# for an abstract open there, extended into it by 0.1 um), with a
# pin statement that it does not read, and on a missing LEF. The reference
# against itself must pass.
GRADE_LEF_SELFTEST = $(GRADE_LEF_WORK)/selftest
GRADE_LEF_SELFTEST_PIN ?= scan_in[3]
# an M6 obstruction inside the keep-out grown, or where the reference has
# none there, one beside it extended into it
GRADE_LEF_SELFTEST_OBSTRUCTION ?= --grow M6 100
GRADE_LEF_CASES := pin_moved obstruction_grown unread_line missing
check-grade-lef-selftest:
	rm -rf $(GRADE_LEF_SELFTEST)
	mkdir -p $(GRADE_LEF_SELFTEST)
	$(call grade_lef_compare,$(GRADE_LEF_REFERENCE),$(GRADE_LEF_REFERENCE),$(GRADE_PIN_ORDER_REFERENCE),$(GRADE_PIN_ORDER_REFERENCE)) \
	  > $(GRADE_LEF_SELFTEST)/same.txt 2>&1 || { cat $(GRADE_LEF_SELFTEST)/same.txt; echo "compare_lef failed the reference against itself"; exit 1; }
	echo "same: $$(tail -1 $(GRADE_LEF_SELFTEST)/same.txt)"
	$(PYTHON) scripts/plant_lef_change.py $(GRADE_LEF_REFERENCE) $(GRADE_LEF_SELFTEST)/pin_moved.lef \
	  --move-pin '$(GRADE_LEF_SELFTEST_PIN)' 1 0
	$(PYTHON) scripts/plant_lef_change.py $(GRADE_LEF_REFERENCE) $(GRADE_LEF_SELFTEST)/obstruction_grown.lef $(GRADE_LEF_SELFTEST_OBSTRUCTION)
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

# garret_npd_compact's abstract against release 1.4's level's. Its outline is
# smaller, so each pin must keep its edge and its place in the order, and the
# obstructions are compared at each abstract's own keep-out.
COMPACT_LEF_REFERENCE ?= $(BUILD)/$(TOP)_low_power/handoff/$(TOP).lef
COMPACT_LEF ?= $(BUILD)/$(TOP)_compact/handoff/$(TOP).lef
COMPACT_PIN_ORDER_REFERENCE ?= $(dir $(COMPACT_LEF_REFERENCE))pin_order.txt
COMPACT_PIN_ORDER ?= $(dir $(COMPACT_LEF))pin_order.txt
COMPACT_LEF_WORK ?= $(BUILD)/$(TOP)_compact/grade_lef
COMPACT_LEF_REPORT ?= $(COMPACT_LEF_WORK)/compare.txt

# outline and keep-out from the floorplan settings, the compact's over the common ones
COMPACT_SETTINGS := flow/config.tcl flow/config_compact.tcl
compact_setting = $(shell awk '$$1 == "set" {value[$$2] = $$3} END {print value["fp($(1))"]}' $(COMPACT_SETTINGS))
COMPACT_LEF_SIZE := $(shell awk '$$1 == "set" {value[$$2] = $$3} END {margin = value["fp(core_margin)"]; \
  printf "%.3f %.3f", value["fp(core_width)"] + 2 * margin, value["fp(core_height)"] + 2 * margin}' $(COMPACT_SETTINGS))
COMPACT_LEF_KEEPOUT := $(foreach key,keepout_x keepout_y keepout_size,$(call compact_setting,$(key)))

# $(1) candidate LEF, $(2) its pin order
compact_lef_compare = $(PYTHON) scripts/compare_lef.py $(COMPACT_LEF_REFERENCE) $(1) \
  --pin-order $(COMPACT_PIN_ORDER_REFERENCE) $(2) --keepout-layers $(GRADE_LEF_KEEPOUT_LAYERS) \
  --derivative --size $(COMPACT_LEF_SIZE) --keepout $(COMPACT_LEF_KEEPOUT)

.PHONY: check-compact-lef check-compact-lef-selftest

check-compact-lef:
	mkdir -p $(dir $(COMPACT_LEF_REPORT))
	$(call compact_lef_compare,$(COMPACT_LEF),$(COMPACT_PIN_ORDER)) \
	  > $(COMPACT_LEF_REPORT) 2>&1 || { cat $(COMPACT_LEF_REPORT); exit 1; }
	grep '^INFO pin positions' $(COMPACT_LEF_REPORT)
	tail -1 $(COMPACT_LEF_REPORT)

# The comparison must fail on the compact's abstract with two pins of one edge
# swapped, on its pin order with the same two swapped, with the outline 1 nm
# wider, with an M6 obstruction beside the keep-out reaching 0.1 um into it,
# with a pin statement that it does not read, and on a missing LEF. The
# compact's abstract and pin order as built must pass.
COMPACT_LEF_SELFTEST = $(COMPACT_LEF_WORK)/selftest
COMPACT_LEF_SELFTEST_PINS ?= tone_data[32] tone_data[33]
COMPACT_LEF_CASES := pins_swapped order_swapped size_off obstruction_extended unread_line missing
check-compact-lef-selftest:
	rm -rf $(COMPACT_LEF_SELFTEST)
	mkdir -p $(COMPACT_LEF_SELFTEST)
	$(call compact_lef_compare,$(COMPACT_LEF),$(COMPACT_PIN_ORDER)) > $(COMPACT_LEF_SELFTEST)/good.txt 2>&1 \
	  || { cat $(COMPACT_LEF_SELFTEST)/good.txt; echo "compare_lef failed the compact's abstract as built"; exit 1; }
	echo "good: $$(tail -1 $(COMPACT_LEF_SELFTEST)/good.txt)"

	for case in $(COMPACT_LEF_CASES); do cp $(COMPACT_PIN_ORDER) $(COMPACT_LEF_SELFTEST)/$$case.pin_order.txt; done
	$(PYTHON) scripts/plant_lef_change.py $(COMPACT_LEF) $(COMPACT_LEF_SELFTEST)/pins_swapped.lef \
	  --swap-pins $(foreach pin,$(COMPACT_LEF_SELFTEST_PINS),'$(pin)')
	cp $(COMPACT_LEF) $(COMPACT_LEF_SELFTEST)/order_swapped.lef
	awk -v first='$(word 1,$(COMPACT_LEF_SELFTEST_PINS))' -v second='$(word 2,$(COMPACT_LEF_SELFTEST_PINS))' \
	  '$$3 == first {$$3 = second; print; next} $$3 == second {$$3 = first} {print}' \
	  $(COMPACT_PIN_ORDER) > $(COMPACT_LEF_SELFTEST)/order_swapped.pin_order.txt
	$(PYTHON) scripts/plant_lef_change.py $(COMPACT_LEF) $(COMPACT_LEF_SELFTEST)/size_off.lef --resize 1 0
	$(PYTHON) scripts/plant_lef_change.py $(COMPACT_LEF) $(COMPACT_LEF_SELFTEST)/obstruction_extended.lef --extend M6 100
	sed '0,/^    USE SIGNAL ;$$/s//&\n    ANTENNAGATEAREA 0.0125 LAYER M4 ;/' $(COMPACT_LEF) \
	  > $(COMPACT_LEF_SELFTEST)/unread_line.lef

	for case in $(COMPACT_LEF_CASES); do \
	  if $(call compact_lef_compare,$(COMPACT_LEF_SELFTEST)/$$case.lef,$(COMPACT_LEF_SELFTEST)/$$case.pin_order.txt) \
	       > $(COMPACT_LEF_SELFTEST)/$$case.txt 2>&1; then \
	    cat $(COMPACT_LEF_SELFTEST)/$$case.txt; echo "compare_lef passed the bad case $$case"; exit 1; fi; \
	  echo "$$case: $$(grep -c '^FAIL' $(COMPACT_LEF_SELFTEST)/$$case.txt) failed, first $$(grep -m1 '^FAIL' $(COMPACT_LEF_SELFTEST)/$$case.txt)"; \
	done
	grep -q "^FAIL pin order along the edges of the abstracts' shapes: .*, 2 differ" $(COMPACT_LEF_SELFTEST)/pins_swapped.txt
	grep -q "^FAIL pin order by edge, index, pin and layer: .*, 2 differ" $(COMPACT_LEF_SELFTEST)/order_swapped.txt
	grep -q "^FAIL size .* against the given " $(COMPACT_LEF_SELFTEST)/size_off.txt
	grep -q "^FAIL M6 obstructions over the keep-out within the reference's: candidate 2.000000 um2 over its own" $(COMPACT_LEF_SELFTEST)/obstruction_extended.txt
	test $$(grep -c '^FAIL' $(COMPACT_LEF_SELFTEST)/obstruction_extended.txt) -eq 1
	grep -q "^FAIL $(COMPACT_LEF_SELFTEST)/unread_line.lef line [0-9]*: can't read 'ANTENNAGATEAREA " $(COMPACT_LEF_SELFTEST)/unread_line.txt
	grep -q "^FAIL can't read $(COMPACT_LEF_SELFTEST)/missing.lef" $(COMPACT_LEF_SELFTEST)/missing.txt
	@echo "check-compact-lef-selftest: the compact's abstract passed and every bad case failed as it should"

# table of the pins that moved from release 1.4's level to the compact, which
# the integration notes include
COMPACT_PIN_TABLE ?= doc/compact_pins.rst
compact_pin_table = $(PYTHON) scripts/pin_moves.py $(COMPACT_LEF_REFERENCE) $(COMPACT_LEF) \
  --title "Pins moved from release 1.4's level" -o $(1)

.PHONY: compact-pin-table check-compact-pin-table check-compact-pin-table-selftest

compact-pin-table:
	$(call compact_pin_table,$(COMPACT_PIN_TABLE))

check-compact-pin-table:
	mkdir -p $(COMPACT_LEF_WORK)
	$(call compact_pin_table,$(COMPACT_LEF_WORK)/compact_pins.rst)
	diff $(COMPACT_PIN_TABLE) $(COMPACT_LEF_WORK)/compact_pins.rst \
	  || { echo "$(COMPACT_PIN_TABLE) is not the table of the hand-off LEFs; make compact-pin-table writes it"; exit 1; }

# The check must fail on the committed table with its last row cut short and
# on a missing reference LEF.
COMPACT_PIN_TABLE_SELFTEST = $(COMPACT_LEF_WORK)/pin_table_selftest
check-compact-pin-table-selftest:
	rm -rf $(COMPACT_PIN_TABLE_SELFTEST)
	mkdir -p $(COMPACT_PIN_TABLE_SELFTEST)
	sed '$$d' $(COMPACT_PIN_TABLE) > $(COMPACT_PIN_TABLE_SELFTEST)/short.rst
	if $(MAKE) --no-print-directory check-compact-pin-table COMPACT_PIN_TABLE=$(COMPACT_PIN_TABLE_SELFTEST)/short.rst \
	     COMPACT_LEF_WORK=$(COMPACT_PIN_TABLE_SELFTEST)/short > $(COMPACT_PIN_TABLE_SELFTEST)/short.txt 2>&1; then \
	  cat $(COMPACT_PIN_TABLE_SELFTEST)/short.txt; echo "check-compact-pin-table passed a table cut short"; exit 1; fi
	grep -q "is not the table of the hand-off LEFs" $(COMPACT_PIN_TABLE_SELFTEST)/short.txt
	if $(MAKE) --no-print-directory check-compact-pin-table COMPACT_LEF_REFERENCE=$(COMPACT_PIN_TABLE_SELFTEST)/missing.lef \
	     COMPACT_LEF_WORK=$(COMPACT_PIN_TABLE_SELFTEST)/missing > $(COMPACT_PIN_TABLE_SELFTEST)/missing.txt 2>&1; then \
	  cat $(COMPACT_PIN_TABLE_SELFTEST)/missing.txt; echo "check-compact-pin-table passed without a reference LEF"; exit 1; fi
	grep -q "^pin_moves: can't read $(COMPACT_PIN_TABLE_SELFTEST)/missing.lef" $(COMPACT_PIN_TABLE_SELFTEST)/missing.txt
	@echo "check-compact-pin-table-selftest: a table cut short and a missing LEF failed as they should"

# garret_npd_hist256's abstract against the compact derivative's, whose place
# it takes: the same outline, pins and pin order, and the obstructions over
# the keep-out within the compact's
HIST256_LEF_REFERENCE ?= $(BUILD)/$(TOP)_compact/handoff/$(TOP).lef
HIST256_LEF ?= $(BUILD)/$(TOP)_hist256/handoff/$(TOP).lef
HIST256_LEF_WORK ?= $(BUILD)/$(TOP)_hist256/grade_lef
.PHONY: check-hist256-lef check-hist256-lef-selftest
check-hist256-lef:
	$(MAKE) --no-print-directory check-grade-lef GRADE_LEF_REFERENCE=$(HIST256_LEF_REFERENCE) \
	  GRADE_LEF=$(HIST256_LEF) GRADE_LEF_WORK=$(HIST256_LEF_WORK)

check-hist256-lef-selftest:
	$(MAKE) --no-print-directory check-grade-lef-selftest GRADE_LEF_REFERENCE=$(HIST256_LEF_REFERENCE) \
	  GRADE_LEF_WORK=$(HIST256_LEF_WORK) GRADE_LEF_SELFTEST_OBSTRUCTION='--extend M6 100'

# garret_npd_hist256_1ghz's abstract against the memory derivative's, whose
# place it takes
HIST256_1GHZ_LEF ?= $(BUILD)/$(TOP)_hist256_1ghz/handoff/$(TOP).lef
HIST256_1GHZ_LEF_WORK ?= $(BUILD)/$(TOP)_hist256_1ghz/grade_lef
.PHONY: check-hist256-1ghz-lef check-hist256-1ghz-lef-selftest
check-hist256-1ghz-lef:
	$(MAKE) --no-print-directory check-grade-lef GRADE_LEF_REFERENCE=$(HIST256_LEF) \
	  GRADE_LEF=$(HIST256_1GHZ_LEF) GRADE_LEF_WORK=$(HIST256_1GHZ_LEF_WORK)

check-hist256-1ghz-lef-selftest:
	$(MAKE) --no-print-directory check-grade-lef-selftest GRADE_LEF_REFERENCE=$(HIST256_LEF) \
	  GRADE_LEF_WORK=$(HIST256_1GHZ_LEF_WORK) GRADE_LEF_SELFTEST_OBSTRUCTION='--extend M6 100'
