# garret_npd_hist256_1ghz's design description against the memory
# derivative's: the clk_core period and target, the functional SDC and the
# folder of the RTL copy differ, and the sign-off configurations' modes name
# the grade's SDCs in both modes
HIST256_1GHZ_DESIGN := hist256_1ghz/design.json
HIST256_1GHZ_REFERENCE := hist256/design.json
HIST256_1GHZ_LIMITS := signoff/$(TOP)_hist256_1ghz.limits.toml
HIST256_1GHZ_RTL := build/$(TOP)_hist256_1ghz/source/rtl
HIST256_1GHZ_DESIGN_DIR := $(BUILD)/$(TOP)_hist256_1ghz/design_check
HIST256_1GHZ_DESIGN_CHECK = $(PYTHON) scripts/check_grade_design.py $(HIST256_1GHZ_REFERENCE) $(1) \
  --limits $(HIST256_1GHZ_LIMITS) --sdc constraints/$(TOP)_1ghz_func.sdc --rtl-folder $(HIST256_1GHZ_RTL) \
  --label hist256_1ghz --configs signoff/$(TOP)_hist256.toml $(or $(2),signoff/$(TOP)_hist256_1ghz.toml) \
  --shift-sdc constraints/$(TOP)_1ghz_shift.sdc

.PHONY: check-hist256-1ghz-design check-hist256-1ghz-design-selftest
check-hist256-1ghz-design: $(HIST256_1GHZ_DESIGN) $(HIST256_1GHZ_REFERENCE) scripts/check_grade_design.py
	$(call HIST256_1GHZ_DESIGN_CHECK,$(HIST256_1GHZ_DESIGN))

# bad descriptions: clk_core kept at 1.111 ns, the memory derivative's SDC,
# the workload run dropped, the memory derivative's RTL folder, the 256x128
# macro, a cut-off file; and a configuration whose shift mode keeps the
# default shift SDC, whose crossing bounds follow 1.111 ns
HIST256_1GHZ_DESIGN_FAULTS := period:'clocks\[0\]\.period_ns' sdc:'flow\.sdc' run:'bench\.plusargs' \
  level_files:'files' old_macro:'macros\[0\]'

check-hist256-1ghz-design-selftest: $(HIST256_1GHZ_DESIGN) $(HIST256_1GHZ_REFERENCE) scripts/check_grade_design.py
	rm -rf $(HIST256_1GHZ_DESIGN_DIR)
	mkdir -p $(HIST256_1GHZ_DESIGN_DIR)
	$(call HIST256_1GHZ_DESIGN_CHECK,$(HIST256_1GHZ_DESIGN)) > $(HIST256_1GHZ_DESIGN_DIR)/good.log
	grep -x 'hist256_1ghz design: PASS, 6 allowed differences' $(HIST256_1GHZ_DESIGN_DIR)/good.log
	sed '0,/"period_ns": 1.0,/s//"period_ns": 1.111,/' $(HIST256_1GHZ_DESIGN) > $(HIST256_1GHZ_DESIGN_DIR)/period.json
	sed 's#constraints/$(TOP)_1ghz_func.sdc#constraints/$(TOP)_func.sdc#' $(HIST256_1GHZ_DESIGN) > $(HIST256_1GHZ_DESIGN_DIR)/sdc.json
	sed '/"+test=workload /d' $(HIST256_1GHZ_DESIGN) > $(HIST256_1GHZ_DESIGN_DIR)/run.json
	sed 's#$(HIST256_1GHZ_RTL)/#build/$(TOP)_hist256/source/rtl/#' $(HIST256_1GHZ_DESIGN) > $(HIST256_1GHZ_DESIGN_DIR)/level_files.json
	sed 's#"fakeram7_256x256"#"fakeram_256x128"#' $(HIST256_1GHZ_DESIGN) > $(HIST256_1GHZ_DESIGN_DIR)/old_macro.json
	for fault in $(HIST256_1GHZ_DESIGN_FAULTS); do \
	  name=$${fault%%:*}; path=$${fault#*:}; \
	  ! cmp -s $(HIST256_1GHZ_DESIGN) $(HIST256_1GHZ_DESIGN_DIR)/$$name.json || { echo "the $$name fault changed nothing"; exit 1; }; \
	  if $(call HIST256_1GHZ_DESIGN_CHECK,$(HIST256_1GHZ_DESIGN_DIR)/$$name.json) > $(HIST256_1GHZ_DESIGN_DIR)/$$name.log; then \
	    cat $(HIST256_1GHZ_DESIGN_DIR)/$$name.log; echo "check_grade_design passed the $$name fault"; exit 1; fi; \
	  grep -E "^FAIL $$path: " $(HIST256_1GHZ_DESIGN_DIR)/$$name.log \
	    || { cat $(HIST256_1GHZ_DESIGN_DIR)/$$name.log; echo "check_grade_design missed $$path in the $$name fault"; exit 1; }; \
	done
	sed 's#constraints/$(TOP)_1ghz_shift.sdc#constraints/$(TOP)_shift.sdc#' signoff/$(TOP)_hist256_1ghz.toml \
	  > $(HIST256_1GHZ_DESIGN_DIR)/shift.toml
	! cmp -s signoff/$(TOP)_hist256_1ghz.toml $(HIST256_1GHZ_DESIGN_DIR)/shift.toml
	if $(call HIST256_1GHZ_DESIGN_CHECK,$(HIST256_1GHZ_DESIGN),$(HIST256_1GHZ_DESIGN_DIR)/shift.toml) \
	     > $(HIST256_1GHZ_DESIGN_DIR)/shift.log; then \
	  cat $(HIST256_1GHZ_DESIGN_DIR)/shift.log; echo "check_grade_design passed the default shift SDC"; exit 1; fi
	grep -E '^FAIL modes\.shift\.sdc: ' $(HIST256_1GHZ_DESIGN_DIR)/shift.log
	head -c 400 $(HIST256_1GHZ_DESIGN) > $(HIST256_1GHZ_DESIGN_DIR)/truncated.json
	if $(call HIST256_1GHZ_DESIGN_CHECK,$(HIST256_1GHZ_DESIGN_DIR)/truncated.json) > $(HIST256_1GHZ_DESIGN_DIR)/truncated.log; then \
	  cat $(HIST256_1GHZ_DESIGN_DIR)/truncated.log; echo "check_grade_design read a truncated description"; exit 1; fi
	grep "^check_grade_design: can't read $(HIST256_1GHZ_DESIGN_DIR)/truncated.json" $(HIST256_1GHZ_DESIGN_DIR)/truncated.log
	@echo "check-hist256-1ghz-design-selftest: the good description passed and every bad one failed"
