# read-data rule of garret_npd_low_power (low_power/read_rule/README.rst)
READ_RULE_TOP := low_power/read_rule/read_rule_top.sv
READ_RULE_SEEDS := 1 2
READ_RULE_DIR := $(SIM_DIR)/read_rule
READ_RULE_LEVEL_SOURCE := build/garret_npd_low_power/source
READ_RULE_TIMEOUT := 600

# the set that read-rule-runs takes: two source folders, the macro models,
# the work folder and a pattern of run names (all runs when empty)
READ_RULE_RELEASE := $(SIM_ECO_SOURCE)
READ_RULE_LEVEL := $(READ_RULE_LEVEL_SOURCE)
READ_RULE_MODELS := $(addprefix $(SIM_ECO_SOURCE)/,$(SIM_MODELS))
READ_RULE_OUT := $(READ_RULE_DIR)/check
READ_RULE_ONLY :=

read_rule_sources = $(addprefix $(1)/,$(SIM_RTL)) $(READ_RULE_MODELS) $(SIM_CELLS) $(SIM_KIT) \
  $(SIM_ECO_SOURCE)/tb/garret_npd_tb.sv $(READ_RULE_TOP)

.PHONY: check-read-rule check-read-rule-selftest read-rule-sources read-rule-runs

read-rule-sources: $(SIM_CELLS) $(SIM_ECO_SOURCE)/ready
	@$(MAKE) --no-print-directory GRADE=low_power grade-source

check-read-rule: read-rule-sources
	@$(MAKE) --no-print-directory read-rule-runs

# Release 1.2's runs without poison also require its macros' output to be
# unknown after every edge without a read, which holds the top's idea of a
# fresh read to the macro model's own.
read-rule-runs: $(SIM_CELLS)
	@rm -rf $(READ_RULE_OUT)
	@mkdir -p $(READ_RULE_OUT)
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(SIM_ECO_SOURCE)/design.json > $(READ_RULE_OUT)/runs.txt
	@while IFS= read -r arguments; do \
	  name=$$(echo "$$arguments" | sed -e 's/ *+cases=[^ ]*//' -e 's/^+//' -e 's/ +/,/g' -e 's/=/_/g'); \
	  if [ -n "$(READ_RULE_ONLY)" ] && ! echo "$$name" | grep -q -E '$(READ_RULE_ONLY)'; then continue; fi; \
	  for variant in release_1_2 low_power; do \
	    for seed in 0 $(READ_RULE_SEEDS); do echo "$$variant $$seed $$name $$arguments"; done; \
	  done; \
	done < $(READ_RULE_OUT)/runs.txt > $(READ_RULE_OUT)/jobs.txt
	@test -s $(READ_RULE_OUT)/jobs.txt || { echo "read rule: no run from $(SIM_ECO_SOURCE)/design.json"; exit 1; }
	@export READ_RULE_SOURCES_release_1_2='$(call read_rule_sources,$(READ_RULE_RELEASE))' \
	  READ_RULE_SOURCES_low_power='$(call read_rule_sources,$(READ_RULE_LEVEL))'; \
	read_rule_run() { \
	  variant=$$1; seed=$$2; name=$$3; shift 3; \
	  sources=READ_RULE_SOURCES_$$variant; \
	  stale=; if [ $$variant = release_1_2 ] && [ $$seed = 0 ]; then stale=+stale_unknown; fi; \
	  log=$(READ_RULE_OUT)/$$variant-$$seed/$$name.log; \
	  mkdir -p $$(dirname $$log); \
	  start=$$(date +%s%N); \
	  if timeout $(READ_RULE_TIMEOUT) $(SIM) sim --threads 1 --build-threads 1 $${!sources} --top read_rule_top "$$@" \
	    +period_ns=$(SIM_PERIOD) +poison_seed=$$seed $$stale > $$log 2>&1; then code=0; else code=$$?; fi; \
	  if [ $$code = 124 ]; then echo "read rule: run timed out after $(READ_RULE_TIMEOUT) s" >> $$log; fi; \
	  echo "$$code $$(( ($$(date +%s%N) - start) / 1000000 ))" > $$log.status; \
	}; \
	export -f read_rule_run; \
	xargs -P $(THREADS) -L 1 bash -c 'read_rule_run "$$@"' read_rule_run < $(READ_RULE_OUT)/jobs.txt
	@status=0; \
	while read -r variant seed name arguments; do \
	  log=$(READ_RULE_OUT)/$$variant-$$seed/$$name.log; \
	  code=none; ms=0; read -r code ms < $$log.status || true; \
	  last=$$(grep -v -e '^- ' -e '^TRACE ' $$log | tail -n 1 || true); \
	  if [ "$$code" = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf '%-48s pass %7d ms\n' "$$variant seed $$seed $$name" $$ms; \
	  else \
	    printf '%-48s FAIL %7d ms  %s\n' "$$variant seed $$seed $$name" $$ms \
	      "$$(grep -h -m 1 -e 'BENCH FAIL' -e 'read rule: ' $$log || tail -n 1 $$log)"; \
	    status=1; \
	  fi; \
	done < $(READ_RULE_OUT)/jobs.txt; \
	for name in $$(cut -d ' ' -f 3 $(READ_RULE_OUT)/jobs.txt | uniq); do \
	  $(PYTHON) scripts/compare_read_trace.py --name $$name $(READ_RULE_OUT)/release_1_2-0/$$name.log \
	    $(foreach seed,$(READ_RULE_SEEDS),$(READ_RULE_OUT)/release_1_2-$(seed)/$$name.log) \
	    $(foreach seed,0 $(READ_RULE_SEEDS),$(READ_RULE_OUT)/low_power-$(seed)/$$name.log) || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "read rule: PASS, $$(wc -l < $(READ_RULE_OUT)/jobs.txt) runs"; \
	else echo "read rule: FAIL"; fi; \
	exit $$status

# bad inputs: a planted use of stale read data in the accumulator (in both
# RTLs), the level's RTL in the place of release 1.2's, whose macros hold
# their output, a macro model whose read returns the neighbouring row, and
# broken logs for the comparison
READ_RULE_SELFTEST := $(READ_RULE_DIR)/selftest
READ_RULE_COMPARE = $(PYTHON) scripts/compare_read_trace.py --name selftest $(1) $(2) > $(READ_RULE_SELFTEST)/$(3).log

check-read-rule-selftest: read-rule-sources
	rm -rf $(READ_RULE_SELFTEST)
	mkdir -p $(READ_RULE_SELFTEST)/planted_release $(READ_RULE_SELFTEST)/planted_level $(READ_RULE_SELFTEST)/models
	$(MAKE) --no-print-directory read-rule-runs READ_RULE_ONLY=workload READ_RULE_OUT=$(READ_RULE_SELFTEST)/good \
	  > $(READ_RULE_SELFTEST)/good.log 2>&1 || { cat $(READ_RULE_SELFTEST)/good.log; exit 1; }
	grep -x 'read rule: PASS, 6 runs' $(READ_RULE_SELFTEST)/good.log
	cp -r $(READ_RULE_RELEASE)/rtl $(READ_RULE_SELFTEST)/planted_release/
	cp -r $(READ_RULE_LEVEL)/rtl $(READ_RULE_SELFTEST)/planted_level/
	for copy in planted_release planted_level; do \
	  patch -d $(READ_RULE_SELFTEST)/$$copy -p1 --no-backup-if-mismatch --batch --forward --fuzz=0 \
	    < low_power/read_rule/planted_use.patch > /dev/null || { echo "the planted use does not apply to $$copy"; exit 1; }; \
	done
	if $(MAKE) --no-print-directory read-rule-runs READ_RULE_ONLY=workload READ_RULE_OUT=$(READ_RULE_SELFTEST)/planted \
	  READ_RULE_RELEASE=$(READ_RULE_SELFTEST)/planted_release READ_RULE_LEVEL=$(READ_RULE_SELFTEST)/planted_level \
	  > $(READ_RULE_SELFTEST)/planted.log 2>&1; then \
	  cat $(READ_RULE_SELFTEST)/planted.log; echo "the read-rule check passed a planted use"; exit 1; fi
	grep -E '^(release_1_2|low_power) seed' $(READ_RULE_SELFTEST)/planted.log
	grep -A 2 -E '^read rule test_workload: FAIL, .* differs from .* at trace line' $(READ_RULE_SELFTEST)/planted.log \
	  > $(READ_RULE_SELFTEST)/planted_differences.log
	grep -m 1 -E '^  expected: [0-9]+ u_norm\.u_acc_b[01]_p[01] ce 1 we 1 ' $(READ_RULE_SELFTEST)/planted_differences.log
	if $(MAKE) --no-print-directory read-rule-runs READ_RULE_ONLY=workload READ_RULE_OUT=$(READ_RULE_SELFTEST)/held \
	  READ_RULE_RELEASE=$(READ_RULE_LEVEL) > $(READ_RULE_SELFTEST)/held.log 2>&1; then \
	  cat $(READ_RULE_SELFTEST)/held.log; echo "the read-rule check took held macro output for release 1.2's"; exit 1; fi
	grep -m 1 -E '^release_1_2 seed 0 .* FAIL .* after an edge without a read, not unknown' $(READ_RULE_SELFTEST)/held.log
	sed 's/rd_out <= mem\[addr_in\];/rd_out <= mem[addr_in ^ 8'"'"'d1];/' $(SIM_ECO_SOURCE)/models/fakeram7_256x32.sv \
	  > $(READ_RULE_SELFTEST)/models/fakeram7_256x32.sv
	! cmp -s $(SIM_ECO_SOURCE)/models/fakeram7_256x32.sv $(READ_RULE_SELFTEST)/models/fakeram7_256x32.sv
	if $(MAKE) --no-print-directory read-rule-runs READ_RULE_ONLY=workload READ_RULE_OUT=$(READ_RULE_SELFTEST)/model \
	  READ_RULE_MODELS='$(SIM_ECO_SOURCE)/models/fakeram_256x128.sv $(READ_RULE_SELFTEST)/models/fakeram7_256x32.sv' \
	  > $(READ_RULE_SELFTEST)/model.log 2>&1; then \
	  cat $(READ_RULE_SELFTEST)/model.log; echo "the read-rule check passed a macro model that reads the wrong row"; exit 1; fi
	grep -m 1 -E '^release_1_2 seed 0 .* FAIL .* read rule: u_norm\.u_acc_b[01]_p[01] output at cycle [0-9]+ is [0-9a-fx]+, not row' \
	  $(READ_RULE_SELFTEST)/model.log
	good=$(READ_RULE_SELFTEST)/good/release_1_2-0/test_workload.log; \
	bad=$(READ_RULE_SELFTEST)/trace; \
	grep -v '^TRACE ' $$good > $$bad.empty.log; echo 'TRACE END 0 lines, poison seed 0' >> $$bad.empty.log; \
	grep -v '^TRACE END ' $$good > $$bad.short.log; \
	sed '0,/^TRACE [0-9]* u_norm\.u_acc_b0_p0 ce 1 we 1 /s/ [0-9a-f]*$$/ 00000000/' $$good > $$bad.changed.log; \
	sed '0,/^TRACE [0-9]* port /{/^TRACE [0-9]* port /d}' $$good > $$bad.lost.log; \
	if cmp -s $$good $$bad.changed.log || cmp -s $$good $$bad.lost.log; then echo "a broken log equals the good one"; exit 1; fi; \
	for case in missing empty short changed lost; do \
	  if $(call READ_RULE_COMPARE,$$good,$$bad.$$case.log,$$case); then \
	    echo "the trace comparison passed the $$case log"; exit 1; fi; \
	done; \
	grep -x "read rule selftest: FAIL, can't read $$bad.missing.log: No such file or directory" $(READ_RULE_SELFTEST)/missing.log; \
	grep -x "read rule selftest: FAIL, $$bad.empty.log: empty trace" $(READ_RULE_SELFTEST)/empty.log; \
	grep -x "read rule selftest: FAIL, $$bad.short.log: no trace end line, so the run was cut short" $(READ_RULE_SELFTEST)/short.log; \
	grep -E "^read rule selftest: FAIL, selftest/trace.changed.log differs from release_1_2-0/test_workload.log at trace line [0-9]+$$" \
	  $(READ_RULE_SELFTEST)/changed.log; \
	grep -E "^read rule selftest: FAIL, $$bad.lost.log: [0-9]+ trace lines, where the run counted [0-9]+$$" $(READ_RULE_SELFTEST)/lost.log
	@echo "check-read-rule-selftest: the good runs passed and every bad input failed"

# Sign-off's drawn mutant 93, u_norm.macro_ce[3] stuck at 1, survives the
# locked bench: it only clocks and reads accumulator u_acc_b1_p1 in every
# cycle. Its extra accesses must show in the trace against release 1.2's.
READ_RULE_SURVIVORS := $(READ_RULE_DIR)/survivors
.PHONY: check-read-rule-survivors
check-read-rule-survivors: read-rule-sources
	rm -rf $(READ_RULE_SURVIVORS)
	mkdir -p $(READ_RULE_SURVIVORS)/mutant_93
	cp -r $(READ_RULE_LEVEL)/rtl $(READ_RULE_SURVIVORS)/mutant_93/
	patch -d $(READ_RULE_SURVIVORS)/mutant_93 -p1 --no-backup-if-mismatch --batch --forward --fuzz=0 \
	  < low_power/read_rule/survivor_93.patch > /dev/null || { echo "mutant 93 does not apply"; exit 1; }
	if $(MAKE) --no-print-directory read-rule-runs READ_RULE_ONLY=workload READ_RULE_OUT=$(READ_RULE_SURVIVORS)/runs \
	  READ_RULE_LEVEL=$(READ_RULE_SURVIVORS)/mutant_93 > $(READ_RULE_SURVIVORS)/mutant_93.log 2>&1; then \
	  cat $(READ_RULE_SURVIVORS)/mutant_93.log; echo "the read-rule check passed mutant 93"; exit 1; fi
	grep -E '^low_power seed 0 .* pass ' $(READ_RULE_SURVIVORS)/mutant_93.log
	grep -A 2 -E '^read rule test_workload: FAIL, .*low_power-0/test_workload.log differs from .* at trace line' \
	  $(READ_RULE_SURVIVORS)/mutant_93.log | tee $(READ_RULE_SURVIVORS)/mutant_93_difference.log
	grep -q -E 'u_norm\.u_acc_b1_p1 ce 1 ' $(READ_RULE_SURVIVORS)/mutant_93_difference.log
	@echo "check-read-rule-survivors: mutant 93 passes the bench and fails the trace comparison"

# read-data rule of garret_npd_hist256 (hist256/read_rule/README.rst): the
# level's runs without poison and with each seed, against release 1.2's run
# without poison
HIST256_READ_RULE_TOP := hist256/read_rule/read_rule_top.sv
HIST256_READ_RULE_LEVEL := $(SIM_HIST256_SOURCE)
HIST256_READ_RULE_OUT := $(READ_RULE_DIR)/hist256
HIST256_READ_RULE_ONLY :=
HIST256_READ_RULE_RATES := $(READ_RULE_DIR)/hist256_enable_rates.txt

hist256_read_rule_release = $(addprefix $(SIM_ECO_SOURCE)/,$(SIM_RTL)) $(READ_RULE_MODELS) $(SIM_CELLS) $(SIM_KIT) \
  $(SIM_ECO_SOURCE)/tb/garret_npd_tb.sv $(HIST256_READ_RULE_TOP)
hist256_read_rule_level = +define+MERGED_HISTORY $(call hist256_sources,$(1)) \
  $(SIM_ECO_SOURCE)/tb/garret_npd_tb.sv $(HIST256_READ_RULE_TOP)

.PHONY: check-hist256-read-rule check-hist256-read-rule-selftest hist256-read-rule-runs

check-hist256-read-rule: $(SIM_CELLS) sim-hist256-source
	@$(MAKE) --no-print-directory hist256-read-rule-runs

hist256-read-rule-runs: $(SIM_CELLS)
	@rm -rf $(HIST256_READ_RULE_OUT)
	@mkdir -p $(HIST256_READ_RULE_OUT)
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(SIM_ECO_SOURCE)/design.json > $(HIST256_READ_RULE_OUT)/runs.txt
	@while IFS= read -r arguments; do \
	  name=$$(echo "$$arguments" | sed -e 's/ *+cases=[^ ]*//' -e 's/^+//' -e 's/ +/,/g' -e 's/=/_/g'); \
	  if [ -n "$(HIST256_READ_RULE_ONLY)" ] && ! echo "$$name" | grep -q -E '$(HIST256_READ_RULE_ONLY)'; then continue; fi; \
	  echo "release_1_2 0 $$name $$arguments"; \
	  for seed in 0 $(READ_RULE_SEEDS); do echo "hist256 $$seed $$name $$arguments"; done; \
	done < $(HIST256_READ_RULE_OUT)/runs.txt > $(HIST256_READ_RULE_OUT)/jobs.txt
	@test -s $(HIST256_READ_RULE_OUT)/jobs.txt || { echo "read rule hist256: no run from $(SIM_ECO_SOURCE)/design.json"; exit 1; }
	@export READ_RULE_SOURCES_release_1_2='$(hist256_read_rule_release)' \
	  READ_RULE_SOURCES_hist256='$(call hist256_read_rule_level,$(HIST256_READ_RULE_LEVEL))'; \
	read_rule_run() { \
	  variant=$$1; seed=$$2; name=$$3; shift 3; \
	  sources=READ_RULE_SOURCES_$$variant; \
	  stale=; if [ $$variant = release_1_2 ]; then stale=+stale_unknown; fi; \
	  log=$(HIST256_READ_RULE_OUT)/$$variant-$$seed/$$name.log; \
	  mkdir -p $$(dirname $$log); \
	  start=$$(date +%s%N); \
	  if timeout $(READ_RULE_TIMEOUT) $(SIM) sim --threads 1 --build-threads 1 $${!sources} --top read_rule_top "$$@" \
	    +period_ns=$(SIM_PERIOD) +poison_seed=$$seed $$stale > $$log 2>&1; then code=0; else code=$$?; fi; \
	  if [ $$code = 124 ]; then echo "read rule: run timed out after $(READ_RULE_TIMEOUT) s" >> $$log; fi; \
	  echo "$$code $$(( ($$(date +%s%N) - start) / 1000000 ))" > $$log.status; \
	}; \
	export -f read_rule_run; \
	xargs -P $(THREADS) -L 1 bash -c 'read_rule_run "$$@"' read_rule_run < $(HIST256_READ_RULE_OUT)/jobs.txt
	@status=0; \
	while read -r variant seed name arguments; do \
	  log=$(HIST256_READ_RULE_OUT)/$$variant-$$seed/$$name.log; \
	  code=none; ms=0; read -r code ms < $$log.status || true; \
	  last=$$(grep -v -e '^- ' -e '^TRACE ' -e '^ENABLE ' $$log | tail -n 1 || true); \
	  if [ "$$code" = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf '%-48s pass %7d ms\n' "$$variant seed $$seed $$name" $$ms; \
	  else \
	    printf '%-48s FAIL %7d ms  %s\n' "$$variant seed $$seed $$name" $$ms \
	      "$$(grep -h -m 1 -e 'BENCH FAIL' -e 'read rule: ' $$log || tail -n 1 $$log)"; \
	    status=1; \
	  fi; \
	done < $(HIST256_READ_RULE_OUT)/jobs.txt; \
	for name in $$(cut -d ' ' -f 3 $(HIST256_READ_RULE_OUT)/jobs.txt | uniq); do \
	  $(PYTHON) scripts/compare_read_trace.py --name $$name $(HIST256_READ_RULE_OUT)/hist256-0/$$name.log \
	    $(foreach seed,$(READ_RULE_SEEDS),$(HIST256_READ_RULE_OUT)/hist256-$(seed)/$$name.log) || status=1; \
	  rates=; if [ $$name = test_workload ]; then rates="--rates $(HIST256_READ_RULE_RATES)"; fi; \
	  $(PYTHON) scripts/compare_hist256_trace.py --name $$name $$rates $(HIST256_READ_RULE_OUT)/release_1_2-0/$$name.log \
	    $(HIST256_READ_RULE_OUT)/hist256-0/$$name.log || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "read rule hist256: PASS, $$(wc -l < $(HIST256_READ_RULE_OUT)/jobs.txt) runs"; \
	else echo "read rule hist256: FAIL"; fi; \
	exit $$status

# bad inputs: the level's history keeping an occupied lane's half from the
# macro output a cycle after its read, and broken level logs for the
# comparison with release 1.2
HIST256_READ_RULE_SELFTEST := $(READ_RULE_DIR)/hist256_selftest
HIST256_READ_RULE_COMPARE = $(PYTHON) scripts/compare_hist256_trace.py --name selftest $(1) $(2) \
  > $(HIST256_READ_RULE_SELFTEST)/$(3).log

check-hist256-read-rule-selftest: $(SIM_CELLS) sim-hist256-source
	rm -rf $(HIST256_READ_RULE_SELFTEST)
	mkdir -p $(HIST256_READ_RULE_SELFTEST)/late_read
	$(MAKE) --no-print-directory hist256-read-rule-runs HIST256_READ_RULE_ONLY=workload \
	  HIST256_READ_RULE_OUT=$(HIST256_READ_RULE_SELFTEST)/good HIST256_READ_RULE_RATES=$(HIST256_READ_RULE_SELFTEST)/rates.txt \
	  > $(HIST256_READ_RULE_SELFTEST)/good.log 2>&1 || { cat $(HIST256_READ_RULE_SELFTEST)/good.log; exit 1; }
	grep -x 'read rule hist256: PASS, 4 runs' $(HIST256_READ_RULE_SELFTEST)/good.log
	cp -r $(HIST256_READ_RULE_LEVEL)/rtl $(HIST256_READ_RULE_SELFTEST)/late_read/
	patch -d $(HIST256_READ_RULE_SELFTEST)/late_read -p1 --no-backup-if-mismatch --batch --forward --fuzz=0 \
	  < hist256/read_rule/late_read.patch > /dev/null || { echo "the late read does not apply"; exit 1; }
	if $(MAKE) --no-print-directory hist256-read-rule-runs HIST256_READ_RULE_ONLY=workload \
	  HIST256_READ_RULE_OUT=$(HIST256_READ_RULE_SELFTEST)/planted HIST256_READ_RULE_LEVEL=$(HIST256_READ_RULE_SELFTEST)/late_read \
	  HIST256_READ_RULE_RATES=$(HIST256_READ_RULE_SELFTEST)/planted_rates.txt > $(HIST256_READ_RULE_SELFTEST)/planted.log 2>&1; then \
	  cat $(HIST256_READ_RULE_SELFTEST)/planted.log; echo "the read-rule check passed the late read"; exit 1; fi
	grep -E '^(release_1_2|hist256) seed' $(HIST256_READ_RULE_SELFTEST)/planted.log
	grep -A 2 -E '^read rule test_workload: FAIL, hist256-[12]/test_workload.log differs from hist256-0/test_workload.log' \
	  $(HIST256_READ_RULE_SELFTEST)/planted.log > $(HIST256_READ_RULE_SELFTEST)/planted_differences.log
	grep -m 1 -E '^  expected: [0-9]+ u_hist\.u_bank[0-3] ce 1 we 1 ' $(HIST256_READ_RULE_SELFTEST)/planted_differences.log
	release=$(HIST256_READ_RULE_SELFTEST)/good/release_1_2-0/test_workload.log; \
	good=$(HIST256_READ_RULE_SELFTEST)/good/hist256-0/test_workload.log; \
	bad=$(HIST256_READ_RULE_SELFTEST)/level; \
	grep -v '^TRACE END ' $$good > $$bad.short.log; \
	awk '!done && / u_hist\.u_bank2 ce 1 we 1 [0-9a-f]+ [0-9a-f]+$$/ { $$NF = (substr($$NF, 1, 1) == "0" ? "1" : "0") substr($$NF, 2); done = 1 } 1' \
	  $$good > $$bad.half.log; \
	awk '!done && / u_hist\.u_bank1 read / { done = 1; next } 1' $$good | \
	  awk '/^TRACE END / { $$3 = $$3 - 1 } 1' > $$bad.lost.log; \
	awk '!done && / u_norm\.u_acc_b0_p1 ce 1 we 1 / { $$NF = ($$NF == "ffffffff" ? "00000000" : "ffffffff"); done = 1 } 1' \
	  $$good > $$bad.accumulator.log; \
	for case in half lost accumulator; do \
	  if cmp -s $$good $$bad.$$case.log; then echo "the $$case log equals the good one"; exit 1; fi; \
	done; \
	for case in missing short half lost accumulator; do \
	  if $(call HIST256_READ_RULE_COMPARE,$$release,$$bad.$$case.log,$$case); then \
	    echo "the comparison with release 1.2 passed the $$case log"; exit 1; fi; \
	done; \
	grep -x "read rule hist256 selftest: FAIL, can't read $$bad.missing.log: No such file or directory" $(HIST256_READ_RULE_SELFTEST)/missing.log; \
	grep -x "read rule hist256 selftest: FAIL, $$bad.short.log: no trace end line, so the run was cut short" $(HIST256_READ_RULE_SELFTEST)/short.log; \
	grep -E "^read rule hist256 selftest: FAIL, history cycle [0-9]+ bank 2: the level writes lane 1's half of row" $(HIST256_READ_RULE_SELFTEST)/half.log; \
	grep -E "^read rule hist256 selftest: FAIL, history cycle [0-9]+ bank 1: release 1.2 lane 0 reads, the level has no access" $(HIST256_READ_RULE_SELFTEST)/lost.log; \
	grep -x "read rule hist256 selftest: FAIL, reports and accumulator accesses differ at line [0-9]*" $(HIST256_READ_RULE_SELFTEST)/accumulator.log
	@echo "check-hist256-read-rule-selftest: the good runs passed and every bad input failed"

# Sign-off's drawn mutant 95 of garret_npd_hist256 is release 1.4's level's
# mutant 93, u_norm.macro_ce[3] stuck at 1. The bench passes it, and the
# level's trace of accumulator accesses must differ from release 1.2's.
HIST256_READ_RULE_SURVIVORS := $(READ_RULE_DIR)/hist256_survivors
.PHONY: check-hist256-read-rule-survivors
check-hist256-read-rule-survivors: $(SIM_CELLS) sim-hist256-source
	rm -rf $(HIST256_READ_RULE_SURVIVORS)
	mkdir -p $(HIST256_READ_RULE_SURVIVORS)/mutant_95
	cp -r $(SIM_HIST256_SOURCE)/rtl $(HIST256_READ_RULE_SURVIVORS)/mutant_95/
	patch -d $(HIST256_READ_RULE_SURVIVORS)/mutant_95 -p1 --no-backup-if-mismatch --batch --forward --fuzz=0 \
	  < low_power/read_rule/survivor_93.patch > /dev/null || { echo "mutant 95 does not apply"; exit 1; }
	if $(MAKE) --no-print-directory hist256-read-rule-runs HIST256_READ_RULE_ONLY=workload \
	  HIST256_READ_RULE_OUT=$(HIST256_READ_RULE_SURVIVORS)/runs HIST256_READ_RULE_RATES=$(HIST256_READ_RULE_SURVIVORS)/rates.txt \
	  HIST256_READ_RULE_LEVEL=$(HIST256_READ_RULE_SURVIVORS)/mutant_95 > $(HIST256_READ_RULE_SURVIVORS)/mutant_95.log 2>&1; then \
	  cat $(HIST256_READ_RULE_SURVIVORS)/mutant_95.log; echo "the read-rule check passed mutant 95"; exit 1; fi
	grep -E '^hist256 seed 0 test_workload +pass ' $(HIST256_READ_RULE_SURVIVORS)/mutant_95.log
	grep -A 2 -E '^read rule hist256 test_workload: FAIL, reports and accumulator accesses differ at line' \
	  $(HIST256_READ_RULE_SURVIVORS)/mutant_95.log | tee $(HIST256_READ_RULE_SURVIVORS)/mutant_95_difference.log
	grep -q -E 'level: +[0-9]+ u_norm\.u_acc_b1_p1 ce 1 ' $(HIST256_READ_RULE_SURVIVORS)/mutant_95_difference.log
	@echo "check-hist256-read-rule-survivors: mutant 95 passes the bench and fails the trace comparison"
