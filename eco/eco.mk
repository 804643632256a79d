# release 1.2: THRESH writable in every carrier state, applied as patches to a
# copy of the frozen sources, which stay as they are
ECO_DIR := $(BUILD)/eco_threshold
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := $(sort $(wildcard eco/threshold_write/*.patch))
ECO_COPIED := rtl models tb model tests design.json
ECO_INPUTS := $(shell find $(filter-out design.json,$(ECO_COPIED)) -type f ! -path '*/__pycache__/*' | sort) design.json

.PHONY: eco-source eco-apply eco-sim eco-cases-check eco-model-test eco-selftest

# the patched copy with its cases, redone when a patch or a copied file changes
$(eval $(call stamp_rule,$(ECO_DIR)/source.sha256,$(ECO_PATCHES) $(ECO_INPUTS),fuzz=0))

# $(1) folder, $(2) patches: a copy of the sources with every patch applied exactly
define eco_apply
	rm -rf $(1)
	mkdir -p $(1)
	cp -r $(ECO_COPIED) $(1)/
	find $(1) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(2); do \
	  echo "applying $$patch"; \
	  patch -d $(1) -p1 --no-backup-if-mismatch --batch --forward --fuzz=0 < $$patch \
	    || { echo "eco-source: $$patch does not apply"; exit 1; }; \
	done
	if find $(1) -name '*.rej' -o -name '*.orig' | grep .; then exit 1; fi
endef

# one set of patches on a copy of its own, for trials
eco-apply:
	$(call eco_apply,$(ECO_APPLY_DIR),$(ECO_APPLY_PATCHES))

eco-source: $(ECO_SOURCE)/ready
$(ECO_SOURCE)/ready: $(ECO_DIR)/source.sha256
	rm -rf $(ECO_SOURCE)
	$(call eco_apply,$(ECO_DIR)/staging,$(ECO_PATCHES))
	$(PYTHON) $(ECO_DIR)/staging/tests/gen_cases.py
	mv $(ECO_DIR)/staging $(ECO_SOURCE)
	touch $@

# the patched generator against the cases it wrote, and the patched model's tests
eco-cases-check: $(ECO_SOURCE)/ready
	cd $(ECO_SOURCE) && $(PYTHON) tests/gen_cases.py --check

eco-model-test: $(ECO_SOURCE)/ready
	cd $(ECO_SOURCE) && $(PYTHON) -m unittest tests/test_model.py

# the patched bench's runs, as listed in the patched design.json, in Verilator
ECO_SIM_DIR := $(ECO_DIR)/verilator
ECO_SIM_BIN := $(ECO_SIM_DIR)/garret_npd_tb
ECO_SIM_SOURCES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES) $(SIM_MODELS)) $(SIM_CELLS) $(SIM_KIT)

$(ECO_SIM_BIN): $(ECO_SOURCE)/ready $(SIM_CELLS)
	@mkdir -p $(ECO_SIM_DIR)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --build-jobs $(THREADS) \
	  -Mdir $(ECO_SIM_DIR) --top-module garret_npd_tb -o garret_npd_tb \
	  $(ECO_SIM_SOURCES) $(ECO_SOURCE)/tb/garret_npd_tb.sv > $(ECO_SIM_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(ECO_SIM_DIR)/build.log; exit 1; }

eco-sim: $(ECO_SIM_BIN)
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(ECO_SOURCE)/design.json > $(ECO_SIM_DIR)/runs.txt
	@test $$(wc -l < $(ECO_SIM_DIR)/runs.txt) -le 12
	@status=0; total=0; \
	while IFS= read -r arguments; do \
	  name=$$(echo "$$arguments" | sed -e 's/ *+cases=[^ ]*//' -e 's/^+//' -e 's/ +/,/g'); \
	  log=$(ECO_SIM_DIR)/$$(echo "$$name" | tr '=,' '__').log; \
	  start=$$(date +%s%N); \
	  if $(ECO_SIM_BIN) +verilator+quiet $$arguments +period_ns=$(SIM_PERIOD) > $$log 2>&1; then code=0; else code=$$?; fi; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$((total + ms)); \
	  last=$$(grep -v '^- ' $$log | tail -n 1 || true); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf '%-32s pass %7d ms  %s\n' "$$name" $$ms "$$(grep -h -e 'THRESH value' -e 'late report' $$log | tr '\n' ' ')"; \
	  else \
	    printf '%-32s FAIL %7d ms  %s\n' "$$name" $$ms "$$(grep -h -m 1 'BENCH FAIL' $$log || tail -n 1 $$log)"; \
	    status=1; \
	  fi; \
	done < $(ECO_SIM_DIR)/runs.txt; \
	echo "eco-sim: $$total ms in all"; \
	exit $$status

# bad inputs: a patch whose context has moved, a stale case, and three expectations of the
# thresh case that the bench must refuse, a wrong report in a choice, a choice left open and
# late reports after a disable taken out
ECO_SELFTEST := $(ECO_DIR)/selftest
eco-selftest: $(ECO_SIM_BIN)
	rm -rf $(ECO_SELFTEST)
	mkdir -p $(ECO_SELFTEST)/patches
	sed '0,/^ /s/^ .*/ moved context line/' eco/threshold_write/rtl.patch > $(ECO_SELFTEST)/patches/rtl.patch
	! cmp -s eco/threshold_write/rtl.patch $(ECO_SELFTEST)/patches/rtl.patch
	if $(MAKE) --no-print-directory eco-apply ECO_APPLY_DIR=$(ECO_SELFTEST)/moved \
	  ECO_APPLY_PATCHES=$(ECO_SELFTEST)/patches/rtl.patch > $(ECO_SELFTEST)/moved.log 2>&1; then \
	  echo "eco-source applied a patch whose context has moved"; exit 1; fi
	grep -m 1 'FAILED' $(ECO_SELFTEST)/moved.log
	cp -r $(ECO_SOURCE) $(ECO_SELFTEST)/stale
	sed -i '3s/^4/5/' $(ECO_SELFTEST)/stale/tests/cases/thresh.exp
	! cmp -s $(ECO_SOURCE)/tests/cases/thresh.exp $(ECO_SELFTEST)/stale/tests/cases/thresh.exp
	if (cd $(ECO_SELFTEST)/stale && $(PYTHON) tests/gen_cases.py --check) > $(ECO_SELFTEST)/stale.log 2>&1; then \
	  echo "eco-cases-check passed a stale case"; exit 1; fi
	grep -m 1 'out of date: thresh.exp' $(ECO_SELFTEST)/stale.log
	for fault in report open late; do mkdir -p $(ECO_SELFTEST)/$$fault; cp $(ECO_SOURCE)/tests/cases/thresh.stim $(ECO_SELFTEST)/$$fault/; done
	awk '/^C80000000000000[12]$$/ { print; getline; sub(/.$$/, "0"); } { print }' $(ECO_SOURCE)/tests/cases/thresh.exp \
	  > $(ECO_SELFTEST)/report/thresh.exp
	grep -v '^C800000000000003$$' $(ECO_SOURCE)/tests/cases/thresh.exp > $(ECO_SELFTEST)/open/thresh.exp
	sed '/^C000000000000004$$/,/^C000000000000005$$/d' $(ECO_SOURCE)/tests/cases/thresh.exp > $(ECO_SELFTEST)/late/thresh.exp
	for fault in report open late; do \
	  ! cmp -s $(ECO_SOURCE)/tests/cases/thresh.exp $(ECO_SELFTEST)/$$fault/thresh.exp || exit 1; \
	  if $(ECO_SIM_BIN) +verilator+quiet +test=thresh +cases=$(ECO_SELFTEST)/$$fault +period_ns=$(SIM_PERIOD) \
	    > $(ECO_SELFTEST)/$$fault.log 2>&1 && grep -q '^BENCH PASS' $(ECO_SELFTEST)/$$fault.log; then \
	    echo "the bench passed the thresh case with a bad choice ($$fault)"; exit 1; fi; \
	  grep -m 1 'BENCH FAIL' $(ECO_SELFTEST)/$$fault.log; \
	done
	@echo "eco-selftest: every bad input failed as it should"
