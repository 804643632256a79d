SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP := garret_npd
HIST_DEPTH ?= 16
THREADS := 4
PYTHON ?= python3
STA ?= sta

BUILD := build
TECH := $(BUILD)/tech
RTL_SOURCES := rtl/npd_pkg.sv $(filter-out rtl/npd_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# GRADE names a level built in a folder of its own from a copy of release
# 1.2's RTL, with the level's patches: 1ghz, the speed grade garret_npd_1ghz
# at 1 GHz, low_power, garret_npd_low_power with every macro clock gated,
# compact, garret_npd_compact, the low-power level on a smaller outline, or
# hist256, garret_npd_hist256, the compact derivative with its history in
# four 256x256 macros, or hist256_1ghz, garret_npd_hist256_1ghz, that level
# with clk_core at 1 GHz
GRADE ?=
LEVELS := 1ghz low_power compact hist256 hist256_1ghz
LEVEL_DIR_1ghz := speed_grade
LEVEL_DIR_low_power := low_power
LEVEL_DIR_compact := compact
LEVEL_DIR_hist256 := hist256
LEVEL_DIR_hist256_1ghz := hist256_1ghz
LEVEL_SDC_1ghz := constraints/$(TOP)_1ghz
LEVEL_SDC_low_power := constraints/$(TOP)
LEVEL_SDC_compact := constraints/$(TOP)
LEVEL_SDC_hist256 := constraints/$(TOP)
LEVEL_SDC_hist256_1ghz := constraints/$(TOP)_1ghz
# the folders whose patches a level's RTL copy takes in order, where not its
# own
LEVEL_PATCH_DIR_compact := low_power
LEVEL_PATCH_DIR_hist256 := low_power hist256
LEVEL_PATCH_DIR_hist256_1ghz := low_power hist256
# files that a level's patches remove from its copy or add to it
LEVEL_DROPS_hist256 := rtl/npd_sram_256x128.sv
LEVEL_ADDS_hist256 := rtl/npd_sram_256x256.sv
LEVEL_DROPS_hist256_1ghz := $(LEVEL_DROPS_hist256)
LEVEL_ADDS_hist256_1ghz := $(LEVEL_ADDS_hist256)
# the levels with the merged history in 256x256 macros
HIST256_LEVELS := hist256 hist256_1ghz
ifeq ($(GRADE),)
BLOCK := $(BUILD)/$(TOP)
RTL_FILES := $(RTL_SOURCES)
SDC_FUNC := constraints/$(TOP)_func.sdc
SDC_SHIFT := constraints/$(TOP)_shift.sdc
else
ifeq ($(filter $(GRADE),$(LEVELS)),)
$(error GRADE=$(GRADE) is none of the levels: $(LEVELS))
endif
GRADE_NAME := $(TOP)_$(GRADE)
LEVEL_DIR := $(LEVEL_DIR_$(GRADE))
LEVEL_PATCH_DIR := $(or $(LEVEL_PATCH_DIR_$(GRADE)),$(LEVEL_DIR))
BLOCK := $(BUILD)/$(GRADE_NAME)
GRADE_SOURCE := $(BLOCK)/source
RTL_FILES := $(addprefix $(GRADE_SOURCE)/,$(filter-out $(LEVEL_DROPS_$(GRADE)),$(RTL_SOURCES)) $(LEVEL_ADDS_$(GRADE)))
SDC_FUNC := $(LEVEL_SDC_$(GRADE))_func.sdc
SDC_SHIFT := $(LEVEL_SDC_$(GRADE))_shift.sdc
# the grade's settings stand on its level's: the flow reads them as one file
# that make writes, and the stamps read both
PD_SETTINGS_FILES := $(if $(filter hist256_1ghz,$(GRADE)),flow/config_hist256.tcl) flow/config_$(GRADE).tcl
PD_CONFIG_EXTRA := $(if $(filter hist256_1ghz,$(GRADE)),$(BUILD)/$(GRADE_NAME)/config.tcl,flow/config_$(GRADE).tcl)
# release 1.2's pins, for the compact derivative release 1.4's level's, set
# anew by edge and order on its outline, for the memory derivative the
# compact derivative's, and for its 1 GHz grade the memory derivative's
LOW_POWER_FINAL_DEF := $(BUILD)/$(TOP)_low_power/spares_final/$(TOP).def
COMPACT_LEVEL_DEF := $(BUILD)/$(TOP)_compact/spares_final/$(TOP).def
HIST256_LEVEL_DEF := $(BUILD)/$(TOP)_hist256/spares_final/$(TOP).def
PD_PIN_DEF_compact := $(LOW_POWER_FINAL_DEF)
PD_PIN_DEF_hist256 := $(COMPACT_LEVEL_DEF)
PD_PIN_DEF_hist256_1ghz := $(HIST256_LEVEL_DEF)
PD_PIN_DEF := $(or $(PD_PIN_DEF_$(GRADE)),$(BUILD)/$(TOP)/eco_threshold_final/$(TOP).def)
# the level's final layout is the one with spare cells designed in
CLOCK_STAGE := spares
CLOCK_SLEW_DEF := $(BLOCK)/spares_final/$(TOP).def
HANDOFF_DEF := $(BLOCK)/spares_final/$(TOP).def
HANDOFF_GDS := $(BLOCK)/spares_final/$(TOP).gds
HANDOFF_SPEF := $(BLOCK)/spares.spef
endif
SYNTH_DIR := $(BLOCK)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
PARAMETERS := HIST_DEPTH=$(HIST_DEPTH)
CLOCKS := clk_core clk_noc
# instances whose logic synthesis keeps apart: the reset synchronizers, whose
# bypass muxes must stay cells of their own for case analysis on scan_mode
KEEP_INSTANCES := u_rst_core u_rst_noc u_rst_noc_core u_rst_core_noc
SDC_COMMON := constraints/$(TOP)_common.sdc
SDC_SOURCES := $(SDC_COMMON) constraints/$(TOP)_func.sdc constraints/$(TOP)_shift.sdc
SDC_MODE_func = $(SDC_FUNC)
SDC_MODE_shift = $(SDC_SHIFT)

include tools/tools.mk
include tools/sim.mk
include tools/read_rule.mk
include tools/lockstep.mk

.PHONY: all tech synth sta equiv equiv-placed equiv-spares equiv-eco-threshold equiv-eco-threshold-unpatched eco-threshold-synth vt check-vt-selftest clean FORCE
all: synth equiv vt

# technology set-up, which redoes itself only when the kit's files change
tech: $(TECH)/stamp
$(TECH)/stamp: FORCE
	$(PYTHON) scripts/techsetup.py --out $(TECH)

# content stamps: $(1) stamp file, $(2) inputs, $(3) settings
define stamp_rule
$(1): $(2) FORCE
	$$(PYTHON) scripts/stamp.py $$@ --text "$(3)" $(2)
endef

# synthesis
$(eval $(call stamp_rule,$(SYNTH_DIR)/inputs.sha256,$(TECH)/stamp $(RTL_FILES) $(SDC_SOURCES) $(SDC_FUNC) $(SDC_SHIFT) scripts/flatten_sdc.py tools/synth.tcl,$(PARAMETERS) $(KEEP_INSTANCES) $(SYNTH_SETTINGS)))

synth: $(NETLIST) $(SYNTH_DIR)/$(TOP).sdc $(SYNTH_DIR)/$(TOP)_shift.sdc
$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(call synth_run,$(SYNTH_DIR),$(RTL_FILES),$(SDC_FUNC),$(PARAMETERS))
	@test -s $@

# self-contained copies of the mode constraints for the layout flow
$(SYNTH_DIR)/%.sdc: $(SYNTH_DIR)/inputs.sha256
	$(PYTHON) scripts/flatten_sdc.py $(if $(findstring shift,$*),$(SDC_SHIFT),$(SDC_FUNC)) -o $@

# quick timing of the synthesized netlist at the slow corner, functional mode
$(eval $(call stamp_rule,$(SYNTH_DIR)/sta.sha256,$(NETLIST) $(SYNTH_DIR)/$(TOP).sdc scripts/sta_report.tcl,SS))

sta: $(SYNTH_DIR)/sta_func_SS.txt
$(SYNTH_DIR)/sta_func_SS.txt: $(SYNTH_DIR)/sta.sha256
	env STA_SETUP=$(TECH)/setup.tcl STA_CORNER=SS STA_NETLIST=$(NETLIST) STA_TOP=$(TOP) \
	  STA_SDC=$(SYNTH_DIR)/$(TOP).sdc $(STA) -no_init -no_splash -exit -threads $(THREADS) scripts/sta_report.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
	mv $@.log $@
	grep -E '^(wns|tns|worst)' $@

# equivalence of the synthesized netlist with the RTL
EQUIV_DIR := $(BLOCK)/equiv
$(eval $(call stamp_rule,$(EQUIV_DIR)/synth.sha256,$(NETLIST) $(SYNTH_DIR)/reference $(SYNTH_DIR)/stages tools/tools.mk,$(CLOCKS)))

equiv: $(EQUIV_DIR)/synth/passed
$(EQUIV_DIR)/synth/passed: $(EQUIV_DIR)/synth.sha256
	$(call equiv_run,$(EQUIV_DIR)/synth,$(SYNTH_DIR)/reference,$(NETLIST),$(SYNTH_DIR)/stages,)
	touch $@

# equivalence of a layout netlist, scan outputs set aside and scan_en held low:
# $(1) name, $(2) netlist
define layout_equiv
$$(eval $$(call stamp_rule,$$(EQUIV_DIR)/$(1).sha256,$(2) $$(SYNTH_DIR)/inputs.sha256 $$(SYNTH_DIR)/stages scripts/strip_netlist.py tools/tools.mk,$$(CLOCKS)))
equiv-$(1): $$(EQUIV_DIR)/$(1)/passed
$$(EQUIV_DIR)/$(1)/passed: $$(EQUIV_DIR)/$(1).sha256
	$$(call reference_run,$$(EQUIV_DIR)/reference_noscan,$$(RTL_FILES),$$(PARAMETERS),scan_out)
	$$(PYTHON) scripts/strip_netlist.py --drop-port scan_out $(2) $$(EQUIV_DIR)/$(1)_noscan.v
	$$(call equiv_run,$$(EQUIV_DIR)/$(1),$$(EQUIV_DIR)/reference_noscan,$$(EQUIV_DIR)/$(1)_noscan.v,$$(SYNTH_DIR)/stages,scan_en: 0)
	touch $$@
endef

PLACED_NETLIST ?= $(BLOCK)/place/$(TOP).v
$(eval $(call layout_equiv,placed,$(PLACED_NETLIST)))

# the netlist with spare cells, which add cells and no function
$(eval $(call layout_equiv,spares,$(BLOCK)/spares/$(TOP).v))

# release 1.2: the netlist of the metal-only change against the patched RTL,
# which eco/eco.mk copies into the build folder
ECO_SOURCE := $(BUILD)/eco_threshold/source
ECO_SOURCE_STAMP := $(BUILD)/eco_threshold/source.sha256
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_SOURCES))
$(ECO_RTL_FILES): $(ECO_SOURCE)/ready
ECO_NETLIST := $(BLOCK)/eco_threshold/$(TOP).v

# the patched RTL synthesized afresh, which sign-off's equivalence compares
# with the netlist of the change
ECO_SYNTH_DIR := $(BUILD)/eco_threshold/synth
$(eval $(call stamp_rule,$(ECO_SYNTH_DIR)/inputs.sha256,$(TECH)/stamp $(ECO_SOURCE_STAMP) $(ECO_RTL_FILES) $(SDC_SOURCES) tools/synth.tcl,$(PARAMETERS) $(KEEP_INSTANCES) $(SYNTH_SETTINGS)))
eco-threshold-synth: $(ECO_SYNTH_DIR)/$(TOP).v
$(ECO_SYNTH_DIR)/$(TOP).v: $(ECO_SYNTH_DIR)/inputs.sha256
	$(call synth_run,$(ECO_SYNTH_DIR),$(ECO_RTL_FILES),constraints/$(TOP)_func.sdc,$(PARAMETERS))
	@test -s $@

# The hints come from the patched RTL's own synthesis: those of release 1.1
# lead the proof astray at the edited points, and it had not ended after 12
# minutes.
$(eval $(call stamp_rule,$(EQUIV_DIR)/eco_threshold.sha256,$(ECO_NETLIST) $(ECO_SYNTH_DIR)/inputs.sha256 $(ECO_SYNTH_DIR)/$(TOP).v scripts/strip_netlist.py tools/tools.mk,$(CLOCKS)))
equiv-eco-threshold: $(EQUIV_DIR)/eco_threshold/passed
$(EQUIV_DIR)/eco_threshold/passed: $(EQUIV_DIR)/eco_threshold.sha256
	$(call reference_run,$(EQUIV_DIR)/reference_eco_noscan,$(ECO_RTL_FILES),$(PARAMETERS),scan_out)
	$(PYTHON) scripts/strip_netlist.py --drop-port scan_out $(ECO_NETLIST) $(EQUIV_DIR)/eco_threshold_noscan.v
	$(call equiv_run,$(EQUIV_DIR)/eco_threshold,$(EQUIV_DIR)/reference_eco_noscan,$(EQUIV_DIR)/eco_threshold_noscan.v,$(ECO_SYNTH_DIR)/stages,scan_en: 0)
	touch $@

# The same netlist against the RTL of release 1.1 must fail, and only at the
# points that the edit names. The run against the RTL gives the verdict;
# against the netlist of release 1.1, which equals that RTL, registers pair
# by name, so every differing point is listed.
ECO_EDITED_POINTS := 'u_ingress\.g_table\[[0-7]\]\.u_gate_thresh\.u_icg' 'u_ingress\.config_carriers\[[0-7]\]\$$_DFF_P_'
$(eval $(call stamp_rule,$(EQUIV_DIR)/eco_threshold_unpatched.sha256,$(ECO_NETLIST) $(BLOCK)/spares/$(TOP).v $(SYNTH_DIR)/inputs.sha256 $(SYNTH_DIR)/stages scripts/strip_netlist.py tools/equiv_points.py tools/tools.mk,$(CLOCKS)))
equiv-eco-threshold-unpatched: $(EQUIV_DIR)/eco_threshold_unpatched/failed_as_planned
$(EQUIV_DIR)/eco_threshold_unpatched/failed_as_planned: $(EQUIV_DIR)/eco_threshold_unpatched.sha256
	if $(MAKE) --no-print-directory eco-threshold-unpatched-run > $(EQUIV_DIR)/eco_threshold_unpatched.log 2>&1; then \
	  cat $(EQUIV_DIR)/eco_threshold_unpatched.log; echo "the netlist of release 1.2 passed against the RTL of release 1.1"; exit 1; fi
	$(EQUIV_POINTS) $(EQUIV_DIR)/eco_threshold_unpatched/report.json --verdict-only --expect '.*'
	if $(MAKE) --no-print-directory eco-threshold-points-run > $(EQUIV_DIR)/eco_threshold_points.log 2>&1; then \
	  cat $(EQUIV_DIR)/eco_threshold_points.log; echo "the netlists of releases 1.1 and 1.2 are equal"; exit 1; fi
	$(EQUIV_POINTS) $(EQUIV_DIR)/eco_threshold_points/report.json --expect $(ECO_EDITED_POINTS) \
	  | tee $(EQUIV_DIR)/eco_threshold_unpatched/points.txt
	if $(EQUIV_POINTS) $(EQUIV_DIR)/eco_threshold_points/report.json --expect $(firstword $(ECO_EDITED_POINTS)) \
	  > $(EQUIV_DIR)/eco_threshold_points_selftest.log; then \
	  echo "the point check passed with the CONFIG event registers left unnamed"; exit 1; fi
	touch $@

.PHONY: eco-threshold-unpatched-run eco-threshold-points-run
eco-threshold-unpatched-run:
	$(call reference_run,$(EQUIV_DIR)/reference_noscan,$(RTL_FILES),$(PARAMETERS),scan_out)
	$(PYTHON) scripts/strip_netlist.py --drop-port scan_out $(ECO_NETLIST) $(EQUIV_DIR)/eco_threshold_noscan.v
	$(call equiv_run,$(EQUIV_DIR)/eco_threshold_unpatched,$(EQUIV_DIR)/reference_noscan,$(EQUIV_DIR)/eco_threshold_noscan.v,$(SYNTH_DIR)/stages,scan_en: 0)

eco-threshold-points-run:
	$(PYTHON) scripts/strip_netlist.py --drop-port scan_out $(BLOCK)/spares/$(TOP).v $(EQUIV_DIR)/spares_noscan.v
	$(PYTHON) scripts/strip_netlist.py --drop-port scan_out $(ECO_NETLIST) $(EQUIV_DIR)/eco_threshold_noscan.v
	$(call equiv_pair_run,$(EQUIV_DIR)/eco_threshold_points,$(EQUIV_DIR)/spares_noscan.v,$(EQUIV_DIR)/eco_threshold_noscan.v,$(EQUIV_DIR)/reference_noscan/$(TOP).ref.v.boxes,scan_en: 0)

# threshold-voltage mix of every netlist and layout built so far
VT_DESIGNS = $(NETLIST) $(wildcard $(BLOCK)/*.def)
vt: $(NETLIST)
	for design in $(VT_DESIGNS); do $(PYTHON) scripts/vt_report.py $$design || exit 1; done

# the Vt check must fail on each bad case
check-vt-selftest:
	for design in tests/cases/vt_slvt.v tests/cases/vt_low_rvt.def; do \
	  if $(PYTHON) scripts/vt_report.py $$design; then echo "vt_report passed bad case $$design"; exit 1; fi; \
	done
	if $(PYTHON) scripts/vt_report.py tests/cases/missing.v; then echo "vt_report passed a missing file"; exit 1; fi
	@echo "check-vt-selftest: every bad case failed as it should"

clean:
	rm -rf $(BLOCK)

FORCE:

-include flow/flow.mk
-include flow/handoff.mk
-include flow/grade_lef.mk
-include flow/clock_slew.mk
-include eco/eco.mk
-include flow/level.mk
-include speed_grade/function.mk
-include low_power/function.mk
-include compact/function.mk
-include hist256/function.mk
-include hist256_1ghz/function.mk

# continuous integration, every step judged and counted
CI_DIR := $(BUILD)/ci_steps
SIGNOFF_CONFIG := signoff/$(TOP).toml
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
ci:
	$(PYTHON) scripts/run_steps.py --log-dir $(CI_DIR) \
	  "model=$(PYTHON) -m unittest tests/test_model.py" \
	  "cases=$(PYTHON) tests/gen_cases.py --check" \
	  "run-steps-selftest=$(MAKE) check-run-steps-selftest" \
	  "unit=$(MAKE) -C tests/unit test JOBS=4" \
	  "unit-lint=$(MAKE) -C tests/unit lint" \
	  "function=signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/signoff_function" \
	  "xcheck=$(MAKE) sim-xcheck" \
	  "vt-selftest=$(MAKE) check-vt-selftest" \
	  "spare-config=signoff validate $(SPARE_CONFIG)" \
	  "eco-source=$(MAKE) eco-source" \
	  "function-threshold=signoff run $(THRESHOLD_CONFIG) --only lock,design,bench --out $(CI_DIR)/signoff_function_threshold" \
	  "grade-design=$(MAKE) check-grade-design" \
	  "grade-design-selftest=$(MAKE) check-grade-design-selftest" \
	  "grade-source=$(MAKE) grade-source" \
	  "function-grade=signoff run $(GRADE_CONFIG) --only lock,design,bench --out $(CI_DIR)/signoff_function_grade" \
	  "low-power-design=$(MAKE) check-low-power-design" \
	  "low-power-design-selftest=$(MAKE) check-low-power-design-selftest" \
	  "low-power-source=$(MAKE) low-power-grade-source" \
	  "function-low-power=signoff run $(LOW_POWER_CONFIG) --only lock,design,bench --out $(CI_DIR)/signoff_function_low_power" \
	  "compact-design=$(MAKE) check-compact-design" \
	  "compact-design-selftest=$(MAKE) check-compact-design-selftest" \
	  "compact-source=$(MAKE) compact-grade-source" \
	  "function-compact=signoff run $(COMPACT_CONFIG) --only lock,design,bench --out $(CI_DIR)/signoff_function_compact" \
	  "hist256-design=$(MAKE) check-hist256-design" \
	  "hist256-design-selftest=$(MAKE) check-hist256-design-selftest" \
	  "hist256-source=$(MAKE) hist256-grade-source" \
	  "hist256-lockstep=$(MAKE) check-lockstep" \
	  "function-hist256=signoff run $(HIST256_CONFIG) --only lock,design,bench --out $(CI_DIR)/signoff_function_hist256" \
	  "hist256-1ghz-design=$(MAKE) check-hist256-1ghz-design" \
	  "hist256-1ghz-design-selftest=$(MAKE) check-hist256-1ghz-design-selftest" \
	  "hist256-1ghz-source=$(MAKE) hist256-1ghz-grade-source" \
	  "function-hist256-1ghz=signoff run $(HIST256_1GHZ_CONFIG) --only lock,design,bench --out $(CI_DIR)/signoff_function_hist256_1ghz" \
	  "place=$(MAKE) place" \
	  "equiv-placed=$(MAKE) equiv-placed" \
	  "floorplan=$(MAKE) check-floorplan" \
	  "floorplan-selftest=$(MAKE) check-floorplan-selftest" \
	  "vt=$(MAKE) vt" \
	  "scan-shift=$(MAKE) scan-shift-placed" \
	  "scan-selftest=$(MAKE) scan-shift-selftest" \
	  "early=signoff run $(SIGNOFF_CONFIG) --early $(BLOCK)/place.def --out $(CI_DIR)/signoff_early"

.PHONY: ci

# full sign-off: every layout rebuilt from committed files, one after the
# other, since each level takes its pins from the one before it (release 1.0,
# its spare cells 1.1, the metal-only threshold change 1.2, then the speed
# grade at 1 GHz and garret_npd_low_power on 1.2, the compact derivative
# garret_npd_compact on the low-power level, the memory derivative
# garret_npd_hist256 on the compact and its speed grade garret_npd_hist256_1ghz
# on that). Then each configuration is signed off by the sign-off command
# beside its own checks, in groups side by side, and last the abstracts are
# compared level against level.
SIGNOFF_ARGS ?=
SPARE_CONFIG := signoff/$(TOP)_spares.toml
THRESHOLD_CONFIG := signoff/$(TOP)_threshold.toml

# Threads held by each group, within STEP_BUDGET. Without -j a sign-off run
# takes every core: garret_npd_hist256's ran 812 s beside another sign-off on
# 8161 s of CPU (10 cores on average, over 5 for 93% of the run) and held up
# to 14.5 GB across its processes (8.9 GB on average, 6.5 GB in the largest).
# At 5 cores at most three runs fit the budget, in 44 GB if their peaks meet.
SIGNOFF_CORES := 5
CHECK_THREADS := $(THREADS)
BENCH_THREADS := 2
STEP_BUDGET ?= 15

SIGNOFF_LAYOUTS = \
  "layout=$(MAKE) final" \
  "spares=$(MAKE) final-spares" \
  "eco-source=$(MAKE) eco-source" \
  "bench-cells=$(MAKE) $(SIM_CELLS)" \
  "eco-synthesis=$(MAKE) eco-threshold-synth" \
  "eco-layout=$(MAKE) final-eco-threshold" \
  "grade-layout=$(MAKE) grade-final-spares" \
  "low-power-layout=$(MAKE) low-power-final-spares" \
  "compact-layout=$(MAKE) compact-final-spares" \
  "hist256-layout=$(MAKE) hist256-final-spares" \
  "hist256-1ghz-layout=$(MAKE) hist256-1ghz-final-spares"

# sign-off runs
SIGNOFF_RUNS = \
  --group release-1.0 $(SIGNOFF_CORES) "signoff=signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)" \
  --group release-1.1 $(SIGNOFF_CORES) "signoff-spares=signoff run $(SPARE_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)" \
  --group release-1.2 $(SIGNOFF_CORES) "signoff-threshold=signoff run $(THRESHOLD_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)" \
  --group grade $(SIGNOFF_CORES) "signoff-grade=signoff run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)" \
  --group low-power $(SIGNOFF_CORES) "signoff-low-power=signoff run $(LOW_POWER_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)" \
  --group compact $(SIGNOFF_CORES) "signoff-compact=signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)" \
  --group hist256 $(SIGNOFF_CORES) "signoff-hist256=signoff run $(HIST256_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)" \
  --group hist256-1ghz $(SIGNOFF_CORES) "signoff-hist256-1ghz=signoff run $(HIST256_1GHZ_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)"

# Every make in build/garret_npd stays in this group, because the checks of
# releases 1.1 and 1.2 share its equivalence reference and scan folders.
SIGNOFF_RELEASE_CHECKS = --group release-checks $(CHECK_THREADS) \
  "handoff=$(MAKE) handoff" \
  "handoff-sdc-selftest=$(MAKE) check-handoff-sdc-selftest" \
  "gds-layers=$(MAKE) gds-layers" \
  "equiv-spares=$(MAKE) equiv-spares" \
  "equiv-eco=$(MAKE) equiv-eco-threshold" \
  "equiv-eco-unpatched=$(MAKE) equiv-eco-threshold-unpatched" \
  "scan-shift-spares=$(MAKE) scan-shift-spares" \
  "scan-shift-eco=$(MAKE) scan-shift-eco-threshold" \
  "vt=$(PYTHON) scripts/vt_report.py $(ECO_THRESHOLD_FINAL)/$(TOP).def" \
  "floorplan=$(PD_CHECK) $(ECO_THRESHOLD_FINAL)/$(TOP).def" \
  "spare-check-spares=$(MAKE) check-spares" \
  "spare-check-spares-selftest=$(MAKE) check-spares-selftest" \
  "spare-check-eco=$(MAKE) check-spares-eco-threshold" \
  "spare-check-eco-selftest=$(MAKE) check-spares-eco-threshold-selftest" \
  "clock-tree=$(MAKE) clock-report" \
  "clock-slew=$(MAKE) check-clock-slew" \
  "clock-slew-selftest=$(MAKE) check-clock-slew-selftest"

SIGNOFF_GRADE_CHECKS = --group grade-checks $(CHECK_THREADS) \
  "grade-design=$(MAKE) check-grade-design" \
  "grade-design-selftest=$(MAKE) check-grade-design-selftest" \
  "grade-classes=$(MAKE) grade-timing-classes CLASS_STAGE=spares" \
  "grade-handoff=$(MAKE) grade-handoff" \
  "grade-equiv=$(MAKE) grade-equiv-spares" \
  "grade-scan-shift=$(MAKE) scan-shift-grade" \
  "grade-vt=$(PYTHON) scripts/vt_report.py $(BUILD)/$(TOP)_1ghz/spares_final/$(TOP).def" \
  "grade-floorplan=$(MAKE) grade-check-floorplan-final" \
  "grade-spare-check=$(MAKE) grade-check-spares" \
  "grade-spare-check-selftest=$(MAKE) grade-check-spares-selftest" \
  "grade-clock-tree=$(MAKE) grade-clock-report" \
  "grade-clock-slew=$(MAKE) grade-check-clock-slew"

SIGNOFF_LOW_POWER_CHECKS = --group low-power-checks $(CHECK_THREADS) \
  "low-power-design=$(MAKE) check-low-power-design" \
  "low-power-design-selftest=$(MAKE) check-low-power-design-selftest" \
  "low-power-classes=$(MAKE) low-power-timing-classes CLASS_STAGE=spares" \
  "low-power-handoff=$(MAKE) low-power-handoff" \
  "low-power-equiv=$(MAKE) low-power-equiv-spares" \
  "low-power-scan-shift=$(MAKE) low-power-scan-shift-grade" \
  "low-power-vt=$(PYTHON) scripts/vt_report.py $(BUILD)/$(TOP)_low_power/spares_final/$(TOP).def" \
  "low-power-floorplan=$(MAKE) low-power-check-floorplan-final" \
  "low-power-gates-selftest=$(MAKE) low-power-check-floorplan-gates-selftest" \
  "low-power-spare-check=$(MAKE) low-power-check-spares" \
  "low-power-spare-check-selftest=$(MAKE) low-power-check-spares-selftest" \
  "low-power-clock-tree=$(MAKE) low-power-clock-report" \
  "low-power-clock-slew=$(MAKE) low-power-check-clock-slew"

SIGNOFF_COMPACT_CHECKS = --group compact-checks $(CHECK_THREADS) \
  "compact-design=$(MAKE) check-compact-design" \
  "compact-design-selftest=$(MAKE) check-compact-design-selftest" \
  "compact-classes=$(MAKE) compact-timing-classes CLASS_STAGE=spares" \
  "compact-handoff=$(MAKE) compact-handoff" \
  "compact-equiv=$(MAKE) compact-equiv-spares" \
  "compact-scan-shift=$(MAKE) compact-scan-shift-grade" \
  "compact-vt=$(PYTHON) scripts/vt_report.py $(BUILD)/$(TOP)_compact/spares_final/$(TOP).def" \
  "compact-floorplan=$(MAKE) compact-check-floorplan-final" \
  "floorplan-utilization-selftest=$(MAKE) check-floorplan-utilization-selftest" \
  "compact-gates-selftest=$(MAKE) compact-check-floorplan-gates-selftest" \
  "compact-spare-check=$(MAKE) compact-check-spares" \
  "compact-spare-check-selftest=$(MAKE) compact-check-spares-selftest" \
  "compact-clock-tree=$(MAKE) compact-clock-report" \
  "compact-clock-slew=$(MAKE) compact-check-clock-slew"

SIGNOFF_HIST256_CHECKS = --group hist256-checks $(CHECK_THREADS) \
  "hist256-design=$(MAKE) check-hist256-design" \
  "hist256-design-selftest=$(MAKE) check-hist256-design-selftest" \
  "hist256-classes=$(MAKE) hist256-timing-classes CLASS_STAGE=spares" \
  "hist256-handoff=$(MAKE) hist256-handoff" \
  "hist256-equiv=$(MAKE) hist256-equiv-spares" \
  "hist256-scan-shift=$(MAKE) hist256-scan-shift-grade" \
  "hist256-vt=$(PYTHON) scripts/vt_report.py $(BUILD)/$(TOP)_hist256/spares_final/$(TOP).def" \
  "hist256-floorplan=$(MAKE) hist256-check-floorplan-final" \
  "hist256-floorplan-selftest=$(MAKE) check-hist256-floorplan-selftest" \
  "hist256-gates-selftest=$(MAKE) hist256-check-floorplan-gates-selftest" \
  "hist256-spare-check=$(MAKE) hist256-check-spares" \
  "hist256-spare-check-selftest=$(MAKE) hist256-check-spares-selftest" \
  "hist256-clock-tree=$(MAKE) hist256-clock-report" \
  "hist256-clock-slew=$(MAKE) hist256-check-clock-slew"

SIGNOFF_HIST256_1GHZ_CHECKS = --group hist256-1ghz-checks $(CHECK_THREADS) \
  "hist256-1ghz-design=$(MAKE) check-hist256-1ghz-design" \
  "hist256-1ghz-design-selftest=$(MAKE) check-hist256-1ghz-design-selftest" \
  "hist256-1ghz-classes=$(MAKE) hist256-1ghz-timing-classes CLASS_STAGE=spares" \
  "hist256-1ghz-handoff=$(MAKE) hist256-1ghz-handoff" \
  "hist256-1ghz-equiv=$(MAKE) hist256-1ghz-equiv-spares" \
  "hist256-1ghz-scan-shift=$(MAKE) hist256-1ghz-scan-shift-grade" \
  "hist256-1ghz-vt=$(PYTHON) scripts/vt_report.py $(BUILD)/$(TOP)_hist256_1ghz/spares_final/$(TOP).def" \
  "hist256-1ghz-floorplan=$(MAKE) hist256-1ghz-check-floorplan-final" \
  "hist256-1ghz-gates-selftest=$(MAKE) hist256-1ghz-check-floorplan-gates-selftest" \
  "hist256-1ghz-spare-check=$(MAKE) hist256-1ghz-check-spares" \
  "hist256-1ghz-spare-check-selftest=$(MAKE) hist256-1ghz-check-spares-selftest" \
  "hist256-1ghz-clock-tree=$(MAKE) hist256-1ghz-clock-report" \
  "hist256-1ghz-clock-slew=$(MAKE) hist256-1ghz-check-clock-slew"

# Every run of the simulator with the cache in build/bench/poppy stays in
# this group, so that no two runs write that cache at once.
SIGNOFF_BENCH = --group bench $(BENCH_THREADS) \
  "bench-simulator=$(MAKE) sim" \
  "bench-simulator-eco=$(MAKE) sim-eco-threshold" \
  "xcheck=$(MAKE) sim-xcheck" \
  "random-starts=$(MAKE) sim-random" \
  "grade-bench-simulator=$(MAKE) sim-grade" \
  "grade-xcheck=$(MAKE) sim-xcheck-grade" \
  "low-power-bench-simulator=$(MAKE) sim-low-power" \
  "low-power-xcheck=$(MAKE) sim-xcheck-low-power" \
  "low-power-shift-rtl=$(MAKE) sim-macro-clock-shift" \
  "low-power-gate-mutants=$(MAKE) check-gate-mutants" \
  "low-power-gate-mutants-selftest=$(MAKE) check-gate-mutants-selftest" \
  "compact-bench-simulator=$(MAKE) sim-compact" \
  "compact-xcheck=$(MAKE) sim-xcheck-compact" \
  "hist256-bench-simulator=$(MAKE) sim-hist256" \
  "hist256-xcheck=$(MAKE) sim-xcheck-hist256" \
  "hist256-shift-rtl=$(MAKE) sim-hist256-macro-clock-shift" \
  "hist256-gate-mutants=$(MAKE) check-hist256-gate-mutants" \
  "hist256-1ghz-bench-simulator=$(MAKE) sim-hist256-1ghz" \
  "hist256-1ghz-xcheck=$(MAKE) sim-xcheck-hist256-1ghz" \
  "hist256-1ghz-shift-rtl=$(MAKE) sim-hist256-1ghz-macro-clock-shift"

# read-data rule and lockstep runs, four simulator runs at a time
SIGNOFF_RULES = --group rules $(THREADS) \
  "low-power-read-rule=$(MAKE) check-read-rule" \
  "low-power-read-rule-selftest=$(MAKE) check-read-rule-selftest" \
  "low-power-read-rule-survivors=$(MAKE) check-read-rule-survivors" \
  "hist256-read-rule=$(MAKE) check-hist256-read-rule" \
  "hist256-read-rule-selftest=$(MAKE) check-hist256-read-rule-selftest" \
  "hist256-read-rule-survivors=$(MAKE) check-hist256-read-rule-survivors" \
  "hist256-lockstep=$(MAKE) check-lockstep" \
  "hist256-lockstep-selftest=$(MAKE) check-lockstep-selftest" \
  "hist256-1ghz-lockstep=$(MAKE) check-lockstep-hist256-1ghz"

# Each abstract is compared with the hand-off of the level before it, which
# another group writes, so these run after every group.
SIGNOFF_ABSTRACTS = --last \
  "grade-lef=$(MAKE) check-grade-lef" \
  "grade-lef-selftest=$(MAKE) check-grade-lef-selftest" \
  "low-power-lef=$(MAKE) check-low-power-lef" \
  "compact-lef=$(MAKE) check-compact-lef" \
  "compact-lef-selftest=$(MAKE) check-compact-lef-selftest" \
  "compact-pin-table=$(MAKE) check-compact-pin-table" \
  "compact-pin-table-selftest=$(MAKE) check-compact-pin-table-selftest" \
  "hist256-lef=$(MAKE) check-hist256-lef" \
  "hist256-lef-selftest=$(MAKE) check-hist256-lef-selftest" \
  "hist256-1ghz-lef=$(MAKE) check-hist256-1ghz-lef" \
  "hist256-1ghz-lef-selftest=$(MAKE) check-hist256-1ghz-lef-selftest"

SIGNOFF_PLAN = $(SIGNOFF_LAYOUTS) $(SIGNOFF_RUNS) $(SIGNOFF_RELEASE_CHECKS) $(SIGNOFF_GRADE_CHECKS) \
  $(SIGNOFF_LOW_POWER_CHECKS) $(SIGNOFF_COMPACT_CHECKS) $(SIGNOFF_HIST256_CHECKS) $(SIGNOFF_HIST256_1GHZ_CHECKS) \
  $(SIGNOFF_BENCH) $(SIGNOFF_RULES) $(SIGNOFF_ABSTRACTS)

signoff:
	$(PYTHON) scripts/run_steps.py --log-dir $(BUILD)/signoff_steps --budget $(STEP_BUDGET) $(SIGNOFF_PLAN)

# the plan of the full sign-off, printed and not run
signoff-plan:
	@$(PYTHON) scripts/run_steps.py --log-dir $(BUILD)/signoff_steps --budget $(STEP_BUDGET) --list $(SIGNOFF_PLAN)

.PHONY: signoff signoff-plan

# The runner on plans of shell steps. Groups a and b must overlap, since a
# waits for a flag that b sets, and c must wait until one of them has ended,
# since the three outweigh the budget. A failed step must fail the run, name
# itself and hold back the rest of its group and the last steps, while other
# groups finish. A failed first step holds back every group, and a malformed
# step or a group over the budget refuses the plan.
RUN_STEPS ?= scripts/run_steps.py
RUN_STEPS_BUDGET ?= 4
RUN_STEPS_SELFTEST := $(CURDIR)/$(BUILD)/selftest/run_steps
check-run-steps-selftest:
	rm -rf $(RUN_STEPS_SELFTEST)
	mkdir -p $(RUN_STEPS_SELFTEST)
	cd $(RUN_STEPS_SELFTEST) && $(PYTHON) $(abspath $(RUN_STEPS)) --log-dir good.logs --budget $(RUN_STEPS_BUDGET) \
	  "first=touch first" \
	  --group a 2 "a-wait=test -e first && for i in \$$(seq 50); do test -e b && break; sleep 0.1; done; test -e b" "a-end=touch a_end" \
	  --group b 2 "b-flag=touch b; sleep 1" "b-end=touch b_end" \
	  --group c 3 "c-after=test -e a_end -o -e b_end" \
	  --last "last=test -e a_end -a -e b_end" > good.txt 2>&1 \
	  || { cat good.txt; echo "run_steps failed the good plan"; exit 1; }
	grep -x "7 passed, 0 failed" $(RUN_STEPS_SELFTEST)/good.txt
	grep -E "^start b at .*, 4 of $(RUN_STEPS_BUDGET) in use" $(RUN_STEPS_SELFTEST)/good.txt
	grep -E "^PASS  c-after +[0-9.]+ s  c$$" $(RUN_STEPS_SELFTEST)/good.txt
	grep "^wall clock" $(RUN_STEPS_SELFTEST)/good.txt

	cd $(RUN_STEPS_SELFTEST) && if $(PYTHON) $(abspath $(RUN_STEPS)) --log-dir failing.logs --budget $(RUN_STEPS_BUDGET) \
	  --group x 1 "x-fail=echo planted failure; false" "x-after=touch x_after" \
	  --group y 1 "y-slow=sleep 0.5" "y-end=touch y_end" \
	  --last "z=touch z" > failing.txt 2>&1; then \
	  cat failing.txt; echo "run_steps passed a plan with a failing step"; exit 1; fi
	grep -E "^FAIL  x-fail +[0-9.]+ s  x  exit 1, log failing.logs/x-fail.log" $(RUN_STEPS_SELFTEST)/failing.txt
	grep -q "planted failure" $(RUN_STEPS_SELFTEST)/failing.txt
	grep -E "^FAIL  x-after +0.0 s  x  not run: x-fail failed" $(RUN_STEPS_SELFTEST)/failing.txt
	grep -E "^FAIL  z +0.0 s  last  not run: x-fail failed" $(RUN_STEPS_SELFTEST)/failing.txt
	grep -E "^PASS  y-end " $(RUN_STEPS_SELFTEST)/failing.txt
	grep -x "2 passed, 3 failed" $(RUN_STEPS_SELFTEST)/failing.txt
	test -e $(RUN_STEPS_SELFTEST)/y_end -a ! -e $(RUN_STEPS_SELFTEST)/x_after -a ! -e $(RUN_STEPS_SELFTEST)/z

	cd $(RUN_STEPS_SELFTEST) && if $(PYTHON) $(abspath $(RUN_STEPS)) --log-dir first.logs --budget $(RUN_STEPS_BUDGET) \
	  "first-fail=false" --group g 1 "g-step=touch g_step" > first.txt 2>&1; then \
	  cat first.txt; echo "run_steps passed a plan whose first step fails"; exit 1; fi
	grep -E "^FAIL  g-step +0.0 s  g  not run: first-fail failed" $(RUN_STEPS_SELFTEST)/first.txt
	test ! -e $(RUN_STEPS_SELFTEST)/g_step

	cd $(RUN_STEPS_SELFTEST) && if $(PYTHON) $(abspath $(RUN_STEPS)) --log-dir malformed.logs --budget $(RUN_STEPS_BUDGET) \
	  "ok=touch ok" --group g 1 "g-ok=true" "no-command" > malformed.txt 2>&1; then \
	  cat malformed.txt; echo "run_steps passed a malformed step"; exit 1; fi
	grep -x "malformed step: 'no-command'" $(RUN_STEPS_SELFTEST)/malformed.txt
	test ! -e $(RUN_STEPS_SELFTEST)/ok

	cd $(RUN_STEPS_SELFTEST) && if $(PYTHON) $(abspath $(RUN_STEPS)) --log-dir heavy.logs --budget $(RUN_STEPS_BUDGET) \
	  --group heavy $$(($(RUN_STEPS_BUDGET) + 1)) "heavy=true" > heavy.txt 2>&1; then \
	  cat heavy.txt; echo "run_steps passed a group over the budget"; exit 1; fi
	grep "^run_steps: group heavy weighs .*, over the budget" $(RUN_STEPS_SELFTEST)/heavy.txt

	cd $(RUN_STEPS_SELFTEST) && if $(PYTHON) $(abspath $(RUN_STEPS)) --log-dir serial.logs \
	  "one=true" "two=false" "three=true" > serial.txt 2>&1; then \
	  cat serial.txt; echo "run_steps passed a serial plan with a failing step"; exit 1; fi
	grep -E "^FAIL  two +[0-9.]+ s  exit 1, log serial.logs/two.log$$" $(RUN_STEPS_SELFTEST)/serial.txt
	grep -E "^PASS  three +[0-9.]+ s$$" $(RUN_STEPS_SELFTEST)/serial.txt
	grep -x "2 passed, 1 failed" $(RUN_STEPS_SELFTEST)/serial.txt
	@echo "check-run-steps-selftest: the groups overlapped within the budget and every bad plan failed as it should"
.PHONY: check-run-steps-selftest
