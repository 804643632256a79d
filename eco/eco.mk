# release 1.2: THRESH writable in every carrier state, applied as patches to a
# copy of the frozen sources, which stay as they are
ECO_DIR := $(BUILD)/eco_threshold
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := $(sort $(wildcard eco/threshold_write/*.patch))
ECO_COPIED := rtl models tb model tests design.json
ECO_INPUTS := $(shell find $(filter-out design.json,$(ECO_COPIED)) -type f ! -path '*/__pycache__/*' | sort) design.json

.PHONY: eco-source eco-sim eco-cases-check eco-model-test eco-selftest

# the patched copy with its cases, redone when a patch or a copied file changes
$(eval $(call stamp_rule,$(ECO_DIR)/source.sha256,$(ECO_PATCHES) $(ECO_INPUTS),fuzz=0))

eco-source: $(ECO_SOURCE)/ready
$(ECO_SOURCE)/ready: $(ECO_DIR)/source.sha256
	rm -rf $(ECO_SOURCE) $(ECO_DIR)/staging
	mkdir -p $(ECO_DIR)/staging
	cp -r $(ECO_COPIED) $(ECO_DIR)/staging/
	find $(ECO_DIR)/staging -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_DIR)/staging -p1 --no-backup-if-mismatch --batch --forward --fuzz=0 < $$patch \
	    || { echo "eco-source: $$patch does not apply"; exit 1; }; \
	done
	if find $(ECO_DIR)/staging -name '*.rej' -o -name '*.orig' | grep .; then exit 1; fi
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
	    printf '%-32s pass %7d ms  %s\n' "$$name" $$ms "$$(grep -h 'THRESH value' $$log | tr '\n' ' ')"; \
	  else \
	    printf '%-32s FAIL %7d ms  %s\n' "$$name" $$ms "$$(grep -h -m 1 'BENCH FAIL' $$log || tail -n 1 $$log)"; \
	    status=1; \
	  fi; \
	done < $(ECO_SIM_DIR)/runs.txt; \
	echo "eco-sim: $$total ms in all"; \
	exit $$status
