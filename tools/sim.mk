SIM_DIR := build/bench
SIM_RTL = rtl/npd_pkg.sv $(filter-out rtl/npd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS := models/fakeram_256x128.sv models/fakeram7_256x32.sv
SIM_CELLS := $(SIM_DIR)/cells/asap7_seq_lvt.v
# kit cells that the reset synchronizers instantiate
SIM_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
SIM_SOURCES = $(SIM_RTL) $(SIM_MODELS) $(SIM_CELLS) $(SIM_KIT)
SIM_PERIOD := 1.111

# the twelve runs of design.json; a run of NAME,NAME plays its cases one after the other
SIM_RUNS := workload dr3,mixed dr4 dr5,full order seed8,lead status config reset_core,scan_reset \
  reset_noc reset_both backpressure
SIM_ARGS_backpressure := +seed=3
SIM_RANDOM_RUNS := workload reset_both backpressure
SIM_RANDOM_SEEDS := 1 2 3

# the kit models only its RVT clock gate, so the LVT one is renamed from it
$(SIM_CELLS): $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
	@mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

sim_plusargs = +test=$(1) $(SIM_ARGS_$(1)) +period_ns=$(SIM_PERIOD)

# run name, command, log: a run passes on exit 0 with BENCH PASS as its last own line
define sim_judge
start=$$(date +%s%N); if $(2) > $(3) 2>&1; then code=0; else code=$$?; fi; \
ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
last=$$(grep -v '^- ' $(3) | tail -n 1 || true); \
if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(3); then \
  printf '%-36s pass %7d ms  %s\n' '$(1)' $$ms "$$(grep -h '^FIGURE' $(3) | tr '\n' ' ')"; \
else \
  printf '%-36s FAIL %7d ms  %s\n' '$(1)' $$ms "$$(grep -h -m 1 'BENCH FAIL' $(3) || tail -n 1 $(3))"; \
  status=1; \
fi;
endef

# four-state runs in the team simulator
SIM ?= poppy
SIM_POPPY = $(SIM) sim --threads 1 --build-threads 2 --cache $(SIM_DIR)/poppy/cache

sim: $(SIM_CELLS)
	@mkdir -p $(SIM_DIR)/poppy
	@status=0; \
	$(foreach run,$(SIM_RUNS),$(call sim_judge,$(run),$(SIM_POPPY) $(SIM_SOURCES) tb/garret_npd_tb.sv --top garret_npd_tb $(call sim_plusargs,$(run)),$(SIM_DIR)/poppy/$(run).log)) \
	exit $$status

# the release 1.2 bench on the patched copy, its runs as its design.json lists them
SIM_ECO_SOURCE := build/eco_threshold/source
SIM_ECO_SOURCES = $(addprefix $(SIM_ECO_SOURCE)/,$(SIM_RTL) $(SIM_MODELS)) $(SIM_CELLS) $(SIM_KIT)

# $(1) design.json, $(2) sources ahead of the bench, $(3) clock period in ns, $(4) log folder
define sim_described
	@mkdir -p $(4)
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(1) > $(4)/runs.txt
	@test -s $(4)/runs.txt || { echo "$(1) lists no bench run"; exit 1; }
	@status=0; \
	while IFS= read -r arguments; do \
	  name=$$(echo "$$arguments" | sed -e 's/ *+cases=[^ ]*//' -e 's/^+//' -e 's/ +/,/g' -e 's/=/_/g'); \
	  $(call sim_judge,'"$$name"',$(SIM_POPPY) $(2) $(SIM_ECO_SOURCE)/tb/garret_npd_tb.sv --top garret_npd_tb $$arguments +period_ns=$(3),$(4)/$$name.log) \
	done < $(4)/runs.txt; \
	exit $$status
endef

sim-eco-threshold: $(SIM_CELLS) $(SIM_ECO_SOURCE)/ready
	$(call sim_described,$(SIM_ECO_SOURCE)/design.json,$(SIM_ECO_SOURCES),$(SIM_PERIOD),$(SIM_DIR)/poppy_eco)

# the speed grade garret_npd_1ghz: the same bench and runs on the grade's RTL
# copy, at the grade's clk_core period
SIM_GRADE_SOURCE := build/garret_npd_1ghz/source
SIM_GRADE_SOURCES = $(addprefix $(SIM_GRADE_SOURCE)/,$(SIM_RTL)) $(addprefix $(SIM_ECO_SOURCE)/,$(SIM_MODELS)) $(SIM_CELLS) $(SIM_KIT)
SIM_GRADE_PERIOD := 1.0

.PHONY: sim-grade-source
sim-grade-source: $(SIM_ECO_SOURCE)/ready
	$(MAKE) --no-print-directory GRADE=1ghz grade-source

sim-grade: $(SIM_CELLS) sim-grade-source
	$(call sim_described,speed_grade/design.json,$(SIM_GRADE_SOURCES),$(SIM_GRADE_PERIOD),$(SIM_DIR)/poppy_grade)

# garret_npd_low_power: release 1.2's bench and runs on the level's RTL copy,
# every macro behind its clock gate, with the wrappers' gate assertions active
SIM_LOW_POWER_SOURCE := build/garret_npd_low_power/source
low_power_sources = $(addprefix $(1)/,$(SIM_RTL)) $(addprefix $(SIM_ECO_SOURCE)/,$(SIM_MODELS)) $(SIM_CELLS) $(SIM_KIT)

.PHONY: sim-low-power-source
sim-low-power-source: $(SIM_ECO_SOURCE)/ready
	$(MAKE) --no-print-directory GRADE=low_power grade-source

sim-low-power: $(SIM_CELLS) sim-low-power-source
	$(call sim_described,$(SIM_ECO_SOURCE)/design.json,$(call low_power_sources,$(SIM_LOW_POWER_SOURCE)),$(SIM_PERIOD),$(SIM_DIR)/poppy_low_power)

# garret_npd_compact: the same runs on the compact derivative's RTL copy
SIM_COMPACT_SOURCE := build/garret_npd_compact/source

.PHONY: sim-compact-source
sim-compact-source: $(SIM_ECO_SOURCE)/ready
	$(MAKE) --no-print-directory GRADE=compact grade-source

sim-compact: $(SIM_CELLS) sim-compact-source
	$(call sim_described,$(SIM_ECO_SOURCE)/design.json,$(call low_power_sources,$(SIM_COMPACT_SOURCE)),$(SIM_PERIOD),$(SIM_DIR)/poppy_compact)

# garret_npd_hist256: the same runs on the memory derivative's RTL copy, its
# history in 256x256 macros
SIM_HIST256_SOURCE := build/garret_npd_hist256/source
SIM_HIST256_RTL = $(filter-out $(LEVEL_DROPS_hist256),$(SIM_RTL)) $(LEVEL_ADDS_hist256)
SIM_HIST256_MODELS := models/fakeram7_256x256.sv models/fakeram7_256x32.sv
SIM_HIST256_SOURCES = $(addprefix $(SIM_HIST256_SOURCE)/,$(SIM_HIST256_RTL)) $(SIM_HIST256_MODELS) $(SIM_CELLS) $(SIM_KIT)

.PHONY: sim-hist256-source
sim-hist256-source: $(SIM_ECO_SOURCE)/ready
	$(MAKE) --no-print-directory GRADE=hist256 grade-source

sim-hist256: $(SIM_CELLS) sim-hist256-source
	$(call sim_described,$(SIM_ECO_SOURCE)/design.json,$(SIM_HIST256_SOURCES),$(SIM_PERIOD),$(SIM_DIR)/poppy_hist256)

hist256_sources = $(addprefix $(1)/,$(SIM_HIST256_RTL)) $(SIM_HIST256_MODELS) $(SIM_CELLS) $(SIM_KIT)

# garret_npd_hist256_1ghz: the same runs on the grade's RTL copy, at the
# grade's clk_core period
SIM_HIST256_1GHZ_SOURCE := build/garret_npd_hist256_1ghz/source

.PHONY: sim-hist256-1ghz-source sim-hist256-1ghz sim-xcheck-hist256-1ghz sim-hist256-1ghz-macro-clock-shift
sim-hist256-1ghz-source: $(SIM_ECO_SOURCE)/ready
	$(MAKE) --no-print-directory GRADE=hist256_1ghz grade-source

sim-hist256-1ghz: $(SIM_CELLS) sim-hist256-1ghz-source
	$(call sim_described,hist256_1ghz/design.json,$(call hist256_sources,$(SIM_HIST256_1GHZ_SOURCE)),$(SIM_GRADE_PERIOD),$(SIM_DIR)/poppy_hist256_1ghz)

# every macro clock in shift at 10 ns, with the gates opened by test enable alone
sim-macro-clock-shift: $(SIM_CELLS) sim-low-power-source
	@mkdir -p $(SIM_DIR)/macro_clock_shift
	@status=0; \
	$(call sim_judge,macro-clock-shift,$(SIM_POPPY) $(call low_power_sources,$(SIM_LOW_POWER_SOURCE)) tests/scan/macro_clock_shift_tb.sv --top macro_clock_shift_tb,$(SIM_DIR)/macro_clock_shift/shift.log) \
	exit $$status

# the same on garret_npd_hist256, whose eight macros the bench names under MERGED_HISTORY
sim-hist256-macro-clock-shift: $(SIM_CELLS) sim-hist256-source
	@mkdir -p $(SIM_DIR)/macro_clock_shift_hist256
	@status=0; \
	$(call sim_judge,macro-clock-shift-hist256,$(SIM_POPPY) +define+MERGED_HISTORY $(call hist256_sources,$(SIM_HIST256_SOURCE)) tests/scan/macro_clock_shift_tb.sv --top macro_clock_shift_tb,$(SIM_DIR)/macro_clock_shift_hist256/shift.log) \
	exit $$status

# the same on the grade's copy
sim-hist256-1ghz-macro-clock-shift: $(SIM_CELLS) sim-hist256-1ghz-source
	@mkdir -p $(SIM_DIR)/macro_clock_shift_hist256_1ghz
	@status=0; \
	$(call sim_judge,macro-clock-shift-hist256-1ghz,$(SIM_POPPY) +define+MERGED_HISTORY $(call hist256_sources,$(SIM_HIST256_1GHZ_SOURCE)) tests/scan/macro_clock_shift_tb.sv --top macro_clock_shift_tb,$(SIM_DIR)/macro_clock_shift_hist256_1ghz/shift.log) \
	exit $$status

# Hand mutants of the macro clock gates, each applied to a copy of the level's
# RTL. Every one must fail a run with the wrappers' assertions (the bench's runs
# and the macro clock shift run). The same runs without assertions show what
# the benches alone would see. The copy without a mutant must pass all.
GATE_MUTANTS ?= $(sort $(wildcard low_power/mutants/*.patch))
GATE_MUTANT_SOURCE ?= $(SIM_LOW_POWER_SOURCE)
GATE_MUTANT_DIR ?= $(SIM_DIR)/gate_mutants
GATE_MUTANT_BASELINE ?= none
GATE_MUTANT_SOURCES ?= low_power_sources
GATE_MUTANT_DEFINES ?=

# A run with assertions stops at its 20th error, since a mutant can fail
# every cycle and the first error is all that is judged.
check-gate-mutants: $(SIM_CELLS) sim-low-power-source
	rm -rf $(GATE_MUTANT_DIR)
	mkdir -p $(GATE_MUTANT_DIR)
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(SIM_ECO_SOURCE)/design.json > $(GATE_MUTANT_DIR)/runs.txt
	test -s $(GATE_MUTANT_DIR)/runs.txt
	touch $(GATE_MUTANT_DIR)/results.tsv
	for patch in $(GATE_MUTANT_BASELINE) $(GATE_MUTANTS); do \
	  mutant=$$(basename $$patch .patch); \
	  copy=$(GATE_MUTANT_DIR)/$$mutant; \
	  mkdir -p $$copy; \
	  cp -r $(GATE_MUTANT_SOURCE)/rtl $$copy/; \
	  if [ "$$patch" != "$(GATE_MUTANT_BASELINE)" ]; then \
	    patch -d $$copy -p1 --no-backup-if-mismatch --batch --forward --fuzz=0 < $$patch > $$copy/patch.log \
	      || { cat $$copy/patch.log; echo "check-gate-mutants: $$patch does not apply"; exit 1; }; \
	    if diff -r -q $(GATE_MUTANT_SOURCE)/rtl $$copy/rtl > /dev/null; then \
	      echo "check-gate-mutants: $$patch changes nothing"; exit 1; fi; \
	  fi; \
	  echo "check-gate-mutants: $$mutant"; \
	  for mode in assertions bench; do \
	    mkdir -p $$copy/$$mode; \
	    if [ $$mode = assertions ]; then options="--stop-after-errors 20"; else options=--no-assert; fi; \
	    while IFS= read -r arguments; do \
	      name=$$(echo "$$arguments" | sed -e 's/ *+cases=[^ ]*//' -e 's/^+//' -e 's/ +/,/g' -e 's/=/_/g'); \
	      log=$$copy/$$mode/$$name.log; \
	      $(SIM_POPPY) $$options $(call $(GATE_MUTANT_SOURCES),$$copy) $(SIM_ECO_SOURCE)/tb/garret_npd_tb.sv \
	        --top garret_npd_tb $$arguments +period_ns=$(SIM_PERIOD) > $$log 2>&1 && code=0 || code=$$?; \
	      printf '%s\t%s\t%s\t%s\t%s\n' $$mutant $$mode $$name $$code $$log >> $(GATE_MUTANT_DIR)/results.tsv; \
	    done < $(GATE_MUTANT_DIR)/runs.txt; \
	    log=$$copy/$$mode/macro-clock-shift.log; \
	    $(SIM_POPPY) $$options $(GATE_MUTANT_DEFINES) $(call $(GATE_MUTANT_SOURCES),$$copy) tests/scan/macro_clock_shift_tb.sv \
	      --top macro_clock_shift_tb > $$log 2>&1 && code=0 || code=$$?; \
	    printf '%s\t%s\t%s\t%s\t%s\n' $$mutant $$mode macro-clock-shift $$code $$log >> $(GATE_MUTANT_DIR)/results.tsv; \
	  done; \
	done
	$(PYTHON) scripts/gate_mutants.py $(GATE_MUTANT_DIR)/results.tsv --runs $$(( $$(wc -l < $(GATE_MUTANT_DIR)/runs.txt) + 1 )) \
	  $(if $(GATE_MUTANT_BASELINE),--baseline $(GATE_MUTANT_BASELINE))

# garret_npd_hist256: its own history wrapper mutants and release 1.4's
# accumulator ones, which apply to the level's copy as they are
HIST256_GATE_MUTANTS := $(sort $(wildcard hist256/mutants/*.patch)) $(sort $(wildcard low_power/mutants/accumulator_*.patch))

check-hist256-gate-mutants: $(SIM_CELLS) sim-hist256-source
	$(MAKE) --no-print-directory check-gate-mutants GATE_MUTANTS='$(HIST256_GATE_MUTANTS)' \
	  GATE_MUTANT_SOURCE=$(SIM_HIST256_SOURCE) GATE_MUTANT_DIR=$(SIM_DIR)/gate_mutants_hist256 \
	  GATE_MUTANT_SOURCES=hist256_sources GATE_MUTANT_DEFINES=+define+MERGED_HISTORY

# bad cases: a mutant that changes no behaviour must survive, runs that do not
# compile are never judged caught, and a level copy that fails without a
# mutant fails the check
GATE_MUTANT_SELFTEST := $(SIM_DIR)/gate_mutants_selftest
check-gate-mutants-selftest: $(SIM_CELLS) sim-low-power-source
	rm -rf $(GATE_MUTANT_SELFTEST)
	mkdir -p $(GATE_MUTANT_SELFTEST)/a/rtl $(GATE_MUTANT_SELFTEST)/b/rtl $(GATE_MUTANT_SELFTEST)/c/rtl
	cp $(SIM_LOW_POWER_SOURCE)/rtl/npd_sram_256x128.sv $(GATE_MUTANT_SELFTEST)/a/rtl/
	sed 's/^    \.en      (ce),/    .en      (ce | ce),/' $(GATE_MUTANT_SELFTEST)/a/rtl/npd_sram_256x128.sv \
	  > $(GATE_MUTANT_SELFTEST)/b/rtl/npd_sram_256x128.sv
	sed 's/^    \.en      (ce),/    .en      (ce)),/' $(GATE_MUTANT_SELFTEST)/a/rtl/npd_sram_256x128.sv \
	  > $(GATE_MUTANT_SELFTEST)/c/rtl/npd_sram_256x128.sv
	cd $(GATE_MUTANT_SELFTEST) && for mutant in b:equivalent c:broken; do \
	  diff -u a/rtl/npd_sram_256x128.sv $${mutant%%:*}/rtl/npd_sram_256x128.sv | sed -E '1,2 s/\t.*//' \
	    > $${mutant#*:}.patch || true; \
	  test $$(grep -c '^+ ' $${mutant#*:}.patch) -eq 1; \
	done
	if $(MAKE) --no-print-directory check-gate-mutants GATE_MUTANT_BASELINE= GATE_MUTANTS=$(GATE_MUTANT_SELFTEST)/equivalent.patch \
	  GATE_MUTANT_DIR=$(GATE_MUTANT_SELFTEST)/equivalent > $(GATE_MUTANT_SELFTEST)/equivalent.log 2>&1; then \
	  echo "check-gate-mutants passed a mutant that changes no behaviour"; exit 1; fi
	grep 'FAIL: mutant equivalent survived' $(GATE_MUTANT_SELFTEST)/equivalent.log
	if $(MAKE) --no-print-directory check-gate-mutants GATE_MUTANT_BASELINE= GATE_MUTANTS=$(GATE_MUTANT_SELFTEST)/broken.patch \
	  GATE_MUTANT_DIR=$(GATE_MUTANT_SELFTEST)/broken > $(GATE_MUTANT_SELFTEST)/broken.log 2>&1; then \
	  echo "check-gate-mutants passed a mutant that does not compile"; exit 1; fi
	grep -m 1 'FAIL: broken .* could not be judged' $(GATE_MUTANT_SELFTEST)/broken.log
	grep -E '^broken +0 of [0-9]+ ' $(GATE_MUTANT_SELFTEST)/broken.log
	mkdir -p $(GATE_MUTANT_SELFTEST)/failing_level
	cp -r $(SIM_LOW_POWER_SOURCE)/rtl $(GATE_MUTANT_SELFTEST)/failing_level/
	patch -d $(GATE_MUTANT_SELFTEST)/failing_level -p1 --batch --fuzz=0 < low_power/mutants/history_enable_high.patch
	if $(MAKE) --no-print-directory check-gate-mutants GATE_MUTANTS= GATE_MUTANT_SOURCE=$(GATE_MUTANT_SELFTEST)/failing_level \
	  GATE_MUTANT_DIR=$(GATE_MUTANT_SELFTEST)/baseline > $(GATE_MUTANT_SELFTEST)/baseline.log 2>&1; then \
	  echo "check-gate-mutants passed a level copy that fails without a mutant"; exit 1; fi
	grep 'FAIL: the copy without a mutant fails' $(GATE_MUTANT_SELFTEST)/baseline.log
	@echo "check-gate-mutants-selftest: the bad inputs failed as they should"

# the same runs as the sign-off builds them
SIM_VERILATOR_BIN := $(SIM_DIR)/verilator/garret_npd_tb

$(SIM_VERILATOR_BIN): $(SIM_SOURCES) tb/garret_npd_tb.sv
	@mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --build-jobs 2 \
	  -Mdir $(SIM_DIR)/verilator --top-module garret_npd_tb -o garret_npd_tb \
	  $(SIM_SOURCES) tb/garret_npd_tb.sv > $(SIM_DIR)/verilator/build.log 2>&1 \
	  || { tail -n 20 $(SIM_DIR)/verilator/build.log; exit 1; }

sim-verilator: $(SIM_VERILATOR_BIN)
	@status=0; \
	$(foreach run,$(SIM_RUNS),$(call sim_judge,$(run),$(SIM_VERILATOR_BIN) +verilator+quiet $(call sim_plusargs,$(run)),$(SIM_DIR)/verilator/$(run).log)) \
	exit $$status

# four states from an unknown start: rpt_valid known after every reset
sim-xcheck: $(SIM_CELLS)
	@mkdir -p $(SIM_DIR)/xcheck
	@status=0; \
	$(call sim_judge,xcheck,$(SIM_POPPY) $(SIM_SOURCES) tb/garret_npd_xcheck_tb.sv --top garret_npd_xcheck_tb +period_ns=$(SIM_PERIOD),$(SIM_DIR)/xcheck/xcheck.log) \
	exit $$status

sim-xcheck-grade: $(SIM_CELLS) sim-grade-source
	@mkdir -p $(SIM_DIR)/xcheck_grade
	@status=0; \
	$(call sim_judge,xcheck-grade,$(SIM_POPPY) $(addprefix $(SIM_GRADE_SOURCE)/,$(SIM_RTL)) $(SIM_MODELS) $(SIM_CELLS) $(SIM_KIT) tb/garret_npd_xcheck_tb.sv --top garret_npd_xcheck_tb +period_ns=$(SIM_GRADE_PERIOD),$(SIM_DIR)/xcheck_grade/xcheck.log) \
	exit $$status

# $(1) run name, $(2) RTL copy, $(3) log folder
define sim_xcheck_copy
	@mkdir -p $(3)
	@status=0; \
	$(call sim_judge,$(1),$(SIM_POPPY) $(addprefix $(2)/,$(SIM_RTL)) $(SIM_MODELS) $(SIM_CELLS) $(SIM_KIT) tb/garret_npd_xcheck_tb.sv --top garret_npd_xcheck_tb +period_ns=$(SIM_PERIOD),$(3)/xcheck.log) \
	exit $$status
endef

sim-xcheck-low-power: $(SIM_CELLS) sim-low-power-source
	$(call sim_xcheck_copy,xcheck-low-power,$(SIM_LOW_POWER_SOURCE),$(SIM_DIR)/xcheck_low_power)

sim-xcheck-compact: $(SIM_CELLS) sim-compact-source
	$(call sim_xcheck_copy,xcheck-compact,$(SIM_COMPACT_SOURCE),$(SIM_DIR)/xcheck_compact)

sim-xcheck-hist256: $(SIM_CELLS) sim-hist256-source
	@mkdir -p $(SIM_DIR)/xcheck_hist256
	@status=0; \
	$(call sim_judge,xcheck-hist256,$(SIM_POPPY) $(SIM_HIST256_SOURCES) tb/garret_npd_xcheck_tb.sv --top garret_npd_xcheck_tb +period_ns=$(SIM_PERIOD),$(SIM_DIR)/xcheck_hist256/xcheck.log) \
	exit $$status

sim-xcheck-hist256-1ghz: $(SIM_CELLS) sim-hist256-1ghz-source
	@mkdir -p $(SIM_DIR)/xcheck_hist256_1ghz
	@status=0; \
	$(call sim_judge,xcheck-hist256-1ghz,$(SIM_POPPY) $(call hist256_sources,$(SIM_HIST256_1GHZ_SOURCE)) tb/garret_npd_xcheck_tb.sv --top garret_npd_xcheck_tb +period_ns=$(SIM_GRADE_PERIOD),$(SIM_DIR)/xcheck_hist256_1ghz/xcheck.log) \
	exit $$status

# design in two states from random starts, against the four-state run
sim-random: $(SIM_CELLS)
	@mkdir -p $(SIM_DIR)/random
	@status=0; \
	$(foreach seed,$(SIM_RANDOM_SEEDS),$(foreach run,$(SIM_RANDOM_RUNS),$(call sim_judge,$(run)-random$(seed),$(SIM_POPPY) --two-state=random:$(seed) --two-state-module garret_npd $(SIM_SOURCES) tb/garret_npd_tb.sv --top garret_npd_tb $(call sim_plusargs,$(run)),$(SIM_DIR)/random/$(run)-$(seed).log))) \
	exit $$status

# scan shift of the layout netlists, from chain lengths and polarity traced in flow/flow.mk
SCAN_SIM_DIR := $(if $(GRADE),$(BLOCK)/scan,build/scan)
SCAN_SIM_CELLS := $(SCAN_SIM_DIR)/cells/asap7_lvt.v

# the macro models that a level's netlist instantiates
SCAN_SIM_MODELS_hist256 = $(SIM_HIST256_MODELS)
SCAN_SIM_MODELS_hist256_1ghz = $(SIM_HIST256_MODELS)
SCAN_SIM_MODELS = $(or $(SCAN_SIM_MODELS_$(GRADE)),$(SIM_MODELS))

# $(1) folder of scan_chains.svh, $(2) netlist, $(3) work folder
scan_sim = $(SIM) sim --threads 1 --build-threads 2 --cache $(3)/cache -nospecify +incdir+$(1) \
  $(SCAN_KIT_MODELS) $(SCAN_SIM_CELLS) $(SCAN_SIM_MODELS) $(2) tests/scan/scan_shift_tb.sv --top scan_shift_tb

scan-shift: $(SCAN_SIM_DIR)/route/scan_chains.svh $(SCAN_SIM_CELLS)
	@status=0; \
	$(call sim_judge,scan-shift-route,$(call scan_sim,$(SCAN_SIM_DIR)/route,$(BLOCK)/route/$(TOP).v,$(SCAN_SIM_DIR)/route),$(SCAN_SIM_DIR)/route/shift.log) \
	exit $$status

# The spare cells join no chain, so the chains traced from the netlist with
# spares must equal those of the signed-off layout.
scan-shift-spares: $(SCAN_SIM_DIR)/spares/scan_chains.svh $(SCAN_SIM_DIR)/eco/scan_chains.svh $(SCAN_SIM_CELLS)
	diff <(grep -v -e '^#' -e '^scan flops' $(SCAN_SIM_DIR)/eco/chains.txt) \
	  <(grep -v -e '^#' -e '^scan flops' $(SCAN_SIM_DIR)/spares/chains.txt)
	diff <(grep -v '^//' $(SCAN_SIM_DIR)/eco/scan_chains.svh) <(grep -v '^//' $(SCAN_SIM_DIR)/spares/scan_chains.svh)
	@status=0; \
	$(call sim_judge,scan-shift-spares,$(call scan_sim,$(SCAN_SIM_DIR)/spares,$(BLOCK)/spares/$(TOP).v,$(SCAN_SIM_DIR)/spares),$(SCAN_SIM_DIR)/spares/shift.log) \
	exit $$status

# The metal-only change of release 1.2 touches no scan connection, so its
# chains must equal those of release 1.1.
scan-shift-eco-threshold: $(SCAN_SIM_DIR)/spares/scan_chains.svh $(SCAN_SIM_DIR)/eco_threshold/scan_chains.svh $(SCAN_SIM_CELLS)
	diff <(grep -v -e '^#' -e '^scan flops' $(SCAN_SIM_DIR)/spares/chains.txt) \
	  <(grep -v -e '^#' -e '^scan flops' $(SCAN_SIM_DIR)/eco_threshold/chains.txt)
	diff <(grep -v '^//' $(SCAN_SIM_DIR)/spares/scan_chains.svh) <(grep -v '^//' $(SCAN_SIM_DIR)/eco_threshold/scan_chains.svh)
	@status=0; \
	$(call sim_judge,scan-shift-eco-threshold,$(call scan_sim,$(SCAN_SIM_DIR)/eco_threshold,$(BLOCK)/eco_threshold/$(TOP).v,$(SCAN_SIM_DIR)/eco_threshold),$(SCAN_SIM_DIR)/eco_threshold/shift.log) \
	exit $$status

scan-shift-placed: $(SCAN_SIM_DIR)/place/scan_chains.svh $(SCAN_SIM_CELLS)
	@status=0; \
	$(call sim_judge,scan-shift-placed,$(call scan_sim,$(SCAN_SIM_DIR)/place,$(BLOCK)/place/$(TOP).v,$(SCAN_SIM_DIR)/place),$(SCAN_SIM_DIR)/place/shift.log) \
	exit $$status

# the 1 GHz grade's final netlist, the layout with spare cells
ifneq ($(GRADE),)
scan-shift-grade: $(SCAN_SIM_DIR)/spares/scan_chains.svh $(SCAN_SIM_CELLS)
	@status=0; \
	$(call sim_judge,scan-shift-grade,$(call scan_sim,$(SCAN_SIM_DIR)/spares,$(BLOCK)/spares/$(TOP).v,$(SCAN_SIM_DIR)/spares),$(SCAN_SIM_DIR)/spares/shift.log) \
	exit $$status
else
scan-shift-grade:
	$(MAKE) --no-print-directory GRADE=1ghz scan-shift-grade
endif

# bad cases: a chain link left open and a flop bypassed, both run against the
# chains traced from the good placed netlist, then chain 0 given the wrong
# polarity, a core chain held to clk_noc, every chain end barred, a macro clock
# pin tied low and one behind a clock gate whose test enable is tied low. The
# trace passes the last, so only the bench's edge count can catch it.
SCAN_SELFTEST := $(SCAN_SIM_DIR)/selftest
scan-shift-selftest: $(SCAN_SIM_DIR)/place/scan_chains.svh $(SCAN_SIM_CELLS)
	mkdir -p $(SCAN_SELFTEST)/polarity
	cp $(SCAN_SIM_DIR)/place/scan_chains.svh $(SCAN_SELFTEST)/
	for mode in cut bypass; do \
	  $(PYTHON) scripts/break_scan_chain.py --netlist $(BLOCK)/place/$(TOP).v --top $(TOP) --cells $(SCAN_KIT_MODELS) \
	    --chain 7 --mode $$mode --out $(SCAN_SELFTEST)/$$mode.v; \
	  if $(SCAN_TRACE) --netlist $(SCAN_SELFTEST)/$$mode.v > $(SCAN_SELFTEST)/$$mode.trace.log 2>&1; then \
	    echo "scan_chains passed the $$mode netlist"; exit 1; fi; \
	  grep -m 1 'FAIL' $(SCAN_SELFTEST)/$$mode.trace.log; \
	  if $(call scan_sim,$(SCAN_SELFTEST),$(SCAN_SELFTEST)/$$mode.v,$(SCAN_SELFTEST)/$$mode) > $(SCAN_SELFTEST)/$$mode.log 2>&1; then \
	    echo "the shift bench passed the $$mode netlist"; exit 1; fi; \
	  grep 'BENCH FAIL' $(SCAN_SELFTEST)/$$mode.log; \
	done
	sed -E '/CHAIN_INVERTS/ { s/\{0,/{X,/; s/\{1,/{0,/; s/\{X,/{1,/ }' $(SCAN_SIM_DIR)/place/scan_chains.svh \
	  > $(SCAN_SELFTEST)/polarity/scan_chains.svh
	! cmp -s $(SCAN_SIM_DIR)/place/scan_chains.svh $(SCAN_SELFTEST)/polarity/scan_chains.svh
	if $(call scan_sim,$(SCAN_SELFTEST)/polarity,$(BLOCK)/place/$(TOP).v,$(SCAN_SELFTEST)/polarity) > $(SCAN_SELFTEST)/polarity.log 2>&1; then \
	  echo "the shift bench passed chain 0 with the wrong polarity"; exit 1; fi
	grep 'BENCH FAIL' $(SCAN_SELFTEST)/polarity.log
	grep -q 'chain 0 returns the complement' $(SCAN_SELFTEST)/polarity.log
	if $(SCAN_TRACE) --netlist $(BLOCK)/place/$(TOP).v --clock clk_noc:0 > $(SCAN_SELFTEST)/clock.trace.log 2>&1; then \
	  echo "scan_chains passed a core chain held to clk_noc"; exit 1; fi
	grep -m 1 'should hold only' $(SCAN_SELFTEST)/clock.trace.log
	if $(SCAN_TRACE) --netlist $(BLOCK)/place/$(TOP).v --no-end '*' > $(SCAN_SELFTEST)/end.trace.log 2>&1; then \
	  echo "scan_chains passed a chain end that is barred"; exit 1; fi
	grep -m 1 'ends on synchronizer' $(SCAN_SELFTEST)/end.trace.log
	if $(SCAN_TRACE) --netlist $(SCAN_SELFTEST)/missing.v > /dev/null 2>&1; then \
	  echo "scan_chains passed a missing netlist"; exit 1; fi
	$(PYTHON) scripts/plant_macro_clock.py --netlist $(BLOCK)/place/$(TOP).v --top $(TOP) \
	  --instance u_hist_l1.u_bank2.u_mem --mode tie --out $(SCAN_SELFTEST)/macro_tie.v
	if $(SCAN_TRACE) --netlist $(SCAN_SELFTEST)/macro_tie.v > $(SCAN_SELFTEST)/macro_tie.trace.log 2>&1; then \
	  echo "scan_chains passed a macro clock pin tied low"; exit 1; fi
	grep -m 1 'u_hist_l1.u_bank2.u_mem pin clk is clocked by' $(SCAN_SELFTEST)/macro_tie.trace.log
	if $(call scan_sim,$(SCAN_SELFTEST),$(SCAN_SELFTEST)/macro_tie.v,$(SCAN_SELFTEST)/macro_tie) > $(SCAN_SELFTEST)/macro_tie.log 2>&1; then \
	  echo "the shift bench passed a macro clock pin tied low"; exit 1; fi
	grep 'BENCH FAIL: macro' $(SCAN_SELFTEST)/macro_tie.log
	test $$(grep -c 'BENCH FAIL: macro u_hist_l1.u_bank2.u_mem clock' $(SCAN_SELFTEST)/macro_tie.log) -eq $$(grep -c 'BENCH FAIL' $(SCAN_SELFTEST)/macro_tie.log)
	$(PYTHON) scripts/plant_macro_clock.py --netlist $(BLOCK)/place/$(TOP).v --top $(TOP) \
	  --instance u_norm.u_acc_b1_p1.u_mem --mode gate --out $(SCAN_SELFTEST)/macro_gate.v
	$(SCAN_TRACE) --netlist $(SCAN_SELFTEST)/macro_gate.v --include $(SCAN_SELFTEST)/macro_gate/scan_chains.svh \
	  > $(SCAN_SELFTEST)/macro_gate.trace.log
	diff <(grep -v '^//' $(SCAN_SELFTEST)/scan_chains.svh) <(grep -v '^//' $(SCAN_SELFTEST)/macro_gate/scan_chains.svh)
	if $(call scan_sim,$(SCAN_SELFTEST)/macro_gate,$(SCAN_SELFTEST)/macro_gate.v,$(SCAN_SELFTEST)/macro_gate) > $(SCAN_SELFTEST)/macro_gate.log 2>&1; then \
	  echo "the shift bench passed a macro clock gate whose test enable is tied low"; exit 1; fi
	grep 'BENCH FAIL: macro' $(SCAN_SELFTEST)/macro_gate.log
	test $$(grep -c 'BENCH FAIL: macro u_norm.u_acc_b1_p1.u_mem clock' $(SCAN_SELFTEST)/macro_gate.log) -eq $$(grep -c 'BENCH FAIL' $(SCAN_SELFTEST)/macro_gate.log)
	@echo "scan-shift-selftest: the bad inputs failed as they should"

# workload activity of a layout netlist, for the power estimate of a stage
POWER_CASES = $(if $(GRADE),+cases=$(ECO_SOURCE)/tests/cases)
POWER_BENCH = $(if $(GRADE),$(ECO_SOURCE)/tb/garret_npd_tb.sv,tb/garret_npd_tb.sv)
$(BLOCK)/power_%/workload.vcd: $(BLOCK)/%/$(TOP).v $(SCAN_SIM_CELLS)
	mkdir -p $(@D)
	$(SIM) sim --threads 1 --build-threads 2 --cache $(@D)/cache -nospecify -vcd $@ \
	  $(SCAN_KIT_MODELS) $(SCAN_SIM_CELLS) $(SCAN_SIM_MODELS) $< $(POWER_BENCH) --top garret_npd_tb \
	  +test=workload $(POWER_CASES) +period_ns=$(SIM_PERIOD) > $(@D)/workload.log 2>&1 || { tail -5 $(@D)/workload.log; exit 1; }
	grep -v '^- ' $(@D)/workload.log | tail -n 1 | grep -x 'BENCH PASS'

sim-clean:
	rm -rf $(SIM_DIR)/poppy $(SIM_DIR)/verilator $(SIM_DIR)/xcheck $(SIM_DIR)/random $(SIM_DIR)/cells

.PHONY: sim sim-eco-threshold sim-grade sim-low-power sim-compact sim-hist256 sim-macro-clock-shift sim-hist256-macro-clock-shift check-hist256-gate-mutants sim-xcheck-low-power sim-xcheck-compact sim-xcheck-hist256 check-gate-mutants check-gate-mutants-selftest sim-verilator sim-xcheck sim-xcheck-grade sim-random sim-clean scan-shift scan-shift-spares scan-shift-eco-threshold scan-shift-placed scan-shift-grade scan-shift-selftest
