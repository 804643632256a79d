HANDOFF_DIR ?= $(BLOCK)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_TECH = $(HANDOFF_DIR)/tech
HANDOFF_DEF ?= $(BLOCK)/eco_threshold_final/$(TOP).def
HANDOFF_GDS ?= $(BLOCK)/eco_threshold_final/$(TOP).gds
# The parasitics are those that the last layout stage extracted from its own
# database. Extraction of the DEF read back drops most via resistance (a clock
# net kept a median 46% of its resistance), so it is not redone here.
HANDOFF_SPEF ?= $(BLOCK)/eco_threshold.spef
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/asap7
HANDOFF_KEEPOUT_LAYERS := $(shell sed -n 's/^set fp(keepout_layers) {\(.*\)}/\1/p' flow/config.tcl)
HANDOFF_LIBS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).lib))
HANDOFF_TECH_FILES = $(addprefix $(HANDOFF_TECH)/,setup.tcl dont_use.txt usable.txt physical.txt techsetup.py)
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .lef .v .spef $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)) \
  $(HANDOFF_LIBS) $(HANDOFF_DIR)/pin_order.txt $(HANDOFF_TECH_FILES) $(HANDOFF_DIR)/vt_report.txt
HANDOFF_CHECK = $(PYTHON) scripts/check_handoff.py --top $(TOP) --def $(HANDOFF_DEF) --gds $(HANDOFF_GDS) \
  --tech-setup $(TECH)/setup.mk --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
  --obstruct M1 M2 M3 M4 M5 M6 M7 M8 --open $(HANDOFF_KEEPOUT_LAYERS) --over M6 M7 M8 \
  --sdc $(foreach mode,$(HANDOFF_MODES),$(mode)=$(SDC_MODE_$(mode))) \
  --sta "$(STA) -no_init -no_splash -exit -threads $(THREADS)"

.PHONY: handoff check-handoff check-handoff-selftest check-handoff-sdc check-handoff-sdc-selftest check-views check-views-selftest

handoff: $(HANDOFF_WORK)/check.txt $(HANDOFF_WORK)/sdc.txt $(HANDOFF_WORK)/views.txt

$(eval $(call stamp_rule,$(HANDOFF_WORK)/inputs.sha256,$(TECH)/stamp $(HANDOFF_DEF) $(HANDOFF_GDS) $(HANDOFF_SPEF) $(SDC_SOURCES) $(SDC_FUNC) $(SDC_SHIFT) flow/handoff.tcl flow/handoff.mk scripts/flatten_sdc.py scripts/pin_order.py scripts/vt_report.py $(HANDOFF_PLATFORM)/setRC.tcl $(HANDOFF_PLATFORM)/rcx_patterns.rules,$(THREADS) $(HANDOFF_CORNERS) $(HANDOFF_MODES)))

# $(1) corner and $(2) mode, or nothing for the abstract and netlist;
# optionally $(3) another output folder and $(4) other constraints
define handoff_run
	mkdir -p $(HANDOFF_WORK)
	env PD_TECH_SETUP=$(TECH)/setup.tcl PD_PLATFORM=$(HANDOFF_PLATFORM) PD_THREADS=$(THREADS) \
	  HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_OPEN_LAYERS="$(HANDOFF_KEEPOUT_LAYERS)" HANDOFF_OUT=$(or $(3),$(HANDOFF_DIR)) HANDOFF_CORNER=$(1) HANDOFF_MODE=$(2) \
	  HANDOFF_SDC=$(or $(4),$(HANDOFF_WORK)/$(TOP)_$(2)_model.sdc) HANDOFF_PHYSICAL=$(TECH)/physical.txt \
	  $(PNR) $(PNR_FLAGS) flow/handoff.tcl > $(or $(3),$(HANDOFF_WORK))/$(if $(1),$(2)_$(1),layout).log 2>&1 \
	  || { tail -30 $(or $(3),$(HANDOFF_WORK))/$(if $(1),$(2)_$(1),layout).log; exit 1; }
endef

# layout copy
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_WORK)/inputs.sha256
	cp $(HANDOFF_GDS) $@

# abstract and netlist
$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v &: $(HANDOFF_WORK)/inputs.sha256
	$(call handoff_run,,)

# parasitics of the layout stage whose database the DEF was written from
$(HANDOFF_DIR)/$(TOP).spef: $(HANDOFF_WORK)/inputs.sha256
	cmp $(HANDOFF_DEF) $(HANDOFF_SPEF:.spef=.def) || { echo "$(HANDOFF_SPEF) belongs to another layout than $(HANDOFF_DEF)"; exit 1; }
	cp $(HANDOFF_SPEF) $@

# constraints as the chip reads them, with the reference pin that each
# at_mean_arrival call chooses on the hand-off netlist and parasitics
HANDOFF_SDC_CORNER := $(firstword $(HANDOFF_CORNERS))
$(HANDOFF_DIR)/$(TOP)_%.sdc: $(HANDOFF_WORK)/inputs.sha256 $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).spef \
  $(HANDOFF_TECH)/setup.tcl scripts/resolve_sdc.py
	$(PYTHON) scripts/resolve_sdc.py $(SDC_MODE_$*) -o $@ --top $(TOP) --corner $(HANDOFF_SDC_CORNER) \
	  --corners $(HANDOFF_CORNERS) --tolerance $(SDC_TOLERANCE_PS) \
	  --netlist $(HANDOFF_DIR)/$(TOP).v --spef $(HANDOFF_DIR)/$(TOP).spef --tech-setup $(HANDOFF_TECH)/setup.tcl \
	  --sta "$(STA) -no_init -no_splash -exit -threads $(THREADS)" --work $(HANDOFF_WORK)/resolve_$* \
	  > $(HANDOFF_WORK)/resolve_$*.log 2>&1 || { cat $(HANDOFF_WORK)/resolve_$*.log; exit 1; }
	grep '^resolve_sdc:' $(HANDOFF_WORK)/resolve_$*.log

# The timing views are written without the boundary's driving cell, which
# OpenROAD's model writer can count into every arc through the clock port.
$(HANDOFF_WORK)/$(TOP)_%_model.sdc: $(HANDOFF_WORK)/inputs.sha256
	$(PYTHON) scripts/flatten_sdc.py $(SDC_MODE_$*) --drop set_driving_cell -o $@

# timing views, one session for each mode and corner
define handoff_lib_rule
$(HANDOFF_DIR)/$(TOP)_$(1)_$(2).lib: $(HANDOFF_DIR)/$(TOP).spef $(HANDOFF_WORK)/$(TOP)_$(1)_model.sdc
	$$(call handoff_run,$(2),$(1))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_lib_rule,$(mode),$(corner)))))

$(HANDOFF_DIR)/pin_order.txt: $(HANDOFF_WORK)/inputs.sha256
	$(PYTHON) scripts/pin_order.py $(HANDOFF_DEF) -o $@

# technology set-up, with its folder a variable so that the chip can point it
# at its own copy of the kit's files
$(HANDOFF_TECH)/setup.tcl: $(HANDOFF_WORK)/inputs.sha256
	mkdir -p $(@D)
	{ echo "# generated by make from the set-up that scripts/techsetup.py writes; do not edit"; \
	  echo "# set tech_dir, or TECH_DIR in the environment, to the folder that scripts/techsetup.py wrote"; \
	  echo 'if {![info exists tech_dir]} {'; \
	  echo '  set tech_dir [expr {[info exists ::env(TECH_DIR)] ? $$::env(TECH_DIR) : {$(abspath $(TECH))}}]'; \
	  echo '}'; \
	  echo 'set list_dir [file dirname [file normalize [info script]]]'; \
	  grep -v '^#' $(TECH)/setup.tcl \
	    | sed -e 's#$(abspath $(TECH))/\(dont_use\|usable\|physical\)\.txt#$$list_dir/\1.txt#g' -e 's#$(abspath $(TECH))/#$$tech_dir/#g'; \
	} > $@

$(HANDOFF_TECH)/%.txt: $(HANDOFF_WORK)/inputs.sha256
	mkdir -p $(@D)
	cp $(TECH)/$*.txt $@

# the script that builds the set-up from the kit, run from the hand-off folder
# as the chip team would run it, and its cell lists compared with those handed off
$(HANDOFF_TECH)/techsetup.py: scripts/techsetup.py $(HANDOFF_TECH)/dont_use.txt $(HANDOFF_TECH)/usable.txt $(HANDOFF_TECH)/physical.txt
	mkdir -p $(@D)
	cp $< $@.tmp
	rm -rf $(HANDOFF_WORK)/tech_rerun
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) $@.tmp --out $(HANDOFF_WORK)/tech_rerun
	for list in dont_use usable physical; do cmp $(HANDOFF_WORK)/tech_rerun/$$list.txt $(HANDOFF_TECH)/$$list.txt || exit 1; done
	mv $@.tmp $@

# threshold-voltage mix of the hand-off netlist and the routed layout
$(HANDOFF_DIR)/vt_report.txt: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_WORK)/inputs.sha256
	{ echo "# generated by make with scripts/vt_report.py; do not edit"; \
	  $(PYTHON) scripts/vt_report.py --top $(TOP) $(HANDOFF_DIR)/$(TOP).v && echo && \
	  $(PYTHON) scripts/vt_report.py $(HANDOFF_DEF); } > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

# views against the layout, and each other
$(HANDOFF_WORK)/check.txt: $(HANDOFF_VIEWS) scripts/check_handoff.py
	$(HANDOFF_CHECK) --dir $(HANDOFF_DIR) --work $(HANDOFF_WORK)/check > $@.log 2>&1 || { cat $@.log; exit 1; }
	mv $@.log $@
	tail -1 $@

check-handoff: $(HANDOFF_WORK)/check.txt
	cat $<

# the check must fail on a LEF without a pin, on one closed over the keep-out,
# on one open over the block's M6 wires in the keep-out, on a fast view
# written at the slow corner, a netlist with an unknown cell, a missing shift
# view, a set-up that still names the build and a Vt report with an SLVT cell
HANDOFF_SELFTEST = $(HANDOFF_WORK)/selftest
HANDOFF_CASES := lef_pin lef_keepout lef_over lib_corner netlist_cell missing_view tech_path vt_slvt
check-handoff-selftest: $(HANDOFF_WORK)/check.txt
	rm -rf $(HANDOFF_SELFTEST)
	for case in $(HANDOFF_CASES); do \
	  mkdir -p $(HANDOFF_SELFTEST)/$$case/tech; \
	  for view in $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_VIEWS)); do \
	    ln -s $(abspath $(HANDOFF_DIR))/$$view $(HANDOFF_SELFTEST)/$$case/$$view; done; \
	done
	rm $(HANDOFF_SELFTEST)/lef_pin/$(TOP).lef
	awk '/^  PIN scan_in\[3\]$$/ { skip = 1 } !skip { print } /^  END scan_in\[3\]$$/ { skip = 0 }' \
	  $(HANDOFF_DIR)/$(TOP).lef > $(HANDOFF_SELFTEST)/lef_pin/$(TOP).lef
	rm $(HANDOFF_SELFTEST)/lef_keepout/$(TOP).lef
	awk '/^  OBS$$/ { print; print "    LAYER M3 ;"; print "      RECT 0.000 0.000 $(shell awk '/^  SIZE/ { print $$2, $$4; exit }' $(HANDOFF_DIR)/$(TOP).lef) ;"; next } { print }' \
	  $(HANDOFF_DIR)/$(TOP).lef > $(HANDOFF_SELFTEST)/lef_keepout/$(TOP).lef
	rm $(HANDOFF_SELFTEST)/lef_over/$(TOP).lef
	awk '/^    LAYER / { m6 = ($$2 == "M6"); count = 0 } m6 && /^      RECT/ && ++count > 4 { next } { print }' \
	  $(HANDOFF_DIR)/$(TOP).lef > $(HANDOFF_SELFTEST)/lef_over/$(TOP).lef
	rm $(HANDOFF_SELFTEST)/lib_corner/$(TOP)_func_FF.lib
	sed 's/$(TOP)_func_SS/$(TOP)_func_FF/' $(HANDOFF_DIR)/$(TOP)_func_SS.lib > $(HANDOFF_SELFTEST)/lib_corner/$(TOP)_func_FF.lib
	rm $(HANDOFF_SELFTEST)/netlist_cell/$(TOP).v
	sed '0,/ BUFx2_ASAP7_75t_R /s// BUFx2_ASAP7_75t_Q /' $(HANDOFF_DIR)/$(TOP).v > $(HANDOFF_SELFTEST)/netlist_cell/$(TOP).v
	rm $(HANDOFF_SELFTEST)/missing_view/$(TOP)_shift_TT.lib
	rm $(HANDOFF_SELFTEST)/tech_path/tech/setup.tcl
	sed 's|$$tech_dir/lef/|$(abspath $(TECH))/lef/|' $(HANDOFF_TECH)/setup.tcl > $(HANDOFF_SELFTEST)/tech_path/tech/setup.tcl
	rm $(HANDOFF_SELFTEST)/vt_slvt/vt_report.txt
	sed '0,/^SLVT  *0 /s/^SLVT  *0 /SLVT               3 /' $(HANDOFF_DIR)/vt_report.txt > $(HANDOFF_SELFTEST)/vt_slvt/vt_report.txt
	for case in $(HANDOFF_CASES); do \
	  if $(HANDOFF_CHECK) --dir $(HANDOFF_SELFTEST)/$$case --work $(HANDOFF_SELFTEST)/$$case.work \
	       > $(HANDOFF_SELFTEST)/$$case.log 2>&1; then \
	    cat $(HANDOFF_SELFTEST)/$$case.log; echo "check_handoff passed the bad case $$case"; exit 1; fi; \
	  echo "$$case: $$(grep -m1 '^FAIL' $(HANDOFF_SELFTEST)/$$case.log)"; \
	done
	grep -q "scan_in\[3\] .*LEF" $(HANDOFF_SELFTEST)/lef_pin.log
	grep -q "^FAIL LEF obstructions on M3" $(HANDOFF_SELFTEST)/lef_keepout.log
	grep -q "^FAIL LEF on M6 closes the keep-out .* wires are bare" $(HANDOFF_SELFTEST)/lef_over.log
	grep -q "^FAIL $(TOP)_func_FF.lib conditions" $(HANDOFF_SELFTEST)/lib_corner.log
	grep -q "^FAIL func FF view is faster" $(HANDOFF_SELFTEST)/lib_corner.log
	grep -q "BUFx2_ASAP7_75t_Q" $(HANDOFF_SELFTEST)/netlist_cell.log
	grep -q "$(TOP)_shift_TT.lib" $(HANDOFF_SELFTEST)/missing_view.log
	grep -q "^FAIL technology set-up .*$(abspath $(TECH))" $(HANDOFF_SELFTEST)/tech_path.log
	grep -q "^FAIL Vt report .*SLVT" $(HANDOFF_SELFTEST)/vt_slvt.log
	@echo "check-handoff-selftest: every bad case failed as it should"

# each SDC read alone in OpenSTA on the hand-off netlist, parasitics and
# set-up at every corner, with every reference pin held near its clock's mean
# arrival there, since one SDC serves all three
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc)
SDC_TOLERANCE_PS ?= 1
SDC_CHECK = $(PYTHON) scripts/check_sdc.py --top $(TOP) --clocks $(CLOCKS) \
  --tolerance $(SDC_TOLERANCE_PS) --sta "$(STA) -no_init -no_splash -exit -threads $(THREADS)"
REFERENCE_PINS := $(HANDOFF_WORK)/reference_pins.txt

$(HANDOFF_WORK)/sdc.txt: $(HANDOFF_SDCS) $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).spef $(HANDOFF_TECH)/setup.tcl \
  scripts/check_sdc.py scripts/check_handoff.py
	$(SDC_CHECK) --dir $(HANDOFF_DIR) --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --work $(HANDOFF_WORK)/sdc \
	  --table $(REFERENCE_PINS) > $@.log 2>&1 || { cat $@.log; cat $(REFERENCE_PINS); exit 1; }
	mv $@.log $@
	cat $(REFERENCE_PINS)
	tail -1 $@

check-handoff-sdc: $(HANDOFF_WORK)/sdc.txt
	cat $<
	cat $(REFERENCE_PINS)

# The SDC check must fail on the hand-off SDC of release 1.0, which sources
# at_mean_arrival from the sign-off installation, on a port name that matches
# nothing, on a clk_core reference pin that clk_core does not reach, and when
# OpenSTA gives no report. It must also fail at TT and FF on the clock pin of
# the first clk_core reset synchronizer, which on release 1.1 lies 0.5 ps from
# the mean at SS but 1.6 ps from it at TT and 2.0 ps at FF. Only that case is
# run at every corner.
SDC_SELFTEST = $(HANDOFF_WORK)/sdc_selftest
SDC_CASES := sourced:func:SS port_name:shift:SS reference:func:SS corner_pin:func:$(subst $(space),$(comma),$(HANDOFF_CORNERS))
SDC_CORNER_PIN := u_rst_core.sync_stage1_reg$$_DFF_P_/CLK
check-handoff-sdc-selftest: $(HANDOFF_WORK)/sdc.txt
	rm -rf $(SDC_SELFTEST)
	for case in $(foreach case,$(SDC_CASES),$(firstword $(subst :, ,$(case)))); do \
	  mkdir -p $(SDC_SELFTEST)/$$case; \
	  for view in $(TOP).v $(TOP).spef tech $(notdir $(HANDOFF_SDCS)); do \
	    ln -s $(abspath $(HANDOFF_DIR))/$$view $(SDC_SELFTEST)/$$case/$$view; done; \
	done
	rm $(SDC_SELFTEST)/sourced/$(TOP)_func.sdc
	$(PYTHON) scripts/flatten_sdc.py $(SDC_FUNC) -o $(SDC_SELFTEST)/sourced/$(TOP)_func.sdc
	rm $(SDC_SELFTEST)/port_name/$(TOP)_shift.sdc
	sed 's/ rpt_ready / rpt_ready_n /' $(HANDOFF_DIR)/$(TOP)_shift.sdc > $(SDC_SELFTEST)/port_name/$(TOP)_shift.sdc
	rm $(SDC_SELFTEST)/reference/$(TOP)_func.sdc
	noc_pin=$$(grep -o -m1 -- '-clock clk_noc -reference_pin \[get_pins {[^}]*' $(HANDOFF_DIR)/$(TOP)_func.sdc | sed 's/.*{//'); \
	  test -n "$$noc_pin"; \
	  sed "s#-clock clk_core -reference_pin \[get_pins {[^}]*}#-clock clk_core -reference_pin [get_pins {$$noc_pin}#" \
	    $(HANDOFF_DIR)/$(TOP)_func.sdc > $(SDC_SELFTEST)/reference/$(TOP)_func.sdc
	rm $(SDC_SELFTEST)/corner_pin/$(TOP)_func.sdc
	corner_pin='$(SDC_CORNER_PIN)'; \
	  sed "s#-clock clk_core -reference_pin \[get_pins {[^}]*}#-clock clk_core -reference_pin [get_pins {$$corner_pin}#" \
	    $(HANDOFF_DIR)/$(TOP)_func.sdc > $(SDC_SELFTEST)/corner_pin/$(TOP)_func.sdc
	for case in $(SDC_CASES); do \
	  IFS=: read name mode corners <<< "$$case"; \
	  if $(SDC_CHECK) --dir $(SDC_SELFTEST)/$$name --modes $$mode --corners $${corners//,/ } --work $(SDC_SELFTEST)/$$name.work \
	       --table $(SDC_SELFTEST)/$$name.pins.txt > $(SDC_SELFTEST)/$$name.log 2>&1; then \
	    cat $(SDC_SELFTEST)/$$name.log; echo "check_sdc passed the bad case $$name"; exit 1; fi; \
	  echo "$$name: $$(grep -c '^FAIL' $(SDC_SELFTEST)/$$name.log) failures, first $$(grep -m1 '^FAIL' $(SDC_SELFTEST)/$$name.log)"; \
	done
	grep -q "^FAIL $(TOP)_func.sdc line [0-9]* sources " $(SDC_SELFTEST)/sourced.log
	grep -q "^FAIL $(TOP)_func.sdc at SS unknown command: .*invalid command name \"at_mean_arrival\"" $(SDC_SELFTEST)/sourced.log
	grep -q "^FAIL $(TOP)_shift.sdc at SS matches nothing: .*port 'rpt_ready_n' not found" $(SDC_SELFTEST)/port_name.log
	grep -q "^FAIL func SS: reference pin .* of clk_core: no clk_core arrival" $(SDC_SELFTEST)/reference.log
	corner_pin='$(SDC_CORNER_PIN)'; \
	for corner in $(filter-out $(HANDOFF_SDC_CORNER),$(HANDOFF_CORNERS)); do \
	  grep -qF "FAIL func $$corner: clk_core counts from $$corner_pin," $(SDC_SELFTEST)/corner_pin.log || exit 1; \
	  grep -qE "^func +clk_core +$$corner .* over the bound$$" $(SDC_SELFTEST)/corner_pin.pins.txt || exit 1; \
	done
	grep -qE "^PASS func ($(subst $(space),|,$(HANDOFF_CORNERS))): clk_noc counts from " $(SDC_SELFTEST)/corner_pin.log
	if $(SDC_CHECK) --dir $(HANDOFF_DIR) --modes func --corners SS --sta false --work $(SDC_SELFTEST)/no_session.work \
	     > $(SDC_SELFTEST)/no_session.log 2>&1; then \
	  cat $(SDC_SELFTEST)/no_session.log; echo "check_sdc passed without an OpenSTA session"; exit 1; fi
	grep -q "^FAIL func SS: report sections .* missing" $(SDC_SELFTEST)/no_session.log
	@echo "check-handoff-sdc-selftest: every bad case failed as it should"

# Liberty views in a wrapper against the routed netlist flat, port by port.
# The tolerance covers what differs by construction: the clock port's driving
# cell sees the view's lumped pin load (up to 5 ps at SS), and the view
# interpolates its tables and carries one mean insertion (about 3 ps).
VIEWS_TOLERANCE_PS ?= 8
VIEWS_CHECK = $(PYTHON) scripts/compare_views.py --top $(TOP) --def $(HANDOFF_DEF) \
  --tech-setup $(HANDOFF_TECH)/setup.tcl --tech-dir $(TECH) \
  --tolerance $(VIEWS_TOLERANCE_PS) \
  --sta "$(STA) -no_init -no_splash -exit" --jobs $(THREADS)

$(HANDOFF_WORK)/views.txt: $(HANDOFF_VIEWS) scripts/compare_views.py scripts/compare_views.tcl scripts/check_handoff.py
	$(VIEWS_CHECK) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) --dir $(HANDOFF_DIR) \
	  --work $(HANDOFF_WORK)/views > $@.log 2>&1 || { cat $@.log; exit 1; }
	mv $@.log $@
	tail -1 $@

check-views: $(HANDOFF_WORK)/views.txt
	sed -n '/^mode /,$$p' $<

# The comparison must fail on a fast view that is the slow one, a typical view
# that is the slow one, a view whose rpt_valid arcs are 10 ps long and a missing
# view. The flat timing of the last run is reused, since only the views are bad.
VIEWS_SELFTEST = $(HANDOFF_WORK)/views_selftest
VIEWS_CASES := slow_as_fast:func:FF slow_as_typical:shift:TT late_output:func:SS missing_view:shift:SS
check-views-selftest: $(HANDOFF_WORK)/views.txt
	rm -rf $(VIEWS_SELFTEST)
	for case in $(foreach case,$(VIEWS_CASES),$(firstword $(subst :, ,$(case)))); do \
	  mkdir -p $(VIEWS_SELFTEST)/$$case; \
	  for view in $(notdir $(filter-out $(HANDOFF_TECH_FILES),$(HANDOFF_VIEWS))); do \
	    ln -s $(abspath $(HANDOFF_DIR))/$$view $(VIEWS_SELFTEST)/$$case/$$view; done; \
	done
	rm $(VIEWS_SELFTEST)/slow_as_fast/$(TOP)_func_FF.lib
	sed 's/$(TOP)_func_SS/$(TOP)_func_FF/' $(HANDOFF_DIR)/$(TOP)_func_SS.lib > $(VIEWS_SELFTEST)/slow_as_fast/$(TOP)_func_FF.lib
	rm $(VIEWS_SELFTEST)/slow_as_typical/$(TOP)_shift_TT.lib
	sed 's/$(TOP)_shift_SS/$(TOP)_shift_TT/' $(HANDOFF_DIR)/$(TOP)_shift_SS.lib > $(VIEWS_SELFTEST)/slow_as_typical/$(TOP)_shift_TT.lib
	rm $(VIEWS_SELFTEST)/late_output/$(TOP)_func_SS.lib
	awk '/pin\("/ { output = /pin\("rpt_valid"\)/ } output && /cell_(rise|fall)/ { table = 1 } table && /}/ { table = 0 } \
	  table && /"/ { rest = $$0; line = ""; \
	    while (match(rest, /-?[0-9]+(\.[0-9]+)?/)) { line = line substr(rest, 1, RSTART - 1) (substr(rest, RSTART, RLENGTH) + 10); \
	      rest = substr(rest, RSTART + RLENGTH) }; $$0 = line rest } { print }' \
	  $(HANDOFF_DIR)/$(TOP)_func_SS.lib > $(VIEWS_SELFTEST)/late_output/$(TOP)_func_SS.lib
	rm $(VIEWS_SELFTEST)/missing_view/$(TOP)_shift_SS.lib
	for case in $(VIEWS_CASES); do \
	  IFS=: read name mode corner <<< "$$case"; \
	  if $(VIEWS_CHECK) --modes $$mode --corners $$corner --dir $(VIEWS_SELFTEST)/$$name \
	       --flat-from $(HANDOFF_WORK)/views --work $(VIEWS_SELFTEST)/$$name.work > $(VIEWS_SELFTEST)/$$name.log 2>&1; then \
	    cat $(VIEWS_SELFTEST)/$$name.log; echo "compare_views passed the bad case $$name"; exit 1; fi; \
	  echo "$$name: $$(grep -c '^FAIL' $(VIEWS_SELFTEST)/$$name.log) failures, first $$(grep -m1 '^FAIL' $(VIEWS_SELFTEST)/$$name.log)"; \
	done
	grep -q "^FAIL func FF clock-to-output" $(VIEWS_SELFTEST)/slow_as_fast.log
	grep -q "^FAIL shift TT clock insertion" $(VIEWS_SELFTEST)/slow_as_typical.log
	grep -q "^FAIL func SS clock-to-output max rpt_valid" $(VIEWS_SELFTEST)/late_output.log
	grep -q "^FAIL no view .*$(TOP)_shift_SS.lib" $(VIEWS_SELFTEST)/missing_view.log
	@echo "check-views-selftest: every bad case failed as it should"

# layer-by-layer comparison of two layouts' GDS, 1.1 against 1.2 unless given
GDS_A ?= $(BLOCK)/spares_final/$(TOP).gds
GDS_B ?= $(BLOCK)/eco_threshold_final/$(TOP).gds
GDS_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
GDS_LAYERS = $(GDS_PYTHON) scripts/compare_gds_layers.py --threads $(THREADS)
GDS_REPORT := $(BLOCK)/reports/gds_layers.txt

.PHONY: gds-layers gds-layers-selftest
gds-layers: $(GDS_A) $(GDS_B) scripts/compare_gds_layers.py
	$(GDS_LAYERS) $(GDS_A) $(GDS_B) -o $(GDS_REPORT)

# The comparison must find no layer of a GDS against itself, exactly the layer
# of a box added beside the block, of a moved M3 shape and of a moved M4 label,
# and must fail on a truncated file.
GDS_SELFTEST = $(BLOCK)/gds_layers_selftest
GDS_CASES := add_box:add:40/0 move_shape:move:30/0 move_label:move:40/2
gds-layers-selftest: $(GDS_A) scripts/compare_gds_layers.py scripts/plant_gds_change.py
	rm -rf $(GDS_SELFTEST)
	mkdir -p $(GDS_SELFTEST)
	$(GDS_LAYERS) $(GDS_A) $(GDS_A) -o $(GDS_SELFTEST)/same.txt
	grep -qx "differ: none" $(GDS_SELFTEST)/same.txt
	for case in $(GDS_CASES); do \
	  IFS=: read name action layer <<< "$$case"; \
	  $(GDS_PYTHON) scripts/plant_gds_change.py $(GDS_A) $(GDS_SELFTEST)/$$name.gds --$$action $$layer; \
	  $(GDS_LAYERS) $(GDS_A) $(GDS_SELFTEST)/$$name.gds -o $(GDS_SELFTEST)/$$name.txt; \
	  grep -qx "differ: $$layer" $(GDS_SELFTEST)/$$name.txt || { cat $(GDS_SELFTEST)/$$name.txt; \
	    echo "compare_gds_layers did not find $$layer alone in $$name"; exit 1; }; \
	done
	head -c 100000 $(GDS_A) > $(GDS_SELFTEST)/truncated.gds
	if $(GDS_LAYERS) $(GDS_A) $(GDS_SELFTEST)/truncated.gds -o $(GDS_SELFTEST)/truncated.txt \
	     > $(GDS_SELFTEST)/truncated.log 2>&1; then \
	  cat $(GDS_SELFTEST)/truncated.log; echo "compare_gds_layers read a truncated GDS"; exit 1; fi
	grep -q "^compare_gds_layers: can't read $(GDS_SELFTEST)/truncated.gds" $(GDS_SELFTEST)/truncated.log
	@echo "gds-layers-selftest: no layer against itself, the planted layer alone in every case, a truncated file refused"
