# unit elaboration, failing on every error and on each warning not waived below
SYNTH_ELAB = $(SYNTH) --no-guess elab --threads 1 --ignore-assertions --no-guesses

# Both indexes stay below the array's length, because the hop's index wraps at
# 12 and the pair count ends at 23, but elaboration can't see that at the read.
SYNTH_ELAB_WAIVERS := -e 'SV-276\] [^ ]*/rtl/npd_hop\.sv:[0-9]*: this read of segment_2 ' \
                      -e 'SV-276\] [^ ]*/rtl/npd_norm_acc\.sv:[0-9]*: this read of entry '

# message of each fault kind that the bad cases hold
SYNTH_ELAB_FAULT_undefined := ERROR: \[SV-001\] .*: there is no module, interface, program or primitive
SYNTH_ELAB_FAULT_width := ERROR: \[GUESS-102\] .*is connected to port
SYNTH_ELAB_FAULT_drivers := ERROR: \[WIR-002\] .*has more than one driver
SYNTH_ELAB_FAULT_latch := ERROR: \[SV-226\] .*becomes a latch
SYNTH_ELAB_FAULT_past_end := Warning: \[SV-276\] .*can pass the end

# $(1) log, $(2) top, $(3) sources, $(4) Liberty files, $(5) parameters as NAME=VALUE
synth_elab_clean = $(SYNTH_ELAB) --top $(2) $(addprefix --lib ,$(4)) $(addprefix -G ,$(5)) \
  -o $(basename $(1)).v $(3) > $(1) 2>&1 \
  && ! { grep '^Warning' $(1) | grep -v $(SYNTH_ELAB_WAIVERS); }

define synth_elaborate
	@mkdir -p $(dir $(1))
	$(call synth_elab_clean,$(1),$(2),$(3),$(4),$(5)) || { cat $(1); exit 1; }
endef

# $(1) log, $(2) top, $(3) sources, $(4) Liberty files, $(5) fault kind
define synth_elaborate_refused
	@mkdir -p $(dir $(1))
	if $(call synth_elab_clean,$(1),$(2),$(3),$(4),); then cat $(1); echo "$(2) passed"; exit 1; fi
	grep -E '$(SYNTH_ELAB_FAULT_$(5))' $(1) || { cat $(1); echo "$(2) failed without the $(5) message"; exit 1; }
endef

# Synthesis refuses the kit's sequential primitive (SV-018), so the count of
# latches in the clock gate model stays on Yosys.
YOSYS := yosys

# $(1) log, $(2) top, $(3) sources, $(4) primitive that the top must hold once
define model_latch_check
	$(YOSYS) -q -l $(1) \
	  -p "read_slang --udp-handling=blackboxes $(3) --top $(2); \
	      hierarchy -top $(2); select -assert-count 1 $(2)/t:$(4)"
endef
