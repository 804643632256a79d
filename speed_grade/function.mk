# the grade's design description against release 1.2's: only the clk_core
# period and target, the functional SDC and the folder of the RTL copy differ
GRADE_DESIGN := speed_grade/design.json
GRADE_LIMITS := signoff/$(TOP)_1ghz.limits.toml
GRADE_DESIGN_DIR := $(BUILD)/$(TOP)_1ghz/design_check
GRADE_DESIGN_CHECK = $(PYTHON) scripts/check_grade_design.py $(ECO_SOURCE)/design.json $(1) \
  --limits $(GRADE_LIMITS) --sdc constraints/$(TOP)_1ghz_func.sdc

.PHONY: check-grade-design check-grade-design-selftest
check-grade-design: $(ECO_SOURCE)/ready $(GRADE_DESIGN) scripts/check_grade_design.py
	$(call GRADE_DESIGN_CHECK,$(GRADE_DESIGN))

# bad descriptions: clk_core kept at 1.111 ns, the THRESH run dropped, release
# 1.1's model, release 1.2's SDC and RTL folder, and a cut-off file
GRADE_DESIGN_FAULTS := period:'clocks\[0\]\.period_ns' run:'bench\.plusargs\[7\]' model:'model' \
  sdc:'flow\.sdc' files:'files'

check-grade-design-selftest: $(ECO_SOURCE)/ready $(GRADE_DESIGN) scripts/check_grade_design.py
	rm -rf $(GRADE_DESIGN_DIR)
	mkdir -p $(GRADE_DESIGN_DIR)
	$(call GRADE_DESIGN_CHECK,$(GRADE_DESIGN)) > $(GRADE_DESIGN_DIR)/good.log
	grep -x 'grade design: PASS, 4 allowed differences' $(GRADE_DESIGN_DIR)/good.log
	sed '0,/"period_ns": 1.0,/s//"period_ns": 1.111,/' $(GRADE_DESIGN) > $(GRADE_DESIGN_DIR)/period.json
	sed '/"+test=config,thresh /d' $(GRADE_DESIGN) > $(GRADE_DESIGN_DIR)/run.json
	sed 's#"model": ".*"#"model": "model/npd_model.py"#' $(GRADE_DESIGN) > $(GRADE_DESIGN_DIR)/model.json
	sed 's#constraints/$(TOP)_1ghz_func.sdc#constraints/$(TOP)_func.sdc#' $(GRADE_DESIGN) > $(GRADE_DESIGN_DIR)/sdc.json
	sed 's#build/$(TOP)_1ghz/source/rtl/#build/eco_threshold/source/rtl/#' $(GRADE_DESIGN) > $(GRADE_DESIGN_DIR)/files.json
	for fault in $(GRADE_DESIGN_FAULTS); do \
	  name=$${fault%%:*}; path=$${fault#*:}; \
	  ! cmp -s $(GRADE_DESIGN) $(GRADE_DESIGN_DIR)/$$name.json || { echo "the $$name fault changed nothing"; exit 1; }; \
	  if $(call GRADE_DESIGN_CHECK,$(GRADE_DESIGN_DIR)/$$name.json) > $(GRADE_DESIGN_DIR)/$$name.log; then \
	    cat $(GRADE_DESIGN_DIR)/$$name.log; echo "check_grade_design passed the $$name fault"; exit 1; fi; \
	  grep -E "^FAIL $$path: " $(GRADE_DESIGN_DIR)/$$name.log \
	    || { cat $(GRADE_DESIGN_DIR)/$$name.log; echo "check_grade_design missed $$path in the $$name fault"; exit 1; }; \
	done
	head -c 400 $(GRADE_DESIGN) > $(GRADE_DESIGN_DIR)/truncated.json
	if $(call GRADE_DESIGN_CHECK,$(GRADE_DESIGN_DIR)/truncated.json) > $(GRADE_DESIGN_DIR)/truncated.log; then \
	  cat $(GRADE_DESIGN_DIR)/truncated.log; echo "check_grade_design read a truncated description"; exit 1; fi
	grep "^check_grade_design: can't read $(GRADE_DESIGN_DIR)/truncated.json" $(GRADE_DESIGN_DIR)/truncated.log
	@echo "check-grade-design-selftest: the good description passed and every bad one failed"
