# levels laid out anew in folders of their own on release 1.2's outline and
# pins, from copies of release 1.2's RTL with each level's patches: the speed
# grade garret_npd_1ghz (speed_grade/) and garret_npd_low_power (low_power/)
GRADE_CONFIG := signoff/$(TOP)_1ghz.toml
LOW_POWER_CONFIG := signoff/$(TOP)_low_power.toml
COMPACT_CONFIG := signoff/$(TOP)_compact.toml
HIST256_CONFIG := signoff/$(TOP)_hist256.toml
HIST256_1GHZ_CONFIG := signoff/$(TOP)_hist256_1ghz.toml

# the level's own copy of release 1.2's RTL, with the level's patches
ifneq ($(GRADE),)
GRADE_PATCHES := $(foreach dir,$(LEVEL_PATCH_DIR),$(sort $(wildcard $(dir)/*.patch)))
$(eval $(call stamp_rule,$(BLOCK)/source.sha256,$(ECO_SOURCE_STAMP) $(ECO_RTL_FILES) $(GRADE_PATCHES),fuzz=0))
$(RTL_FILES): $(GRADE_SOURCE)/ready
$(GRADE_SOURCE)/ready: $(BLOCK)/source.sha256
	rm -rf $(GRADE_SOURCE) $(BLOCK)/source_staging
	mkdir -p $(BLOCK)/source_staging
	cp -r $(ECO_SOURCE)/rtl $(BLOCK)/source_staging/
	for patch in $(GRADE_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(BLOCK)/source_staging -p1 --no-backup-if-mismatch --batch --forward --fuzz=0 < $$patch \
	    || { echo "level source: $$patch does not apply"; exit 1; }; \
	done
	if find $(BLOCK)/source_staging -name '*.rej' -o -name '*.orig' | grep .; then exit 1; fi
	mv $(BLOCK)/source_staging $(GRADE_SOURCE)
	touch $@

grade-source: $(GRADE_SOURCE)/ready

# layout picture, spares marked and the macro clock gates apart, for the
# level's run notes
layout-picture: $(BLOCK)/spares.png
ifneq ($(filter low_power compact,$(GRADE)),)
$(BLOCK)/spares.png: PICTURE_GATES = ^u_(hist_l[01]\.u_bank[0-3]|norm\.u_acc_b[01]_p[01])\.u_gate\.u_icg$$
endif
ifeq ($(GRADE),hist256)
$(BLOCK)/spares.png: PICTURE_GATES = ^u_(hist\.u_bank[0-3]|norm\.u_acc_b[01]_p[01])\.u_gate\.u_icg$$
endif

# floorplan rules on the level's final layout
check-floorplan-final: $(SPARE_FINAL)/$(TOP).def
	$(PD_CHECK) $<
.PHONY: grade-source check-floorplan-final layout-picture
endif

ifeq ($(GRADE),)
grade-source:
	$(MAKE) --no-print-directory GRADE=1ghz grade-source

# The starting utilization is held to each level's own fp(utilization). The
# compact derivative's layout at release 1.4's 52% and release 1.4's level's
# layout at the compact's 60% must fail that line, and each must pass it on
# its own settings.
COMPACT_FINAL_DEF := $(BUILD)/$(TOP)_compact/spares_final/$(TOP).def
LOW_POWER_LEVEL_DEF := $(BUILD)/$(TOP)_low_power/spares_final/$(TOP).def
UTILIZATION_SELFTEST := $(BUILD)/selftest/utilization
$(COMPACT_FINAL_DEF): FORCE
	$(MAKE) --no-print-directory GRADE=compact $@
$(LOW_POWER_LEVEL_DEF): FORCE
	$(MAKE) --no-print-directory GRADE=low_power $@

# $(1) level, $(2) the level's settings, $(3) log
utilization_check = $(PYTHON) scripts/check_floorplan.py --tech-setup $(TECH)/setup.mk \
  --netlist $(BUILD)/$(TOP)_$(1)/synth/$(TOP).v --config flow/config.tcl --config $(2) \
  $(BUILD)/$(TOP)_$(1)/spares_final/$(TOP).def > $(3) 2>&1

check-floorplan-utilization-selftest: $(COMPACT_FINAL_DEF) $(LOW_POWER_LEVEL_DEF)
	mkdir -p $(UTILIZATION_SELFTEST)
	sed 's/^set fp(utilization) .*/set fp(utilization) 0.52/' flow/config_compact.tcl > $(UTILIZATION_SELFTEST)/config_compact.tcl
	grep -qx 'set fp(utilization) 0.52' $(UTILIZATION_SELFTEST)/config_compact.tcl
	sed '/^# floorplan$$/a set fp(utilization) 0.60' flow/config_low_power.tcl > $(UTILIZATION_SELFTEST)/config_low_power.tcl
	grep -qx 'set fp(utilization) 0.60' $(UTILIZATION_SELFTEST)/config_low_power.tcl
	if $(call utilization_check,compact,$(UTILIZATION_SELFTEST)/config_compact.tcl,$(UTILIZATION_SELFTEST)/compact_52.log); then \
	  cat $(UTILIZATION_SELFTEST)/compact_52.log; echo "check_floorplan passed the compact derivative at 52%"; exit 1; fi
	grep "FAIL starting utilization" $(UTILIZATION_SELFTEST)/compact_52.log
	if $(call utilization_check,low_power,$(UTILIZATION_SELFTEST)/config_low_power.tcl,$(UTILIZATION_SELFTEST)/low_power_60.log); then \
	  cat $(UTILIZATION_SELFTEST)/low_power_60.log; echo "check_floorplan passed release 1.4's level at 60%"; exit 1; fi
	grep "FAIL starting utilization" $(UTILIZATION_SELFTEST)/low_power_60.log
	$(call utilization_check,compact,flow/config_compact.tcl,$(UTILIZATION_SELFTEST)/compact.log) || true
	grep "PASS starting utilization" $(UTILIZATION_SELFTEST)/compact.log
	$(call utilization_check,low_power,flow/config_low_power.tcl,$(UTILIZATION_SELFTEST)/low_power.log) || true
	grep "PASS starting utilization" $(UTILIZATION_SELFTEST)/low_power.log
	@echo "check-floorplan-utilization-selftest: each level passes at its own target and fails at the other's"
.PHONY: check-floorplan-utilization-selftest
endif

# The 256x256 band rules on the memory derivative's placed DEF: the DEF must
# pass every macro line, and fail with the accumulator group moved over the
# west pair's channel mouth, bank 3 moved 10 um west off the east core edge,
# bank 3 unflipped (N for FS), and the level held to release 1.4's 52%.
ifeq ($(GRADE),hist256)
HIST256_SELFTEST := $(BLOCK)/selftest/hist256
MACRO_LINES := ^(PASS|FAIL) (flow sets (band|pin channels)|starting utilization|4 history and 4 accumulator macros|history |accumulator |[0-9]+ of [0-9]+ macro clocks|every macro clock gate)

# $(1) DEF, $(2) log, then the settings after flow/config.tcl
hist256_check = $(PYTHON) scripts/check_floorplan.py --tech-setup $(TECH)/setup.mk --netlist $(NETLIST) \
  --config flow/config.tcl --config $(or $(3),flow/config_hist256.tcl) $(1) > $(2) 2>&1

# $(1) case, $(2) DEF, $(3) line that must fail, then the settings
hist256_must_fail = if $(call hist256_check,$(2),$(HIST256_SELFTEST)/$(1).log,$(4)); then \
    cat $(HIST256_SELFTEST)/$(1).log; echo "check_floorplan passed $(1)"; exit 1; fi; \
  grep "^FAIL $(3)" $(HIST256_SELFTEST)/$(1).log

check-hist256-floorplan-selftest: $(BLOCK)/place.def
	mkdir -p $(HIST256_SELFTEST)
	$(call hist256_check,$<,$(HIST256_SELFTEST)/placed.log) || true
	grep -E '$(MACRO_LINES)' $(HIST256_SELFTEST)/placed.log > $(HIST256_SELFTEST)/placed_macros.log
	if grep '^FAIL' $(HIST256_SELFTEST)/placed_macros.log; then echo "check_floorplan failed the placed DEF's macros"; exit 1; fi
	test $$(grep -c '^PASS' $(HIST256_SELFTEST)/placed_macros.log) -ge 18
	$(PYTHON) scripts/move_macros.py $< $(HIST256_SELFTEST)/accumulators_over_mouth.def \
	  --name 'u_norm\.u_acc_b[01]_p[01]\.u_mem' --count 4 --shift -60
	$(call hist256_must_fail,accumulators_over_mouth,$(HIST256_SELFTEST)/accumulators_over_mouth.def,accumulator group .* covers none)
	$(PYTHON) scripts/move_macros.py $< $(HIST256_SELFTEST)/bank3_west.def --name 'u_hist\.u_bank3\.u_mem' --count 1 --shift -10
	$(call hist256_must_fail,bank3_west,$(HIST256_SELFTEST)/bank3_west.def,history bank)
	$(PYTHON) scripts/move_macros.py $< $(HIST256_SELFTEST)/bank3_unflipped.def --name 'u_hist\.u_bank3\.u_mem' --count 1 --orient N
	$(call hist256_must_fail,bank3_unflipped,$(HIST256_SELFTEST)/bank3_unflipped.def,history macros are unrotated and flipped so rd_out faces north)
	sed 's/^set fp(utilization) .*/set fp(utilization) 0.52/' flow/config_hist256.tcl > $(HIST256_SELFTEST)/config_52.tcl
	grep -qx 'set fp(utilization) 0.52' $(HIST256_SELFTEST)/config_52.tcl
	$(call hist256_must_fail,utilization_52,$<,starting utilization,$(HIST256_SELFTEST)/config_52.tcl)
	@echo "check-hist256-floorplan-selftest: the placed DEF passes the macro lines and the four bad inputs fail"
.PHONY: check-hist256-floorplan-selftest
else
check-hist256-floorplan-selftest:
	$(MAKE) --no-print-directory GRADE=hist256 $@
.PHONY: check-hist256-floorplan-selftest
endif

# grade-TARGET makes TARGET of the flow in the speed grade's folder,
# low-power-TARGET in garret_npd_low_power's, compact-TARGET in
# garret_npd_compact's and hist256-TARGET in garret_npd_hist256's
grade-%:
	$(MAKE) --no-print-directory GRADE=1ghz $*
low-power-%:
	$(MAKE) --no-print-directory GRADE=low_power $*
compact-%:
	$(MAKE) --no-print-directory GRADE=compact $*
hist256-%:
	$(MAKE) --no-print-directory GRADE=hist256 $*

# release 1.2's layout, whose pins the levels take
ifneq ($(filter 1ghz low_power,$(GRADE)),)
$(PD_PIN_DEF): FORCE
	$(MAKE) --no-print-directory GRADE= final-eco-threshold
endif
ifeq ($(GRADE),compact)
$(LOW_POWER_FINAL_DEF): FORCE
	$(MAKE) --no-print-directory GRADE=low_power final-spares
endif
ifeq ($(GRADE),hist256)
$(COMPACT_LEVEL_DEF): FORCE
	$(MAKE) --no-print-directory GRADE=compact final-spares
endif
