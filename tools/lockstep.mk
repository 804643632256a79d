# lockstep check of garret_npd_hist256 against the compact level
# (hist256/lockstep/README.rst)
LOCKSTEP_TOP := hist256/lockstep/lockstep_top.sv
LOCKSTEP_DIR := $(SIM_DIR)/lockstep
LOCKSTEP_TIMEOUT := 600

# the set that lockstep-runs takes: the two source folders, the level's
# description, a fault patch for the level's copy, the work folder and a
# pattern of run names (all runs when empty)
LOCKSTEP_COMPACT := $(SIM_COMPACT_SOURCE)
LOCKSTEP_LEVEL := build/garret_npd_hist256/source
LOCKSTEP_DESIGN := hist256/design.json
LOCKSTEP_FAULT :=
LOCKSTEP_OUT := $(LOCKSTEP_DIR)/check
LOCKSTEP_ONLY :=
LOCKSTEP_PERIOD := $(SIM_PERIOD)

# release 1.2's macro models and the level's own
LOCKSTEP_MODELS := $(addprefix $(SIM_ECO_SOURCE)/,$(SIM_MODELS)) models/fakeram7_256x256.sv

# the compact copy, then the level's renamed copy with its package first
LOCKSTEP_SOURCES = $(addprefix $(LOCKSTEP_COMPACT)/,$(SIM_RTL)) $(LOCKSTEP_OUT)/level_rtl/npd_pkg.sv
LOCKSTEP_LIBRARY = $(LOCKSTEP_MODELS) $(SIM_CELLS) $(SIM_KIT) $(SIM_ECO_SOURCE)/tb/garret_npd_tb.sv $(LOCKSTEP_TOP)

.PHONY: check-lockstep check-lockstep-selftest lockstep-sources lockstep-runs

lockstep-sources: $(SIM_CELLS) $(SIM_ECO_SOURCE)/ready
	@$(MAKE) --no-print-directory GRADE=compact grade-source
	@$(MAKE) --no-print-directory GRADE=hist256 grade-source

check-lockstep: lockstep-sources
	@$(MAKE) --no-print-directory lockstep-runs

# The level's copy, with the fault if one is given, is renamed by a suffix so
# that both copies elaborate in one run.
lockstep-runs: $(SIM_CELLS)
	@rm -rf $(LOCKSTEP_OUT)
	@mkdir -p $(LOCKSTEP_OUT)/level_source $(LOCKSTEP_OUT)/level_rtl
	@test -d $(LOCKSTEP_COMPACT)/rtl || { echo "lockstep: no compact copy in $(LOCKSTEP_COMPACT)"; exit 1; }
	@test -d $(LOCKSTEP_LEVEL)/rtl || { echo "lockstep: no level copy in $(LOCKSTEP_LEVEL)"; exit 1; }
	@cp -r $(LOCKSTEP_LEVEL)/rtl $(LOCKSTEP_OUT)/level_source/
	@if [ -n "$(LOCKSTEP_FAULT)" ]; then \
	  patch -d $(LOCKSTEP_OUT)/level_source -p1 --no-backup-if-mismatch --batch --forward --fuzz=0 \
	    < "$(LOCKSTEP_FAULT)" > $(LOCKSTEP_OUT)/fault.log || { cat $(LOCKSTEP_OUT)/fault.log; \
	    echo "lockstep: $(LOCKSTEP_FAULT) does not apply"; exit 1; }; \
	  if diff -r -q $(LOCKSTEP_LEVEL)/rtl $(LOCKSTEP_OUT)/level_source/rtl > /dev/null; then \
	    echo "lockstep: $(LOCKSTEP_FAULT) changes nothing"; exit 1; fi; \
	  echo "lockstep: level copy with $(LOCKSTEP_FAULT)"; \
	fi
	@$(PYTHON) scripts/suffix_modules.py --suffix _level --out $(LOCKSTEP_OUT)/level_rtl \
	  $(LOCKSTEP_OUT)/level_source/rtl/*.sv > $(LOCKSTEP_OUT)/suffix.log
	@$(PYTHON) hist256/lockstep/lockstep_case.py --out $(LOCKSTEP_OUT)/cases
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(LOCKSTEP_DESIGN) > $(LOCKSTEP_OUT)/runs.txt
	@test -s $(LOCKSTEP_OUT)/runs.txt || { echo "lockstep: $(LOCKSTEP_DESIGN) lists no bench run"; exit 1; }
	@echo "+test=lockstep +cases=$(LOCKSTEP_OUT)/cases" >> $(LOCKSTEP_OUT)/runs.txt
	@while IFS= read -r arguments; do \
	  name=$$(echo "$$arguments" | sed -e 's/ *+cases=[^ ]*//' -e 's/^+//' -e 's/ +/,/g' -e 's/=/_/g'); \
	  if [ -n "$(LOCKSTEP_ONLY)" ] && ! echo "$$name" | grep -q -E '$(LOCKSTEP_ONLY)'; then continue; fi; \
	  echo "$$name $$arguments"; \
	done < $(LOCKSTEP_OUT)/runs.txt > $(LOCKSTEP_OUT)/jobs.txt
	@test -s $(LOCKSTEP_OUT)/jobs.txt || { echo "lockstep: no run from $(LOCKSTEP_DESIGN)"; exit 1; }
	@export LOCKSTEP_SOURCES="$(LOCKSTEP_SOURCES) $$(ls $(LOCKSTEP_OUT)/level_rtl/*.sv | grep -v /npd_pkg.sv)"; \
	lockstep_run() { \
	  name=$$1; shift; \
	  log=$(LOCKSTEP_OUT)/$$name.log; \
	  start=$$(date +%s%N); \
	  if timeout $(LOCKSTEP_TIMEOUT) $(SIM) sim --threads 1 --build-threads 1 $$LOCKSTEP_SOURCES $(LOCKSTEP_LIBRARY) \
	    --top lockstep_top "$$@" +period_ns=$(LOCKSTEP_PERIOD) > $$log 2>&1; then code=0; else code=$$?; fi; \
	  if [ $$code = 124 ]; then echo "lockstep: run timed out after $(LOCKSTEP_TIMEOUT) s" >> $$log; fi; \
	  echo "$$code $$(( ($$(date +%s%N) - start) / 1000000 ))" > $$log.status; \
	}; \
	export -f lockstep_run; \
	xargs -P $(THREADS) -L 1 bash -c 'lockstep_run "$$@"' lockstep_run < $(LOCKSTEP_OUT)/jobs.txt
	@$(PYTHON) scripts/lockstep_summary.py $(LOCKSTEP_OUT)/jobs.txt

# the same check on garret_npd_hist256_1ghz's copy, at the grade's period
.PHONY: check-lockstep-hist256-1ghz
check-lockstep-hist256-1ghz: lockstep-sources
	@$(MAKE) --no-print-directory GRADE=hist256_1ghz grade-source
	@$(MAKE) --no-print-directory lockstep-runs LOCKSTEP_LEVEL=$(SIM_HIST256_1GHZ_SOURCE) \
	  LOCKSTEP_DESIGN=hist256_1ghz/design.json LOCKSTEP_OUT=$(LOCKSTEP_DIR)/check_hist256_1ghz \
	  LOCKSTEP_PERIOD=$(SIM_GRADE_PERIOD)

# Bad inputs: each fault patch on the level's copy must fail the whole check
# with a mismatch, and broken results of a good run must fail the summary
# (a missing log, a run cut short, a failing bench, nothing compared and a
# pattern that no run holds).
LOCKSTEP_SELFTEST := $(LOCKSTEP_DIR)/selftest
LOCKSTEP_FAULTS := $(sort $(wildcard hist256/lockstep/*.patch))
LOCKSTEP_BROKEN := missing:"can't read" cut:'no lockstep result' bench:'BENCH FAIL' nothing:'nothing compared' \
  patterns:'no run holds: read at R\+3'

check-lockstep-selftest: lockstep-sources
	rm -rf $(LOCKSTEP_SELFTEST)
	mkdir -p $(LOCKSTEP_SELFTEST)
	test $(words $(LOCKSTEP_FAULTS)) -eq 2 || { echo "lockstep self-test: expected two fault patches"; exit 1; }
	for fault in $(LOCKSTEP_FAULTS); do \
	  name=$$(basename $$fault .patch); \
	  if $(MAKE) --no-print-directory lockstep-runs LOCKSTEP_FAULT=$$fault LOCKSTEP_OUT=$(LOCKSTEP_SELFTEST)/$$name \
	    > $(LOCKSTEP_SELFTEST)/$$name.log 2>&1; then \
	    cat $(LOCKSTEP_SELFTEST)/$$name.log; echo "check-lockstep passed the fault $$name"; exit 1; fi; \
	  grep -E '^lockstep: FAIL, [0-9]+ of [0-9]+ runs, [1-9][0-9]* mismatches' $(LOCKSTEP_SELFTEST)/$$name.log \
	    || { cat $(LOCKSTEP_SELFTEST)/$$name.log; echo "the fault $$name failed without a mismatch"; exit 1; }; \
	  grep -m 1 -E ' FAIL .* lockstep: mismatch at clk_(core|noc) cycle [0-9]+: ' $(LOCKSTEP_SELFTEST)/$$name.log; \
	done
	$(MAKE) --no-print-directory lockstep-runs LOCKSTEP_ONLY='^test_lockstep$$' LOCKSTEP_OUT=$(LOCKSTEP_SELFTEST)/good \
	  > $(LOCKSTEP_SELFTEST)/good.log 2>&1 || { cat $(LOCKSTEP_SELFTEST)/good.log; exit 1; }
	grep -E '^lockstep: PASS, 1 run, ' $(LOCKSTEP_SELFTEST)/good.log
	good=$(LOCKSTEP_SELFTEST)/good; \
	for case in $(LOCKSTEP_BROKEN); do \
	  name=$${case%%:*}; \
	  mkdir -p $(LOCKSTEP_SELFTEST)/$$name; \
	  cp $$good/jobs.txt $$good/test_lockstep.log $$good/test_lockstep.log.status $(LOCKSTEP_SELFTEST)/$$name/; \
	done; \
	rm $(LOCKSTEP_SELFTEST)/missing/test_lockstep.log; \
	sed -i '/^LOCKSTEP PASS: /d' $(LOCKSTEP_SELFTEST)/cut/test_lockstep.log; \
	sed -i 's/^BENCH PASS$$/BENCH FAIL: planted/' $(LOCKSTEP_SELFTEST)/bench/test_lockstep.log; \
	sed -i 's/^LOCKSTEP PASS: [0-9]* /LOCKSTEP PASS: 0 /' $(LOCKSTEP_SELFTEST)/nothing/test_lockstep.log; \
	sed -i 's/read_after_three=[0-9]*/read_after_three=0/' $(LOCKSTEP_SELFTEST)/patterns/test_lockstep.log; \
	for case in $(LOCKSTEP_BROKEN); do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  if cmp -s $$good/test_lockstep.log $(LOCKSTEP_SELFTEST)/$$name/test_lockstep.log; then \
	    echo "the $$name log equals the good one"; exit 1; fi; \
	  if $(PYTHON) scripts/lockstep_summary.py $(LOCKSTEP_SELFTEST)/$$name/jobs.txt > $(LOCKSTEP_SELFTEST)/$$name.log 2>&1; then \
	    cat $(LOCKSTEP_SELFTEST)/$$name.log; echo "the lockstep summary passed the $$name result"; exit 1; fi; \
	  grep -E -- "$$expected" $(LOCKSTEP_SELFTEST)/$$name.log \
	    || { cat $(LOCKSTEP_SELFTEST)/$$name.log; echo "the lockstep summary failed the $$name result for another reason"; exit 1; }; \
	done
	@echo "check-lockstep-selftest: both faults and every broken result failed as they should"
