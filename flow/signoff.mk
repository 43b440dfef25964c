# whole sign-off from a clean checkout

SIGNOFF_JOBS ?= 8
# --release applies the release bars, under which nothing may stay open
SIGNOFF_FLAGS ?=

.PHONY: signoff

# release 2.4, the low-power 150 MHz build of the sources in rtl/, on the
# footprint of the released levels; with make -j 2 the partition's own
# checks run beside the top's build
signoff: signoff-own-150-lp

# the top is built, timed and merged on the low-power partition's views
LP_BAND_FINAL = build/band-150-lp/results/ihp-sg13g2/band/base
LP_ALIGNER_FINAL = build/aligner-150-lp/results/ihp-sg13g2/aligner/base
LP_MEASURES = build/measures/150-lp
SIGNOFF_BAND_LP_RUN = build/signoff/band-150-lp
SIGNOFF_ALIGNER_LP_RUN = build/signoff/aligner-150-lp
LP_CHECKS = GRADE=150 MEASURES_DIR=$(LP_MEASURES) BAND_VIEWS=build/band-150-lp/views

.PHONY: signoff-150-lp build-band-150-lp build-aligner-150-lp signoff-band-150-lp signoff-aligner-150-lp signoff-own-150-lp
signoff-150-lp: signoff-own-150-lp

build-band-150-lp:
	$(MAKE) --no-print-directory GRADE=150 LP=1 band-finish band-views

signoff-band-150-lp: build-band-150-lp
	signoff run signoff/band-150-lp.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_BAND_LP_RUN) -j $(SIGNOFF_JOBS)

build-aligner-150-lp: build-band-150-lp
	$(MAKE) --no-print-directory GRADE=150 LP=1 aligner-finish BAND_VIEWS=build/band-150-lp/views

signoff-aligner-150-lp: build-aligner-150-lp signoff-band-150-lp
	signoff run signoff/aligner-150-lp.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_ALIGNER_LP_RUN) -j $(SIGNOFF_JOBS)

# the project's own measures on the layouts
signoff-own-150-lp: signoff-aligner-150-lp
	mkdir -p $(LP_MEASURES)
	$(call footprint-compare,$(LP_BAND_FINAL)/6_final.def,$(LP_MEASURES)/band_footprint.def,flow/footprint/band.def)
	$(call footprint-compare,$(LP_ALIGNER_FINAL)/6_final.def,$(LP_MEASURES)/aligner_footprint.def,flow/footprint/aligner.def)
	tools/reset_check.sh
	SCAN_SHIFT_OUT=build/scan_shift/band-150-lp tools/scan_shift.sh band $(LP_BAND_FINAL)/6_final.v
	SCAN_SHIFT_OUT=build/scan_shift/aligner-150-lp tools/scan_shift.sh aligner $(LP_ALIGNER_FINAL)/6_final.v \
		$(LP_BAND_FINAL)/6_final.v
	MEASURES_DIR=$(LP_MEASURES) flow/checks/run_floorplan_check.sh band build/band-150-lp/band_place.def \
		flow/band/config_150_lp.mk
	MEASURES_DIR=$(LP_MEASURES) BAND_LEF=build/band-150-lp/views/band.lef flow/checks/run_floorplan_check.sh aligner \
		build/aligner-150-lp/aligner_place.def flow/aligner/config_150_lp.mk
	$(LP_CHECKS) flow/checks/run_spare_check.sh band $(LP_BAND_FINAL)/6_final.def
	$(LP_CHECKS) flow/checks/run_spare_check.sh aligner $(LP_ALIGNER_FINAL)/6_final.def
	$(MAKE) --no-print-directory GRADE=150 LP=1 band-equivalence
	$(MAKE) --no-print-directory GRADE=150 LP=1 BAND_VIEWS=build/band-150-lp/views served-slack
	$(MAKE) --no-print-directory gate-table-check
	$(LP_CHECKS) flow/checks/run_trunk_report.sh aligner $(SIGNOFF_ALIGNER_LP_RUN) $(SIGNOFF_BAND_LP_RUN) \
		| tee $(LP_MEASURES)/trunk_report.txt
	$(LP_CHECKS) flow/checks/run_gate_enables.sh aligner $(SIGNOFF_ALIGNER_LP_RUN) $(SIGNOFF_BAND_LP_RUN)
	$(LP_CHECKS) flow/checks/run_sram_hold.sh $(SIGNOFF_ALIGNER_LP_RUN)
	$(LP_CHECKS) flow/checks/run_flat_timing.sh $(SIGNOFF_ALIGNER_LP_RUN) $(SIGNOFF_BAND_LP_RUN)

# a level's die area and pins against the footprint of the released level
# arguments: routed DEF, footprint written from it, released footprint
define footprint-compare
	python3 flow/footprint/footprint.py $(1) --out $(2) --source $(1)
	diff <(tail -n +2 $(3)) <(tail -n +2 $(2)) > $(2).diff \
		|| { head -20 $(2).diff; echo "footprint: $(1) differs from $(3)"; exit 1; }
	@echo "footprint: $(1) keeps the die area and pins of $(3)"
endef

# the comparison on a pin moved by one grid step and on a changed outline
.PHONY: footprint-cases
footprint-cases:
	mkdir -p build/footprint-cases
	for case in tests/cases/footprint/*.def; do \
		name=$$(basename $$case .def); \
		if $(MAKE) --no-print-directory -s footprint-case FOOTPRINT_CASE=$$case \
				> build/footprint-cases/$$name.log 2>&1; then \
			echo "footprint case $$name: passed, but it must fail"; exit 1; \
		fi; \
		grep -q '^footprint: .* differs from' build/footprint-cases/$$name.log \
			|| { tail -5 build/footprint-cases/$$name.log; exit 1; }; \
		echo "footprint case $$name: fails as it must"; \
	done
	$(MAKE) --no-print-directory -s footprint-case FOOTPRINT_CASE=tests/cases/footprint/good/aligner_final.def

.PHONY: footprint-case
footprint-case:
	$(call footprint-compare,$(FOOTPRINT_CASE),build/footprint-cases/$(notdir $(FOOTPRINT_CASE)).out,flow/footprint/aligner.def)
