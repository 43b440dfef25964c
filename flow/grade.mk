# sources of the 150 MHz grade: the RTL, bench and model of release 1.1,
# which are those of release 1.0 with the patches of eco/, and any patch of
# the grade's own in eco/grade-150/
ifneq ($(GRADE),)
GRADE_PATCHES = eco/rtl.patch eco/bench.patch $(sort $(wildcard eco/grade$(GRADE_SUFFIX)/*.patch))

$(GRADE_SRC)patched: $(GRADE_PATCHES) $(shell find rtl tb model -type f)
	rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	cp -r rtl tb model $(GRADE_SRC)
	for patch in $(GRADE_PATCHES); do \
		(cd $(GRADE_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$$patch) || exit 1; \
	done
	touch $@

$(ALIGNER_RTL): $(GRADE_SRC)patched ;

# the top takes its pins from the routed top of release 1.0
$(ALIGNER_DIR)/aligner_floorplan.def: build/aligner/aligner_final.def flow/common/copy_pins.tcl
$(ALIGNER_DIR)/aligner_place.def: flow/aligner/capture_places.tcl
endif

# the partition views that the top is built on, for scripts
.PHONY: print-band-views
print-band-views:
	@echo $(BAND_VIEWS)
