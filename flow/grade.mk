ifneq ($(GRADE),)
# the top takes its pins from the footprint of the released top
$(ALIGNER_DIR)/aligner_floorplan.def: flow/footprint/aligner.def flow/common/copy_pins.tcl
$(ALIGNER_DIR)/aligner_place.def: flow/aligner/capture_places.tcl

# timing repair on the routed top, a stage of its own on the route's
# extracted wires, whose database the finishing steps take as the routed one
# release 2.1 first shows that no net carries hold delay into a setup
# critical endpoint, and repairs shift as well, also on the kit's Liberty
SPARE_ECO_SCRIPTS = $(if $(SPARE),$(addprefix flow/spare/,shared_hold_check.tcl eco_shift_scenes.tcl shift_kit_scenes.tcl))
SPARE_ECO_SHIFT = $(if $(SPARE),ECO_SHIFT_SDC=$(CURDIR)/flow/constraints/aligner_shift$(SDC_SUFFIX).sdc)
SPARE_SHARED_HOLD_CHECK = $(if $(SPARE),CHECK_LAYOUT=$(ALIGNER_ROUTED) CHECK_SDC=$(ALIGNER_SDC) \
	CHECK_SPEF_DIR=$(ALIGNER_STAGES)/route_spef CHECK_LIBS_SLOW="$(ALIGNER_LIBS_slow)" CHECK_LIBS_FAST="$(ALIGNER_LIBS_fast)" \
	$(ROUTER) -threads 4 flow/spare/shared_hold_check.tcl 2>&1 | tee $(ALIGNER_DIR)/shared_hold.txt)
ALIGNER_ROUTED = $(ALIGNER_RESULTS)/5_2_route_routed.odb
# the low-power top keeps setup slack for the flat check on the kit's
# Liberty, which reads the top's paths about 0.23 ns slower
ALIGNER_ECO_SETUP_MARGIN = $(if $(LP),0.45,0.05)
$(ALIGNER_DIR)/aligner_final.def: $(ALIGNER_DIR)/aligner_route_eco.def

$(ALIGNER_DIR)/aligner_route_eco.def: $(ALIGNER_DIR)/aligner_route.def flow/aligner/timing_eco.tcl $(SPARE_ECO_SCRIPTS)
	if [ ! -e $(ALIGNER_ROUTED) ] || [ $(ALIGNER_ROUTED) -ot $< ]; then cp $(ALIGNER_RESULTS)/5_2_route.odb $(ALIGNER_ROUTED); fi
	$(SPARE_SHARED_HOLD_CHECK)
	$(SPARE_ECO_SHIFT) START_ODB=$(ALIGNER_ROUTED) OUT_ODB=$(ALIGNER_RESULTS)/5_2_route_eco.odb ECO_FLOW_DIR=flow \
		ECO_LIBS_SLOW="$(ALIGNER_LIBS_slow)" ECO_LIBS_FAST="$(ALIGNER_LIBS_fast)" ECO_SDC=$(ALIGNER_SDC) \
		ECO_SPEF_DIR=$(ALIGNER_STAGES)/route_spef ECO_SETUP_MARGIN=$(ALIGNER_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=0.05 \
		ECO_DRC_REPORT=$(ALIGNER_DIR)/route_eco_drc.rpt MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
		$(ROUTER) -threads 8 flow/aligner/timing_eco.tcl > $(ALIGNER_DIR)/route_eco.log 2>&1 \
		|| { tail -20 $(ALIGNER_DIR)/route_eco.log; exit 1; }
	grep -E '^timing eco:' $(ALIGNER_DIR)/route_eco.log
	grep 'Number of violations' $(ALIGNER_DIR)/route_eco.log | tail -1 | sed 's/.*=/router violations:/' \
		| tee $(ALIGNER_DIR)/route_eco.txt
	grep -qx 'router violations: 0\.' $(ALIGNER_DIR)/route_eco.txt || { echo "timing eco: the router left violations"; exit 1; }
	cp $(ALIGNER_RESULTS)/5_2_route_eco.odb $(ALIGNER_RESULTS)/5_2_route.odb
	$(call ALIGNER_DEF,5_2_route,route_eco)
	$(call aligner-stage-report,route_eco,$(CURDIR)/$@,extracted)
endif

# the partition views that the top is built on, for scripts
.PHONY: print-band-views
print-band-views:
	@echo $(BAND_VIEWS)

# the history capture registers beside their memories, a crop for the records
.PHONY: aligner-capture-picture
aligner-capture-picture: runs/figures/aligner$(GRADE_SUFFIX)_capture.png

runs/figures/aligner$(GRADE_SUFFIX)_capture.png: $(ALIGNER_DIR)/aligner_final.def flow/eco/picture.tcl
	grep -o '^ *- u_adapt\.u_history\.capture[^ ]*' $< | sed -e 's/^ *- //' -e 's/\\/\\\\/g' > $(ALIGNER_DIR)/capture_cells.txt
	PICTURE_DEF=$(CURDIR)/$< PICTURE_PNG=$(CURDIR)/$(ALIGNER_DIR)/capture.png PICTURE_CELLS=$(ALIGNER_DIR)/capture_cells.txt \
		PICTURE_LEFS="$(ALIGNER_LEFS)" QT_QPA_PLATFORM=offscreen \
		timeout 600 openroad -no_init -exit flow/eco/picture.tcl > $(ALIGNER_DIR)/capture_picture.log 2>&1 \
		|| { tail -20 $(ALIGNER_DIR)/capture_picture.log; exit 1; }
	convert $(ALIGNER_DIR)/capture.png -colors 16 PNG8:$@
	test $$(stat -c %s $@) -lt 300000

# the spare clusters on the routed levels of release 2.1, for the README
.PHONY: spare-pictures
spare-pictures: doc/figures/band$(GRADE_SUFFIX)_spares.png doc/figures/aligner$(GRADE_SUFFIX)_spares.png

SPARE_PICTURE = sed -n '/^COMPONENTS/,/^END COMPONENTS/p' $(1) | grep -o '^ *- \(u_rc_out\.\)\?spare_[^ ]*' \
	| sed 's/^ *- //' > $(2)/spare_cells.txt; \
	PICTURE_DEF=$(CURDIR)/$(1) PICTURE_PNG=$(CURDIR)/$(2)/spares.png PICTURE_CELLS=$(2)/spare_cells.txt \
	PICTURE_LEFS="$(3)" QT_QPA_PLATFORM=offscreen \
	timeout 600 openroad -no_init -exit flow/eco/picture.tcl > $(2)/spare_picture.log 2>&1 \
	|| { tail -20 $(2)/spare_picture.log; exit 1; }; \
	convert $(2)/spares.png -colors 16 PNG8:$@; \
	test $$(stat -c %s $@) -lt 300000

doc/figures/band$(GRADE_SUFFIX)_spares.png: $(BAND_DIR)/band_final.def flow/eco/picture.tcl
	$(call SPARE_PICTURE,$<,$(BAND_DIR),$(BAND_LEFS))

doc/figures/aligner$(GRADE_SUFFIX)_spares.png: $(ALIGNER_DIR)/aligner_final.def flow/eco/picture.tcl
	$(call SPARE_PICTURE,$<,$(ALIGNER_DIR),$(ALIGNER_LEFS))

# the clock gates of release 2.3 on the routed top, regional and inferred
.PHONY: gate-picture
gate-picture: runs/figures/aligner$(GRADE_SUFFIX)_gates.png

runs/figures/aligner$(GRADE_SUFFIX)_gates.png: $(ALIGNER_DIR)/aligner_final.def flow/eco/picture.tcl
	grep -o '^ *- \(clockgate\$$_[0-9]*\|[^ ]*u_icg\)' $< | sed 's/^ *- //' > $(ALIGNER_DIR)/gate_cells.txt
	PICTURE_DEF=$(CURDIR)/$< PICTURE_PNG=$(CURDIR)/$(ALIGNER_DIR)/gates.png PICTURE_CELLS=$(ALIGNER_DIR)/gate_cells.txt \
		PICTURE_LEFS="$(ALIGNER_LEFS)" QT_QPA_PLATFORM=offscreen \
		timeout 600 openroad -no_init -exit flow/eco/picture.tcl > $(ALIGNER_DIR)/gate_picture.log 2>&1 \
		|| { tail -20 $(ALIGNER_DIR)/gate_picture.log; exit 1; }
	convert $(ALIGNER_DIR)/gates.png -colors 16 PNG8:$@
	test $$(stat -c %s $@) -lt 300000
