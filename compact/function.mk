# garret_npd_compact's design description against release 1.4's level's: only
# the folder of the RTL copy differs, and it must be the compact's own
COMPACT_DESIGN := compact/design.json
COMPACT_REFERENCE := low_power/design.json
COMPACT_LIMITS := signoff/$(TOP)_compact.limits.toml
COMPACT_RTL := build/$(TOP)_compact/source/rtl
COMPACT_DESIGN_DIR := $(BUILD)/$(TOP)_compact/design_check
COMPACT_DESIGN_CHECK = $(PYTHON) scripts/check_grade_design.py $(or $(2),$(COMPACT_REFERENCE)) $(1) --derivative \
  --limits $(COMPACT_LIMITS) --sdc constraints/$(TOP)_func.sdc --rtl-folder $(COMPACT_RTL) --label compact

.PHONY: check-compact-design check-compact-design-selftest
check-compact-design: $(COMPACT_DESIGN) $(COMPACT_REFERENCE) scripts/check_grade_design.py
	$(call COMPACT_DESIGN_CHECK,$(COMPACT_DESIGN))

# bad descriptions: clk_core at the speed grade's 1.0 ns, the speed grade's
# SDC, the workload run dropped, the RTL folder of release 1.4's level and of
# release 1.2, and a cut-off file; then a reference on the speed grade's SDC
COMPACT_DESIGN_FAULTS := period:'clocks\[0\]\.period_ns' sdc:'flow\.sdc' run:'bench\.plusargs' \
  level_files:'files' release_files:'files'

check-compact-design-selftest: $(COMPACT_DESIGN) $(COMPACT_REFERENCE) scripts/check_grade_design.py
	rm -rf $(COMPACT_DESIGN_DIR)
	mkdir -p $(COMPACT_DESIGN_DIR)
	$(call COMPACT_DESIGN_CHECK,$(COMPACT_DESIGN)) > $(COMPACT_DESIGN_DIR)/good.log
	grep -x 'compact design: PASS, 1 allowed difference' $(COMPACT_DESIGN_DIR)/good.log
	sed '0,/"period_ns": 1.111,/s//"period_ns": 1.0,/' $(COMPACT_DESIGN) > $(COMPACT_DESIGN_DIR)/period.json
	sed 's#constraints/$(TOP)_func.sdc#constraints/$(TOP)_1ghz_func.sdc#' $(COMPACT_DESIGN) > $(COMPACT_DESIGN_DIR)/sdc.json
	sed '/"+test=workload /d' $(COMPACT_DESIGN) > $(COMPACT_DESIGN_DIR)/run.json
	sed 's#$(COMPACT_RTL)/#build/$(TOP)_low_power/source/rtl/#' $(COMPACT_DESIGN) > $(COMPACT_DESIGN_DIR)/level_files.json
	sed 's#$(COMPACT_RTL)/#build/eco_threshold/source/rtl/#' $(COMPACT_DESIGN) > $(COMPACT_DESIGN_DIR)/release_files.json
	for fault in $(COMPACT_DESIGN_FAULTS); do \
	  name=$${fault%%:*}; path=$${fault#*:}; \
	  ! cmp -s $(COMPACT_DESIGN) $(COMPACT_DESIGN_DIR)/$$name.json || { echo "the $$name fault changed nothing"; exit 1; }; \
	  if $(call COMPACT_DESIGN_CHECK,$(COMPACT_DESIGN_DIR)/$$name.json) > $(COMPACT_DESIGN_DIR)/$$name.log; then \
	    cat $(COMPACT_DESIGN_DIR)/$$name.log; echo "check_grade_design passed the $$name fault"; exit 1; fi; \
	  grep -E "^FAIL $$path: " $(COMPACT_DESIGN_DIR)/$$name.log \
	    || { cat $(COMPACT_DESIGN_DIR)/$$name.log; echo "check_grade_design missed $$path in the $$name fault"; exit 1; }; \
	done
	head -c 400 $(COMPACT_DESIGN) > $(COMPACT_DESIGN_DIR)/truncated.json
	if $(call COMPACT_DESIGN_CHECK,$(COMPACT_DESIGN_DIR)/truncated.json) > $(COMPACT_DESIGN_DIR)/truncated.log; then \
	  cat $(COMPACT_DESIGN_DIR)/truncated.log; echo "check_grade_design read a truncated description"; exit 1; fi
	grep "^check_grade_design: can't read $(COMPACT_DESIGN_DIR)/truncated.json" $(COMPACT_DESIGN_DIR)/truncated.log
	sed 's#constraints/$(TOP)_func.sdc#constraints/$(TOP)_1ghz_func.sdc#' $(COMPACT_REFERENCE) > $(COMPACT_DESIGN_DIR)/reference.json
	if $(call COMPACT_DESIGN_CHECK,$(COMPACT_DESIGN),$(COMPACT_DESIGN_DIR)/reference.json) > $(COMPACT_DESIGN_DIR)/reference.log; then \
	  cat $(COMPACT_DESIGN_DIR)/reference.log; echo "check_grade_design let the derivative leave its reference's SDC"; exit 1; fi
	grep -E '^FAIL flow\.sdc: .* in the reference, .* in the derivative$$' $(COMPACT_DESIGN_DIR)/reference.log
	@echo "check-compact-design-selftest: the good description passed and every bad one failed"
