# garret_npd_hist256's design description against the compact derivative's:
# the folder of the RTL copy, the history wrapper's file and the history macro
# differ, and nothing else
HIST256_DESIGN := hist256/design.json
HIST256_REFERENCE := compact/design.json
HIST256_LIMITS := signoff/$(TOP)_hist256.limits.toml
HIST256_RTL := build/$(TOP)_hist256/source/rtl
HIST256_DESIGN_DIR := $(BUILD)/$(TOP)_hist256/design_check
HIST256_DESIGN_CHECK = $(PYTHON) scripts/check_grade_design.py $(HIST256_REFERENCE) $(1) --derivative \
  --limits $(HIST256_LIMITS) --sdc constraints/$(TOP)_func.sdc --rtl-folder $(HIST256_RTL) --label hist256 \
  --swap-file npd_sram_256x128.sv=npd_sram_256x256.sv --swap-macro fakeram_256x128=fakeram7_256x256

.PHONY: check-hist256-design check-hist256-design-selftest
check-hist256-design: $(HIST256_DESIGN) $(HIST256_REFERENCE) scripts/check_grade_design.py
	$(call HIST256_DESIGN_CHECK,$(HIST256_DESIGN))

# bad descriptions: clk_core at the speed grade's 1.0 ns, the speed grade's
# SDC, the workload run dropped, the compact derivative's RTL folder, the old
# history wrapper or macro kept, and a cut-off file
HIST256_DESIGN_FAULTS := period:'clocks\[0\]\.period_ns' sdc:'flow\.sdc' run:'bench\.plusargs' \
  level_files:'files' old_wrapper:'files\[12\]' old_macro:'macros\[0\]'

check-hist256-design-selftest: $(HIST256_DESIGN) $(HIST256_REFERENCE) scripts/check_grade_design.py
	rm -rf $(HIST256_DESIGN_DIR)
	mkdir -p $(HIST256_DESIGN_DIR)
	$(call HIST256_DESIGN_CHECK,$(HIST256_DESIGN)) > $(HIST256_DESIGN_DIR)/good.log
	grep -x 'hist256 design: PASS, 3 allowed differences' $(HIST256_DESIGN_DIR)/good.log
	sed '0,/"period_ns": 1.111,/s//"period_ns": 1.0,/' $(HIST256_DESIGN) > $(HIST256_DESIGN_DIR)/period.json
	sed 's#constraints/$(TOP)_func.sdc#constraints/$(TOP)_1ghz_func.sdc#' $(HIST256_DESIGN) > $(HIST256_DESIGN_DIR)/sdc.json
	sed '/"+test=workload /d' $(HIST256_DESIGN) > $(HIST256_DESIGN_DIR)/run.json
	sed 's#$(HIST256_RTL)/#build/$(TOP)_compact/source/rtl/#' $(HIST256_DESIGN) > $(HIST256_DESIGN_DIR)/level_files.json
	sed 's#/npd_sram_256x256\.sv"#/npd_sram_256x128.sv"#' $(HIST256_DESIGN) > $(HIST256_DESIGN_DIR)/old_wrapper.json
	sed 's#"fakeram7_256x256"#"fakeram_256x128"#' $(HIST256_DESIGN) > $(HIST256_DESIGN_DIR)/old_macro.json
	for fault in $(HIST256_DESIGN_FAULTS); do \
	  name=$${fault%%:*}; path=$${fault#*:}; \
	  ! cmp -s $(HIST256_DESIGN) $(HIST256_DESIGN_DIR)/$$name.json || { echo "the $$name fault changed nothing"; exit 1; }; \
	  if $(call HIST256_DESIGN_CHECK,$(HIST256_DESIGN_DIR)/$$name.json) > $(HIST256_DESIGN_DIR)/$$name.log; then \
	    cat $(HIST256_DESIGN_DIR)/$$name.log; echo "check_grade_design passed the $$name fault"; exit 1; fi; \
	  grep -E "^FAIL $$path: " $(HIST256_DESIGN_DIR)/$$name.log \
	    || { cat $(HIST256_DESIGN_DIR)/$$name.log; echo "check_grade_design missed $$path in the $$name fault"; exit 1; }; \
	done
	head -c 400 $(HIST256_DESIGN) > $(HIST256_DESIGN_DIR)/truncated.json
	if $(call HIST256_DESIGN_CHECK,$(HIST256_DESIGN_DIR)/truncated.json) > $(HIST256_DESIGN_DIR)/truncated.log; then \
	  cat $(HIST256_DESIGN_DIR)/truncated.log; echo "check_grade_design read a truncated description"; exit 1; fi
	grep "^check_grade_design: can't read $(HIST256_DESIGN_DIR)/truncated.json" $(HIST256_DESIGN_DIR)/truncated.log
	@echo "check-hist256-design-selftest: the good description passed and every bad one failed"
