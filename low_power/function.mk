# garret_npd_low_power's design description against release 1.2's: only the
# folder of the RTL copy differs
LOW_POWER_DESIGN := low_power/design.json
LOW_POWER_LIMITS := signoff/$(TOP)_low_power.limits.toml
LOW_POWER_DESIGN_DIR := $(BUILD)/$(TOP)_low_power/design_check
LOW_POWER_DESIGN_CHECK = $(PYTHON) scripts/check_grade_design.py $(ECO_SOURCE)/design.json $(1) \
  --limits $(LOW_POWER_LIMITS) --sdc constraints/$(TOP)_func.sdc --label low_power

.PHONY: check-low-power-design check-low-power-design-selftest
check-low-power-design: $(ECO_SOURCE)/ready $(LOW_POWER_DESIGN) scripts/check_grade_design.py
	$(call LOW_POWER_DESIGN_CHECK,$(LOW_POWER_DESIGN))

# bad descriptions: clk_core at the speed grade's 1.0 ns, the grade's SDC, the
# workload run dropped, release 1.2's RTL folder and a cut-off file
LOW_POWER_DESIGN_FAULTS := period:'clocks\[0\]\.period_ns' sdc:'flow\.sdc' run:'bench\.plusargs' files:'files'

check-low-power-design-selftest: $(ECO_SOURCE)/ready $(LOW_POWER_DESIGN) scripts/check_grade_design.py
	rm -rf $(LOW_POWER_DESIGN_DIR)
	mkdir -p $(LOW_POWER_DESIGN_DIR)
	$(call LOW_POWER_DESIGN_CHECK,$(LOW_POWER_DESIGN)) > $(LOW_POWER_DESIGN_DIR)/good.log
	grep -x 'low_power design: PASS, 1 allowed difference' $(LOW_POWER_DESIGN_DIR)/good.log
	sed '0,/"period_ns": 1.111,/s//"period_ns": 1.0,/' $(LOW_POWER_DESIGN) > $(LOW_POWER_DESIGN_DIR)/period.json
	sed 's#constraints/$(TOP)_func.sdc#constraints/$(TOP)_1ghz_func.sdc#' $(LOW_POWER_DESIGN) > $(LOW_POWER_DESIGN_DIR)/sdc.json
	sed '/"+test=workload /d' $(LOW_POWER_DESIGN) > $(LOW_POWER_DESIGN_DIR)/run.json
	sed 's#build/$(TOP)_low_power/source/rtl/#build/eco_threshold/source/rtl/#' $(LOW_POWER_DESIGN) > $(LOW_POWER_DESIGN_DIR)/files.json
	for fault in $(LOW_POWER_DESIGN_FAULTS); do \
	  name=$${fault%%:*}; path=$${fault#*:}; \
	  ! cmp -s $(LOW_POWER_DESIGN) $(LOW_POWER_DESIGN_DIR)/$$name.json || { echo "the $$name fault changed nothing"; exit 1; }; \
	  if $(call LOW_POWER_DESIGN_CHECK,$(LOW_POWER_DESIGN_DIR)/$$name.json) > $(LOW_POWER_DESIGN_DIR)/$$name.log; then \
	    cat $(LOW_POWER_DESIGN_DIR)/$$name.log; echo "check_grade_design passed the $$name fault"; exit 1; fi; \
	  grep -E "^FAIL $$path: " $(LOW_POWER_DESIGN_DIR)/$$name.log \
	    || { cat $(LOW_POWER_DESIGN_DIR)/$$name.log; echo "check_grade_design missed $$path in the $$name fault"; exit 1; }; \
	done
	head -c 400 $(LOW_POWER_DESIGN) > $(LOW_POWER_DESIGN_DIR)/truncated.json
	if $(call LOW_POWER_DESIGN_CHECK,$(LOW_POWER_DESIGN_DIR)/truncated.json) > $(LOW_POWER_DESIGN_DIR)/truncated.log; then \
	  cat $(LOW_POWER_DESIGN_DIR)/truncated.log; echo "check_grade_design read a truncated description"; exit 1; fi
	grep "^check_grade_design: can't read $(LOW_POWER_DESIGN_DIR)/truncated.json" $(LOW_POWER_DESIGN_DIR)/truncated.log
	@echo "check-low-power-design-selftest: the good description passed and every bad one failed"
