# whole sign-off from a clean checkout, and the hand-off to chip integration

SIGNOFF_JOBS ?= 8
BAND_FINAL = build/band/results/ihp-sg13g2/band/base
ALIGNER_FINAL = build/aligner/results/ihp-sg13g2/aligner/base
MEASURES = build/measures/signoff

.PHONY: signoff signoff-band signoff-aligner signoff-own handoff

# the top is built on the partition's own views, never on the stand-in
signoff: signoff-band signoff-aligner signoff-own

signoff-band:
	$(MAKE) --no-print-directory band-finish band-views
	signoff run signoff/band.toml --out build/signoff/band -j $(SIGNOFF_JOBS)

signoff-aligner: signoff-band
	$(MAKE) --no-print-directory aligner-finish BAND_VIEWS=build/band/views
	signoff run signoff/aligner.toml --out build/signoff/aligner -j $(SIGNOFF_JOBS)

# the project's own measures on the final layouts
signoff-own: signoff-aligner
	mkdir -p $(MEASURES)
	tools/reset_check.sh
	tools/scan_shift.sh band $(BAND_FINAL)/6_final.v
	tools/scan_shift.sh aligner $(ALIGNER_FINAL)/6_final.v $(BAND_FINAL)/6_final.v
	flow/checks/run_floorplan_check.sh band build/band/band_place.def flow/band/config.mk
	BAND_LEF=build/band/views/band.lef flow/checks/run_floorplan_check.sh aligner \
		build/aligner/aligner_place.def flow/aligner/config.mk
	mkdir -p $(MEASURES)/band
	cp build/signoff/band/layout/final.odb $(MEASURES)/band/final.odb
	cp $(BAND_FINAL)/6_final.spef $(MEASURES)/band/final.spef
	flow/checks/run_trunk_report.sh aligner $(ALIGNER_FINAL)/6_final.def $(MEASURES)/band/final.odb \
		| tee $(MEASURES)/trunk_report.txt
	flow/checks/run_gate_enables.sh aligner $(ALIGNER_FINAL)/6_final.def
	flow/checks/run_sram_hold.sh $(ALIGNER_FINAL)/6_final.def
	flow/checks/run_flat_timing.sh $(ALIGNER_FINAL)/6_final.def

# views for chip integration, from the runs above
HANDOFF = build/handoff
handoff:
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/band $(HANDOFF)/aligner
	cp $(BAND_FINAL)/6_final.gds $(HANDOFF)/band/band.gds
	cp build/band/views/band.lef build/band/views/band_slow.lib build/band/views/band_typ.lib \
		build/band/views/band_fast.lib $(HANDOFF)/band/
	cp $(ALIGNER_FINAL)/6_final.gds $(HANDOFF)/aligner/aligner.gds
	cp $(ALIGNER_FINAL)/6_final.v $(HANDOFF)/aligner/aligner.v
	cp $(ALIGNER_FINAL)/6_final.spef $(HANDOFF)/aligner/aligner.spef
	cp flow/constraints/aligner_func.sdc flow/constraints/aligner_shift.sdc $(HANDOFF)/aligner/
	cp $(MEASURES)/trunk_report.txt $(HANDOFF)/aligner/
	ls -R $(HANDOFF)
