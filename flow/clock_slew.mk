# clock-path slew of the hand-off layout at every corner and mode
CLOCK_SLEW_DIR ?= $(BLOCK)/clock_slew
CLOCK_SLEW_DEF ?= $(BLOCK)/eco_threshold_final/$(TOP).def
CLOCK_SLEW_CORNERS := SS TT FF
CLOCK_SLEW_MODES := func shift
CLOCK_SLEW_LIMIT_SS ?= 85
CLOCK_SLEW_LIMIT_TT ?= 60
CLOCK_SLEW_LIMIT_FF ?= 60
CLOCK_SLEW_MACROS ?= $(if $(filter $(HIST256_LEVELS),$(GRADE)),8,12)
CLOCK_SLEW_PLANT_CELL ?= HB1xp67_ASAP7_75t_R

# Without a SPEF beside the DEF the parasitics are those that the layout stage
# extracted from its own database. The router's extraction of a DEF read back
# drops most via resistance, leaving a clock net a median 46% of the stage's
# figure, so it is not redone here.
CLOCK_STAGE_SPEF := $(BLOCK)/$(CLOCK_STAGE).spef
CLOCK_SLEW_SPEF ?= $(or $(wildcard $(CLOCK_SLEW_DEF:.def=.spef)),$(CLOCK_STAGE_SPEF))

.PHONY: check-clock-slew check-clock-slew-selftest

# $(1) report file, $(2) DEF, $(3) SPEF, $(4) corner, $(5) mode, $(6) macro count
define clock_slew_run
env PD_TECH_SETUP=$(TECH)/setup.tcl PD_THREADS=$(THREADS) \
  CLOCK_SLEW_DEF=$(2) CLOCK_SLEW_SPEF=$(3) CLOCK_SLEW_CORNER=$(4) CLOCK_SLEW_MODE=$(5) \
  CLOCK_SLEW_SDC=$(SDC_MODE_$(5)) CLOCK_SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_$(4)) \
  CLOCK_SLEW_MACROS=$(6) CLOCK_SLEW_REPORT=$(1) \
  $(PNR) $(PNR_FLAGS) scripts/clock_slew.tcl > $(1:.txt=.log) 2>&1
endef

# A session that ends without its report has crashed, so its log is shown.
define clock_slew_session
rm -f $(1); \
if $(call clock_slew_run,$(1),$(2),$(3),$(4),$(5),$(6)); then status=0; else status=1; fi; \
test -s $(1) || { tail -20 $(1:.txt=.log); status=1; }
endef

# every session runs, and the check fails at the end if any of them failed
check-clock-slew: $(CLOCK_SLEW_DEF) $(CLOCK_SLEW_SPEF)
	mkdir -p $(CLOCK_SLEW_DIR)
	$(if $(filter $(CLOCK_STAGE_SPEF),$(CLOCK_SLEW_SPEF)),cmp $(CLOCK_SLEW_DEF) $(BLOCK)/$(CLOCK_STAGE).def \
	  || { echo "$(CLOCK_STAGE_SPEF) belongs to another layout than $(CLOCK_SLEW_DEF)"; exit 1; })
	failed=""; \
	$(foreach mode,$(CLOCK_SLEW_MODES),$(foreach corner,$(CLOCK_SLEW_CORNERS),\
	  $(call clock_slew_session,$(CLOCK_SLEW_DIR)/$(mode)_$(corner).txt,$(CLOCK_SLEW_DEF),$(CLOCK_SLEW_SPEF),$(corner),$(mode),$(CLOCK_SLEW_MACROS)); \
	  test $$status -eq 0 || failed="$$failed $(corner)/$(mode)"; \
	  cat $(CLOCK_SLEW_DIR)/$(mode)_$(corner).txt 2>/dev/null || true; echo;)) \
	grep -h "^clock_slew " $(foreach mode,$(CLOCK_SLEW_MODES),$(foreach corner,$(CLOCK_SLEW_CORNERS),$(CLOCK_SLEW_DIR)/$(mode)_$(corner).txt)) \
	  > $(CLOCK_SLEW_DIR)/summary.txt || true; \
	cat $(CLOCK_SLEW_DIR)/summary.txt; \
	test -z "$$failed" || { echo "check-clock-slew: failed at$$failed"; exit 1; }

# The check must fail on a copy of the layout whose largest clock leaf buffer
# is made weak, naming that buffer's output, and on a missing SPEF and a wrong
# macro count. The copy keeps the layout's parasitics, because its wires are
# those of the layout.
CLOCK_SLEW_SELFTEST := $(CLOCK_SLEW_DIR)/selftest
check-clock-slew-selftest: $(CLOCK_SLEW_DEF) $(CLOCK_SLEW_SPEF)
	rm -rf $(CLOCK_SLEW_SELFTEST)
	mkdir -p $(CLOCK_SLEW_SELFTEST)
	leaf=$$($(PYTHON) scripts/plant_weak_clock_buffer.py --cell $(CLOCK_SLEW_PLANT_CELL) \
	  $(CLOCK_SLEW_DEF) $(CLOCK_SLEW_SELFTEST)/weak_leaf.def); \
	$(call clock_slew_session,$(CLOCK_SLEW_SELFTEST)/weak_leaf.txt,$(CLOCK_SLEW_SELFTEST)/weak_leaf.def,$(CLOCK_SLEW_SPEF),SS,func,$(CLOCK_SLEW_MACROS)); \
	if [ $$status -eq 0 ]; then echo "clock_slew passed a weak leaf buffer $$leaf"; exit 1; fi; \
	grep "^FAIL .* at $$leaf/Y ($(CLOCK_SLEW_PLANT_CELL))" $(CLOCK_SLEW_SELFTEST)/weak_leaf.txt
	$(call clock_slew_session,$(CLOCK_SLEW_SELFTEST)/no_spef.txt,$(CLOCK_SLEW_DEF),$(CLOCK_SLEW_SELFTEST)/missing.spef,TT,shift,$(CLOCK_SLEW_MACROS)); \
	if [ $$status -eq 0 ]; then echo "clock_slew passed without parasitics"; exit 1; fi
	grep "^FAIL no parasitics read" $(CLOCK_SLEW_SELFTEST)/no_spef.txt
	grep "^FAIL .* clock nets without parasitics" $(CLOCK_SLEW_SELFTEST)/no_spef.txt
	$(call clock_slew_session,$(CLOCK_SLEW_SELFTEST)/macros.txt,$(CLOCK_SLEW_DEF),$(CLOCK_SLEW_SPEF),FF,func,$$(($(CLOCK_SLEW_MACROS) + 1))); \
	if [ $$status -eq 0 ]; then echo "clock_slew passed a wrong macro count"; exit 1; fi
	grep "^FAIL $(CLOCK_SLEW_MACROS) macro clock pins on the clock trees, expected" $(CLOCK_SLEW_SELFTEST)/macros.txt
	@echo "check-clock-slew-selftest: the bad inputs failed as they should"
