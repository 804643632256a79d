# speed grade garret_npd_1ghz: release 1.2's function with clk_core at 1 GHz,
# laid out anew in its own folder on release 1.2's outline and pins
GRADES := 1ghz
GRADE_PATCHES := $(sort $(wildcard speed_grade/*.patch))
GRADE_CONFIG := signoff/$(TOP)_1ghz.toml

# the grade's own copy of release 1.2's RTL, with the grade's patches
ifneq ($(GRADE),)
$(eval $(call stamp_rule,$(BLOCK)/source.sha256,$(ECO_SOURCE_STAMP) $(ECO_RTL_FILES) $(GRADE_PATCHES),fuzz=0))
$(RTL_FILES): $(GRADE_SOURCE)/ready
$(GRADE_SOURCE)/ready: $(BLOCK)/source.sha256
	rm -rf $(GRADE_SOURCE) $(BLOCK)/source_staging
	mkdir -p $(BLOCK)/source_staging
	cp -r $(ECO_SOURCE)/rtl $(BLOCK)/source_staging/
	for patch in $(GRADE_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(BLOCK)/source_staging -p1 --no-backup-if-mismatch --batch --forward --fuzz=0 < $$patch \
	    || { echo "grade source: $$patch does not apply"; exit 1; }; \
	done
	if find $(BLOCK)/source_staging -name '*.rej' -o -name '*.orig' | grep .; then exit 1; fi
	mv $(BLOCK)/source_staging $(GRADE_SOURCE)
	touch $@

grade-source: $(GRADE_SOURCE)/ready

# layout picture, spares marked, for runs/garret_npd_1ghz_layout.png
layout-picture: $(BLOCK)/spares.png

# floorplan rules on the grade's final layout
check-floorplan-final: $(SPARE_FINAL)/$(TOP).def
	$(PD_CHECK) $<
.PHONY: grade-source check-floorplan-final layout-picture
endif

ifeq ($(GRADE),)
grade-source:
	$(MAKE) --no-print-directory GRADE=1ghz grade-source
endif

# grade-TARGET makes TARGET of the flow in the grade's folder
grade-%:
	$(MAKE) --no-print-directory GRADE=1ghz $*

# release 1.2's layout, whose pins the grade takes
ifneq ($(GRADE),)
$(PD_PIN_DEF): FORCE
	$(MAKE) --no-print-directory GRADE= final-eco-threshold
endif
