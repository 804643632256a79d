HANDOFF_DIR := $(BLOCK)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_DEF ?= $(BLOCK)/final/$(TOP).def
HANDOFF_GDS ?= $(BLOCK)/final/$(TOP).gds
HANDOFF_CORNERS := SS TT FF
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/asap7
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .lef .v .spef _func.sdc _shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib)) $(HANDOFF_DIR)/pin_order.txt
HANDOFF_CHECK = $(PYTHON) scripts/check_handoff.py --top $(TOP) --def $(HANDOFF_DEF) --gds $(HANDOFF_GDS) \
  --tech-setup $(TECH)/setup.mk --corners $(HANDOFF_CORNERS) --obstruct M1 M2 M3 M4 M5 M6 M7 M8 \
  --sta "$(STA) -no_init -no_splash -exit -threads $(THREADS)"

.PHONY: handoff check-handoff check-handoff-selftest

handoff: $(HANDOFF_WORK)/check.txt

$(eval $(call stamp_rule,$(HANDOFF_WORK)/inputs.sha256,$(TECH)/stamp $(HANDOFF_DEF) $(HANDOFF_GDS) $(SDC_COMMON) $(SDC_FUNC) $(SDC_SHIFT) flow/handoff.tcl scripts/flatten_sdc.py scripts/pin_order.py $(HANDOFF_PLATFORM)/setRC.tcl $(HANDOFF_PLATFORM)/rcx_patterns.rules,$(THREADS) $(HANDOFF_CORNERS)))

# $(1) corner, or nothing for the abstract, netlist and parasitics
define handoff_run
	mkdir -p $(HANDOFF_WORK)
	env PD_TECH_SETUP=$(TECH)/setup.tcl PD_PLATFORM=$(HANDOFF_PLATFORM) PD_THREADS=$(THREADS) \
	  HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_OUT=$(HANDOFF_DIR) HANDOFF_CORNER=$(1) \
	  HANDOFF_SDC=$(HANDOFF_WORK)/$(TOP)_model.sdc HANDOFF_PHYSICAL=$(TECH)/physical.txt \
	  $(PNR) $(PNR_FLAGS) flow/handoff.tcl > $(HANDOFF_WORK)/$(or $(1),layout).log 2>&1 \
	  || { tail -30 $(HANDOFF_WORK)/$(or $(1),layout).log; exit 1; }
endef

# layout copy
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_WORK)/inputs.sha256
	cp $(HANDOFF_GDS) $@

# abstract, netlist and parasitics
$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).spef &: $(HANDOFF_WORK)/inputs.sha256
	$(call handoff_run,)

# constraints as the chip reads them
$(HANDOFF_DIR)/$(TOP)_%.sdc: $(HANDOFF_WORK)/inputs.sha256
	$(PYTHON) scripts/flatten_sdc.py constraints/$(TOP)_$*.sdc -o $@

# The timing views are written without the boundary's driving cell, which
# OpenROAD's model writer counts into every arc through the clock port.
$(HANDOFF_WORK)/$(TOP)_model.sdc: $(HANDOFF_WORK)/inputs.sha256
	$(PYTHON) scripts/flatten_sdc.py $(SDC_FUNC) --drop set_driving_cell -o $@

# timing views, one session a corner
$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DIR)/$(TOP).spef $(HANDOFF_WORK)/$(TOP)_model.sdc
	$(call handoff_run,$*)

$(HANDOFF_DIR)/pin_order.txt: $(HANDOFF_WORK)/inputs.sha256
	$(PYTHON) scripts/pin_order.py $(HANDOFF_DEF) -o $@

# views against the layout, and each other
$(HANDOFF_WORK)/check.txt: $(HANDOFF_VIEWS) scripts/check_handoff.py
	$(HANDOFF_CHECK) --dir $(HANDOFF_DIR) --work $(HANDOFF_WORK)/check > $@.log 2>&1 || { cat $@.log; exit 1; }
	mv $@.log $@
	tail -1 $@

check-handoff: $(HANDOFF_WORK)/check.txt
	cat $<

# the check must fail on a LEF without a pin, a fast view written at the
# slow corner, a netlist with an unknown cell and a missing view
HANDOFF_SELFTEST := $(HANDOFF_WORK)/selftest
check-handoff-selftest: $(HANDOFF_WORK)/check.txt
	rm -rf $(HANDOFF_SELFTEST)
	for case in lef_pin lib_corner netlist_cell missing_view; do \
	  mkdir -p $(HANDOFF_SELFTEST)/$$case; \
	  for view in $(notdir $(HANDOFF_VIEWS)); do ln -s $(abspath $(HANDOFF_DIR))/$$view $(HANDOFF_SELFTEST)/$$case/$$view; done; \
	done
	rm $(HANDOFF_SELFTEST)/lef_pin/$(TOP).lef
	awk '/^  PIN scan_in\[3\]$$/ { skip = 1 } !skip { print } /^  END scan_in\[3\]$$/ { skip = 0 }' \
	  $(HANDOFF_DIR)/$(TOP).lef > $(HANDOFF_SELFTEST)/lef_pin/$(TOP).lef
	rm $(HANDOFF_SELFTEST)/lib_corner/$(TOP)_FF.lib
	sed 's/$(TOP)_SS/$(TOP)_FF/' $(HANDOFF_DIR)/$(TOP)_SS.lib > $(HANDOFF_SELFTEST)/lib_corner/$(TOP)_FF.lib
	rm $(HANDOFF_SELFTEST)/netlist_cell/$(TOP).v
	sed '0,/ BUFx2_ASAP7_75t_R /s// BUFx2_ASAP7_75t_Q /' $(HANDOFF_DIR)/$(TOP).v > $(HANDOFF_SELFTEST)/netlist_cell/$(TOP).v
	rm $(HANDOFF_SELFTEST)/missing_view/$(TOP)_TT.lib
	for case in lef_pin lib_corner netlist_cell missing_view; do \
	  if $(HANDOFF_CHECK) --dir $(HANDOFF_SELFTEST)/$$case --work $(HANDOFF_SELFTEST)/$$case.work \
	       > $(HANDOFF_SELFTEST)/$$case.log 2>&1; then \
	    cat $(HANDOFF_SELFTEST)/$$case.log; echo "check_handoff passed the bad case $$case"; exit 1; fi; \
	  echo "$$case: $$(grep -m1 '^FAIL' $(HANDOFF_SELFTEST)/$$case.log)"; \
	done
	grep -q "scan_in\[3\] .*LEF" $(HANDOFF_SELFTEST)/lef_pin.log
	grep -q "^FAIL $(TOP)_FF.lib conditions" $(HANDOFF_SELFTEST)/lib_corner.log
	grep -q "^FAIL FF view is faster" $(HANDOFF_SELFTEST)/lib_corner.log
	grep -q "BUFx2_ASAP7_75t_Q" $(HANDOFF_SELFTEST)/netlist_cell.log
	grep -q "$(TOP)_TT.lib" $(HANDOFF_SELFTEST)/missing_view.log
	@echo "check-handoff-selftest: every bad case failed as it should"
