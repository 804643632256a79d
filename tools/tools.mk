# synthesis, place and route, simulation and equivalence
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

PNR_FLAGS = -no_init -no_splash -exit -threads $(THREADS)

# synthesis
SYNTH_EFFORT ?= medium
SYNTH_SDC_DIR := /opt/signoff
SYNTH_SETTINGS = $(shell $(SYNTH) --version 2>/dev/null) effort=$(SYNTH_EFFORT)

# $(1) output folder, $(2) sources, $(3) constraints, $(4) parameters as NAME=VALUE
define synth_run
	mkdir -p $(1)
	env TECH_SETUP=$(TECH)/setup.tcl SYNTH_TOP=$(TOP) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) \
	  SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) SYNTH_PARAMETERS="$(4)" SYNTH_KEEP_INSTANCES="$(KEEP_INSTANCES)" SYNTH_THREADS=$(THREADS) \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) $(SYNTH) --run-record $(1)/run.json tools/synth.tcl $(1) > $(1)/synth.log 2>&1 \
	  || { tail -20 $(1)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(1)/synth.log
endef

# reference without some outputs, for a netlist whose scan chains are stitched
# $(1) output folder, $(2) sources, $(3) parameters, $(4) ports to drop
define reference_run
	mkdir -p $(1)
	$(SYNTH) ref --top $(TOP) $(foreach port,$(4),--remove-port $(port)) --findings $(1)/findings.txt \
	  --blackbox fakeram_256x128 --blackbox fakeram7_256x256 --blackbox fakeram7_256x32 \
	  $$(grep -v '^#' $(TECH)/lib_SS.list | sed 's/^/--lib /') \
	  $(foreach setting,$(3),-G $(setting)) \
	  -o $(1)/$(TOP).ref.v $(2) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
endef

# equivalence of a netlist with the reference, run in a real folder below build/
# an x that the reference findings name may take any value in the netlist
# $(1) work folder, $(2) reference folder, $(3) netlist, $(4) hints folder, $(5) held inputs as "name: value, .."
EQUIV_WALL_S ?= 3600
comma := ,
space := $(subst ,, )
define equiv_run
	rm -rf $(1)
	mkdir -p $(1)/in
	cp $(2)/$(TOP).ref.v $(2)/$(TOP).ref.v.boxes $(1)/in/
	cp $(3) $(1)/in/$(TOP).v
	cp -r $(4) $(1)/in/hints
	{ echo "input_paths:"; \
	  echo "  - ['in/$(TOP).ref.v', 'in/$(TOP).ref.v.boxes']"; \
	  echo "  - ['in/$(TOP).v', 'in/$(TOP).ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$$(grep -v -e '^#' $(TECH)/lib_SS.list | xargs realpath | sed "s/.*/'&'/" | paste -sd,)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(2)/findings.txt && echo dont_care || echo free)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(CLOCKS),'$(clock)'))]"; \
	  echo "control_rule: off"; \
	  $(if $(5),echo "constants: {$(5)}";) \
	  echo "hints: ['in/hints']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	grep -E 'Verdict' $(1)/run.log
endef

# two netlists of one layout compared register by register, paired by name:
# $(1) work folder, $(2) golden netlist, $(3) candidate netlist, $(4) macro
# boxes, $(5) held inputs as "name: value, .."
define equiv_pair_run
	rm -rf $(1)
	mkdir -p $(1)/in
	cp $(2) $(1)/in/golden.v
	cp $(3) $(1)/in/candidate.v
	cp $(4) $(1)/in/boxes.v
	{ echo "input_paths:"; \
	  echo "  - ['in/golden.v', 'in/boxes.v']"; \
	  echo "  - ['in/candidate.v', 'in/boxes.v']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$$(grep -v -e '^#' $(TECH)/lib_SS.list | xargs realpath | sed "s/.*/'&'/" | paste -sd,)]"; \
	  echo "registers: paired"; \
	  echo "golden_x: free"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(CLOCKS),'$(clock)'))]"; \
	  echo "control_rule: off"; \
	  $(if $(5),echo "constants: {$(5)}";) \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	grep -E 'Verdict' $(1)/run.log
endef
EQUIV_POINTS = $(PYTHON) tools/equiv_points.py
