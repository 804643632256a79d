FLOW_HOME ?= /opt/orfs/flow
PD_SDC := $(SYNTH_DIR)/$(TOP).sdc
PD_LOGS := $(BLOCK)/logs
PD_REPORTS := $(BLOCK)/reports
PD_HOOKS := $(wildcard tools/pnr_hooks.tcl)
PD_COMMON := flow/setup.tcl $(PD_HOOKS) $(PD_CONFIG_EXTRA)

# a stage's settings are the lines of flow/config.tcl and the level's files in
# its groups
PD_SETTINGS_FILES ?= $(PD_CONFIG_EXTRA)
pd_open := (
pd_settings = $(shell grep -hE '^set ($(subst $(space),|,$(1)))\$(pd_open)' flow/config.tcl $(PD_SETTINGS_FILES))
PD_PICTURE_WIDTH ?= 800

.PHONY: floorplan pdn place cts route eco final spares final-spares eco-threshold final-eco-threshold check-spares-eco-threshold check-spares-eco-threshold-selftest check-spares check-spares-selftest spares-near picture check-floorplan check-floorplan-selftest check-scan-chains \
  clock-report clock-report-selftest

# $(1) stage; the stage script reads the previous database and writes its own
define pnr_run
	mkdir -p $(PD_LOGS)
	env PD_TECH_SETUP=$(TECH)/setup.tcl PD_PLATFORM=$(FLOW_HOME)/platforms/asap7 \
	  PD_NETLIST=$(NETLIST) PD_SDC=$(PD_SDC) PD_RESULTS=$(BLOCK) PD_REPORTS=$(PD_REPORTS) \
	  PD_THREADS=$(THREADS) PD_HOOKS=$(PD_HOOKS) PD_SPARE_PLAN=$(SPARE_PLAN) \
	  PD_CONFIG_EXTRA=$(PD_CONFIG_EXTRA) PD_PIN_DEF=$(PD_PIN_DEF) \
	  $(PNR) $(PNR_FLAGS) flow/$(1).tcl > $(PD_LOGS)/$(1).log 2>&1 \
	  || { tail -30 $(PD_LOGS)/$(1).log; exit 1; }
endef

# floorplan, with the scan flops swapped in
floorplan: $(BLOCK)/floorplan.odb
$(eval $(call stamp_rule,$(BLOCK)/floorplan.sha256,$(TECH)/stamp $(NETLIST) $(PD_SDC) $(PD_COMMON) $(PD_PIN_DEF) flow/floorplan.tcl flow/pockets.tcl flow/scan.tcl,$(THREADS) $(call pd_settings,fp scan cts)))
$(BLOCK)/floorplan.odb: $(BLOCK)/floorplan.sha256
	$(call pnr_run,floorplan)
$(BLOCK)/floorplan.def: $(BLOCK)/floorplan.odb

# power grid
pdn: $(BLOCK)/pdn.odb
$(eval $(call stamp_rule,$(BLOCK)/pdn.sha256,$(BLOCK)/floorplan.odb $(PD_COMMON) flow/pdn.tcl,$(THREADS) $(call pd_settings,pdn)))
$(BLOCK)/pdn.odb: $(BLOCK)/pdn.sha256
	$(call pnr_run,pdn)
$(BLOCK)/pdn.def: $(BLOCK)/pdn.odb

# placement, with the scan chains stitched after global placement
place: $(BLOCK)/place.odb
$(eval $(call stamp_rule,$(BLOCK)/place.sha256,$(BLOCK)/pdn.odb $(PD_COMMON) flow/place.tcl flow/scan.tcl flow/report.tcl,$(THREADS) $(call pd_settings,fp scan place route)))
$(BLOCK)/place.odb: $(BLOCK)/place.sha256
	$(call pnr_run,place)
	cat $(PD_REPORTS)/place_summary.txt
$(BLOCK)/place.def $(BLOCK)/place/$(TOP).v: $(BLOCK)/place.odb

# clock tree
cts: $(BLOCK)/cts.odb
$(eval $(call stamp_rule,$(BLOCK)/cts.sha256,$(BLOCK)/place.odb $(PD_COMMON) flow/cts.tcl flow/pockets.tcl flow/report.tcl,$(THREADS) $(call pd_settings,fp cts route)))
$(BLOCK)/cts.odb: $(BLOCK)/cts.sha256
	$(call pnr_run,cts)
	cat $(PD_REPORTS)/cts_summary.txt
$(BLOCK)/cts.def: $(BLOCK)/cts.odb

# routing
route: $(BLOCK)/route.odb
$(eval $(call stamp_rule,$(BLOCK)/route.sha256,$(BLOCK)/cts.odb $(PD_COMMON) flow/route.tcl flow/report.tcl,$(THREADS) $(call pd_settings,fp route)))
$(BLOCK)/route.odb: $(BLOCK)/route.sha256
	$(call pnr_run,route)
	cat $(PD_REPORTS)/route_summary.txt
$(BLOCK)/route.def $(BLOCK)/route/$(TOP).v: $(BLOCK)/route.odb

# engineering change on the routed layout
eco: $(BLOCK)/eco.odb
$(eval $(call stamp_rule,$(BLOCK)/eco.sha256,$(BLOCK)/route.odb $(PD_COMMON) flow/eco.tcl flow/report.tcl,$(THREADS) $(call pd_settings,fp route eco)))
$(BLOCK)/eco.odb: $(BLOCK)/eco.sha256
	$(call pnr_run,eco)
	cat $(PD_REPORTS)/eco_summary.txt
$(BLOCK)/eco.def $(BLOCK)/eco/$(TOP).v: $(BLOCK)/eco.odb

# hand-off layout for sign-off
final: $(BLOCK)/final/$(TOP).def $(BLOCK)/final/$(TOP).gds
$(BLOCK)/final/$(TOP).def: $(BLOCK)/eco.odb
	mkdir -p $(@D)
	cp $(BLOCK)/eco.def $@
$(BLOCK)/final/$(TOP).gds: $(BLOCK)/final/$(TOP).def scripts/def_to_gds.py
	env GDS_TECH=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt GDS_LEFS="$$(grep -v '^#' $(TECH)/lef.list | xargs)" \
	  GDS_CELLS="$$(grep -v '^#' $(TECH)/gds.list | xargs)" GDS_DEF=$< GDS_OUT=$@ GDS_TOP=$(TOP) \
	  klayout -zz -r scripts/def_to_gds.py > $(PD_LOGS)/gds.log 2>&1 || { tail -20 $(PD_LOGS)/gds.log; exit 1; }
	tail -1 $(PD_LOGS)/gds.log

# spare cells, added to the signed-off layout as a base-layer change that
# leaves every cell of it in place
SPARE_DIR := $(BLOCK)/spares
SPARE_PLAN := $(SPARE_DIR)/plan.txt
SPARE_FINAL := $(BLOCK)/spares_final
SPARES = $(PYTHON) scripts/spares.py
$(eval $(call stamp_rule,$(SPARE_DIR)/plan.sha256,$(TECH)/stamp $(BLOCK)/eco.def scripts/spares.py scripts/check_floorplan.py,$(call pd_settings,spare)))
$(SPARE_PLAN): $(SPARE_DIR)/plan.sha256
	$(SPARES) plan $(BLOCK)/eco.def --tech-setup $(TECH)/setup.mk --config flow/config.tcl \
	  --physical $(TECH)/physical.txt -o $@

spares: $(BLOCK)/spares.odb
$(eval $(call stamp_rule,$(BLOCK)/spares.sha256,$(BLOCK)/eco.odb $(BLOCK)/eco.spef $(SPARE_PLAN) $(PD_COMMON) flow/spares.tcl flow/report.tcl,$(THREADS) $(call pd_settings,fp route spare)))
$(BLOCK)/spares.odb: $(BLOCK)/spares.sha256
	$(call pnr_run,spares)
	cat $(PD_REPORTS)/spares_summary.txt
$(BLOCK)/spares.def $(BLOCK)/spares/$(TOP).v $(BLOCK)/spares.spef: $(BLOCK)/spares.odb

final-spares: $(SPARE_FINAL)/$(TOP).def $(SPARE_FINAL)/$(TOP).gds
$(SPARE_FINAL)/$(TOP).def: $(BLOCK)/spares.odb
	mkdir -p $(@D)
	cp $(BLOCK)/spares.def $@
$(SPARE_FINAL)/$(TOP).gds: $(SPARE_FINAL)/$(TOP).def scripts/def_to_gds.py
	env GDS_TECH=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt GDS_LEFS="$$(grep -v '^#' $(TECH)/lef.list | xargs)" \
	  GDS_CELLS="$$(grep -v '^#' $(TECH)/gds.list | xargs)" GDS_DEF=$< GDS_OUT=$@ GDS_TOP=$(TOP) \
	  klayout -zz -r scripts/def_to_gds.py > $(PD_LOGS)/gds_spares.log 2>&1 || { tail -20 $(PD_LOGS)/gds_spares.log; exit 1; }
	tail -1 $(PD_LOGS)/gds_spares.log

# release 1.2: threshold writes to enabled carriers, a metal-only change on
# the layout with spares that rewires spare cells and moves no cell
ECO_THRESHOLD_FINAL := $(BLOCK)/eco_threshold_final
eco-threshold: $(BLOCK)/eco_threshold.odb
$(eval $(call stamp_rule,$(BLOCK)/eco_threshold.sha256,$(BLOCK)/spares.odb $(BLOCK)/spares.spef $(PD_COMMON) flow/eco_threshold.tcl flow/report.tcl,$(THREADS) $(call pd_settings,fp route)))
$(BLOCK)/eco_threshold.odb: $(BLOCK)/eco_threshold.sha256
	$(call pnr_run,eco_threshold)
	cat $(PD_REPORTS)/eco_threshold_summary.txt
$(BLOCK)/eco_threshold.def $(BLOCK)/eco_threshold/$(TOP).v $(BLOCK)/eco_threshold.spef: $(BLOCK)/eco_threshold.odb

final-eco-threshold: $(ECO_THRESHOLD_FINAL)/$(TOP).def $(ECO_THRESHOLD_FINAL)/$(TOP).gds
$(ECO_THRESHOLD_FINAL)/$(TOP).def: $(BLOCK)/eco_threshold.odb
	mkdir -p $(@D)
	cp $(BLOCK)/eco_threshold.def $@
$(ECO_THRESHOLD_FINAL)/$(TOP).gds: $(ECO_THRESHOLD_FINAL)/$(TOP).def scripts/def_to_gds.py
	env GDS_TECH=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt GDS_LEFS="$$(grep -v '^#' $(TECH)/lef.list | xargs)" \
	  GDS_CELLS="$$(grep -v '^#' $(TECH)/gds.list | xargs)" GDS_DEF=$< GDS_OUT=$@ GDS_TOP=$(TOP) \
	  klayout -zz -r scripts/def_to_gds.py > $(PD_LOGS)/gds_eco_threshold.log 2>&1 || { tail -20 $(PD_LOGS)/gds_eco_threshold.log; exit 1; }
	tail -1 $(PD_LOGS)/gds_eco_threshold.log

# the spares against their plan, the keep-out, the pockets and their reach
SPARE_CHECK = $(SPARES) check --tech-setup $(TECH)/setup.mk --config flow/config.tcl --physical $(TECH)/physical.txt \
  --plan $(SPARE_PLAN)
check-spares: $(SPARE_FINAL)/$(TOP).def
	$(SPARE_CHECK) $< | tee $(PD_REPORTS)/spares_check.txt

# the check must fail on a spare moved into the keep-out and on a spare input
# taken off its tie
check-spares-selftest: $(SPARE_FINAL)/$(TOP).def
	mkdir -p $(BLOCK)/selftest
	$(PYTHON) scripts/plant_keepout_cell.py --name 'spare_*' $< $(BLOCK)/selftest/spare_keepout.def
	if $(SPARE_CHECK) $(BLOCK)/selftest/spare_keepout.def > $(BLOCK)/selftest/spare_keepout.log 2>&1; then \
	  cat $(BLOCK)/selftest/spare_keepout.log; echo "the spare check passed a spare in the keep-out"; exit 1; fi
	grep "FAIL no spare in the keep-out" $(BLOCK)/selftest/spare_keepout.log
	sed -E '0,/\( (spare_[0-9]+_nand2x1_0) A \)/s//( \1 B )/' $< > $(BLOCK)/selftest/spare_untied.def
	if $(SPARE_CHECK) $(BLOCK)/selftest/spare_untied.def > $(BLOCK)/selftest/spare_untied.log 2>&1; then \
	  cat $(BLOCK)/selftest/spare_untied.log; echo "the spare check passed an untied spare input"; exit 1; fi
	grep "FAIL every spare input is on its cluster's tie cell" $(BLOCK)/selftest/spare_untied.log
	@echo "check-spares-selftest: the bad inputs failed as they should"

# the spares on the layout of release 1.2, with those that its change took
ECO_THRESHOLD_EDITS := $(PD_REPORTS)/eco_threshold_edits.txt
check-spares-eco-threshold: $(ECO_THRESHOLD_FINAL)/$(TOP).def
	$(SPARE_CHECK) --used $(ECO_THRESHOLD_EDITS) $< | tee $(PD_REPORTS)/spares_check_eco_threshold.txt

# the check must fail on the change's spares when they are not declared used,
# and on a used spare that is tied again
check-spares-eco-threshold-selftest: $(ECO_THRESHOLD_FINAL)/$(TOP).def
	mkdir -p $(BLOCK)/selftest
	if $(SPARE_CHECK) $< > $(BLOCK)/selftest/spare_undeclared.log 2>&1; then \
	  cat $(BLOCK)/selftest/spare_undeclared.log; echo "the spare check passed used spares that were not declared"; exit 1; fi
	grep "FAIL every spare input is on its cluster's tie cell" $(BLOCK)/selftest/spare_undeclared.log
	spare=$$(awk '$$1 ~ /^spare_.*\/Y$$/ { sub("/Y", "", $$1); print $$1; exit }' $(ECO_THRESHOLD_EDITS)); \
	  sed -E "s/\( $$spare Y \)//" $< > $(BLOCK)/selftest/spare_unwired.def; \
	  if $(SPARE_CHECK) --used $(ECO_THRESHOLD_EDITS) $(BLOCK)/selftest/spare_unwired.def > $(BLOCK)/selftest/spare_unwired.log 2>&1; then \
	    cat $(BLOCK)/selftest/spare_unwired.log; echo "the spare check passed a used spare whose output drives nothing"; exit 1; fi
	grep "FAIL every pin of a used spare is on a net of the change" $(BLOCK)/selftest/spare_unwired.log
	@echo "check-spares-eco-threshold-selftest: the bad inputs failed as they should"

# spares nearest an instance (INST=name) or a place (AT="x y" in um), with
# their free pins, for a metal-only fix
SPARE_COUNT ?= 10
spares-near: $(SPARE_FINAL)/$(TOP).def
	$(SPARES) near $< --tech-setup $(TECH)/setup.mk --count $(SPARE_COUNT) \
	  $(if $(INST),--inst '$(INST)',$(if $(AT),--at $(AT),$(error give INST=name or AT="x y"))) \
	  $(if $(CELL),--master '$(CELL)')

# layout picture, spares marked and those of the release 1.2 change apart
picture: $(BLOCK)/eco_threshold.png
$(BLOCK)/eco_threshold.png: PICTURE_USED = $(PD_REPORTS)/eco_threshold_edits.txt
$(BLOCK)/%.png: $(BLOCK)/%.def scripts/layout_picture.py
	env PICTURE_LEFS="$$(grep -v '^#' $(TECH)/lef.list | xargs)" PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_USED=$(PICTURE_USED) PICTURE_GATES='$(PICTURE_GATES)' \
	  PICTURE_WIDTH=$(PD_PICTURE_WIDTH) klayout -zz -r scripts/layout_picture.py > $(PD_LOGS)/picture_$*.log 2>&1 \
	  || { tail -20 $(PD_LOGS)/picture_$*.log; exit 1; }
	@test -s $@ && echo "picture: $@ ($$(stat -c %s $@) bytes)"

# clock trees of the hand-off layout, held to the insertion and skew targets at SS
CLOCK_STAGE ?= eco_threshold
CLOCK_CORNERS ?= SS TT FF
CLOCK_INSERTION_LIMIT_PS ?= 350
CLOCK_SKEW_LIMIT_PS ?= 30
# $(1) report file, $(2) stage, $(3) corners, $(4) insertion limit, $(5) skew limit
define clock_report_run
env PD_TECH_SETUP=$(TECH)/setup.tcl PD_PLATFORM=$(FLOW_HOME)/platforms/asap7 \
  PD_NETLIST=$(NETLIST) PD_SDC=$(PD_SDC) PD_RESULTS=$(BLOCK) PD_REPORTS=$(PD_REPORTS) \
  PD_THREADS=$(THREADS) PD_HOOKS=$(PD_HOOKS) CLOCK_REPORT=$(1) CLOCK_STAGE=$(2) \
  CLOCK_CORNERS="$(3)" CLOCK_INSERTION_LIMIT_PS=$(4) CLOCK_SKEW_LIMIT_PS=$(5) \
  $(PNR) $(PNR_FLAGS) scripts/clock_report.tcl > $(1:.txt=.log) 2>&1
endef

clock-report: $(BLOCK)/$(CLOCK_STAGE).odb
	mkdir -p $(PD_REPORTS)
	$(call clock_report_run,$(PD_REPORTS)/clock_tree.txt,$(CLOCK_STAGE),$(CLOCK_CORNERS),$(CLOCK_INSERTION_LIMIT_PS),$(CLOCK_SKEW_LIMIT_PS)) \
	  || { cat $(PD_REPORTS)/clock_tree.txt 2>/dev/null || tail -20 $(PD_REPORTS)/clock_tree.log; exit 1; }
	cat $(PD_REPORTS)/clock_tree.txt

# the clock report must fail on a skew limit below the tree's, without the slow
# corner and on a missing database
clock-report-selftest: $(BLOCK)/$(CLOCK_STAGE).odb
	mkdir -p $(BLOCK)/selftest
	if $(call clock_report_run,$(BLOCK)/selftest/clock_low_limit.txt,$(CLOCK_STAGE),$(CLOCK_CORNERS),$(CLOCK_INSERTION_LIMIT_PS),5); then \
	  echo "clock report passed a skew limit of 5 ps"; exit 1; fi
	grep "FAIL SS clk_core skew" $(BLOCK)/selftest/clock_low_limit.txt
	if $(call clock_report_run,$(BLOCK)/selftest/clock_no_ss.txt,$(CLOCK_STAGE),TT FF,$(CLOCK_INSERTION_LIMIT_PS),$(CLOCK_SKEW_LIMIT_PS)); then \
	  echo "clock report passed without the slow corner"; exit 1; fi
	grep "FAIL no section at SS" $(BLOCK)/selftest/clock_no_ss.txt
	if $(call clock_report_run,$(BLOCK)/selftest/clock_missing.txt,missing,$(CLOCK_CORNERS),$(CLOCK_INSERTION_LIMIT_PS),$(CLOCK_SKEW_LIMIT_PS)); then \
	  echo "clock report passed a missing database"; exit 1; fi
	grep "no database" $(BLOCK)/selftest/clock_missing.log
	@echo "clock-report-selftest: the bad inputs failed as they should"

# floorplan and scan targets on the placed design
PD_CHECK = $(PYTHON) scripts/check_floorplan.py --tech-setup $(TECH)/setup.mk --netlist $(NETLIST) \
  --config flow/config.tcl $(addprefix --config ,$(PD_CONFIG_EXTRA))
check-floorplan: $(BLOCK)/place.def
	$(PD_CHECK) $(BLOCK)/place.def

# the check must reject a placed design with a cell moved into the keep-out
check-floorplan-selftest: $(BLOCK)/place.def
	mkdir -p $(BLOCK)/selftest
	$(PYTHON) scripts/plant_keepout_cell.py $(BLOCK)/place.def $(BLOCK)/selftest/keepout_cell.def
	if $(PD_CHECK) $(BLOCK)/selftest/keepout_cell.def > $(BLOCK)/selftest/keepout_cell.log 2>&1; then \
	  cat $(BLOCK)/selftest/keepout_cell.log; echo "check_floorplan passed a cell in the keep-out"; exit 1; fi
	grep -q "inside the keep-out" $(BLOCK)/selftest/keepout_cell.log
	grep "FAIL" $(BLOCK)/selftest/keepout_cell.log
	if $(PD_CHECK) $(BLOCK)/selftest/missing.def > /dev/null 2>&1; then \
	  echo "check_floorplan passed a missing DEF"; exit 1; fi
	@echo "check-floorplan-selftest: the bad inputs failed as they should"

# the gate rule must fail on a macro clock gate moved 10 um along its row,
# out of its pocket
GATE_SELFTEST_GATE := $(if $(filter $(HIST256_LEVELS),$(GRADE)),u_hist\.u_bank2,u_hist_l1\.u_bank2)\.u_gate\.u_icg
check-floorplan-gates-selftest: $(SPARE_FINAL)/$(TOP).def
	mkdir -p $(BLOCK)/selftest
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  moved, count = re.subn(r"(- $(GATE_SELFTEST_GATE) \S+ \+ \w+ \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 10000), text); \
	  sys.exit("no gate to move") if count != 1 else open(sys.argv[2], "w").write(moved)' $< $(BLOCK)/selftest/gate_moved.def
	if $(PD_CHECK) $(BLOCK)/selftest/gate_moved.def > $(BLOCK)/selftest/gate_moved.log 2>&1; then \
	  cat $(BLOCK)/selftest/gate_moved.log; echo "check_floorplan passed a macro clock gate out of its pocket"; exit 1; fi
	grep "FAIL every macro clock gate stands in the pocket row" $(BLOCK)/selftest/gate_moved.log
	@echo "check-floorplan-gates-selftest: the moved gate failed as it should"
.PHONY: check-floorplan-gates-selftest

# scan chains of a layout netlist, traced for the shift simulation; a speed
# grade keeps its chains in its own folder
SCAN_DIR := $(if $(GRADE),$(BLOCK)/scan,$(BUILD)/scan)
SCAN_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_KIT_MODELS := $(addprefix $(SCAN_KIT)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SCAN_TRACE = $(PYTHON) scripts/scan_chains.py --top $(TOP) --cells $(SCAN_KIT_MODELS) \
  --clock clk_core:0-14 --clock clk_noc:15 --plain 'u_rst_*.sync_stage[12]_reg*' --plain 'spare_*' \
  --no-end 'u_rst_*.sync_stage1_reg*' --no-end '*u_sync*.stage1_reg*' --macro-clock 'fakeram*:clk'

$(SCAN_DIR)/%/scan_chains.svh: $(BLOCK)/%/$(TOP).v scripts/scan_chains.py
	mkdir -p $(@D)
	$(SCAN_TRACE) --netlist $< --include $@ --report $(@D)/chains.txt

check-scan-chains: $(SCAN_DIR)/route/scan_chains.svh
	cat $(SCAN_DIR)/route/chains.txt

# The kit models its cells in RVT only, so the LVT cells are renamed copies.
$(SCAN_DIR)/cells/asap7_lvt.v: $(SCAN_KIT_MODELS)
	mkdir -p $(@D)
	{ echo "// generated by make from the kit's RVT cell models; do not edit"; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $^; } > $@
	test $$(grep -c '^module .*_ASAP7_75t_L' $@) -gt 200

# setup slack by path class, for reading a trial: make timing-classes CLASS_STAGE=place
CLASS_STAGE ?= place
timing-classes: $(BLOCK)/$(CLASS_STAGE).odb
	mkdir -p $(PD_REPORTS)
	env PD_TECH_SETUP=$(TECH)/setup.tcl PD_PLATFORM=$(FLOW_HOME)/platforms/asap7 \
	  PD_NETLIST=$(NETLIST) PD_SDC=$(PD_SDC) PD_RESULTS=$(BLOCK) PD_REPORTS=$(PD_REPORTS) \
	  PD_THREADS=$(THREADS) PD_HOOKS=$(PD_HOOKS) PD_CONFIG_EXTRA=$(PD_CONFIG_EXTRA) \
	  CLASS_STAGE=$(CLASS_STAGE) CLASS_REPORT=$(PD_REPORTS)/classes_$(CLASS_STAGE).txt \
	  $(PNR) $(PNR_FLAGS) scripts/timing_classes.tcl > $(PD_REPORTS)/classes_$(CLASS_STAGE).log 2>&1 \
	  || { tail -20 $(PD_REPORTS)/classes_$(CLASS_STAGE).log; exit 1; }
	cat $(PD_REPORTS)/classes_$(CLASS_STAGE).txt
.PHONY: timing-classes

# power at SS with the workload's activity, for a trial before sign-off:
# make power-estimate POWER_STAGE=place
POWER_STAGE ?= place
power-estimate: $(BLOCK)/power_$(POWER_STAGE)/workload.vcd
	env PD_TECH_SETUP=$(TECH)/setup.tcl PD_PLATFORM=$(FLOW_HOME)/platforms/asap7 \
	  PD_NETLIST=$(NETLIST) PD_SDC=$(PD_SDC) PD_RESULTS=$(BLOCK) PD_REPORTS=$(PD_REPORTS) \
	  PD_THREADS=$(THREADS) PD_HOOKS=$(PD_HOOKS) PD_CONFIG_EXTRA=$(PD_CONFIG_EXTRA) \
	  POWER_STAGE=$(POWER_STAGE) POWER_VCD=$< POWER_SCOPE=garret_npd_tb/dut \
	  POWER_REPORT=$(PD_REPORTS)/power_$(POWER_STAGE).txt \
	  $(PNR) $(PNR_FLAGS) scripts/power_estimate.tcl > $(PD_REPORTS)/power_$(POWER_STAGE).log 2>&1 \
	  || { tail -20 $(PD_REPORTS)/power_$(POWER_STAGE).log; exit 1; }
	rm -f $<
	grep -q '^Total ' $(PD_REPORTS)/power_$(POWER_STAGE).txt
	cat $(PD_REPORTS)/power_$(POWER_STAGE).txt
.PHONY: power-estimate
