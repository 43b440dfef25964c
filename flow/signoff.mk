# whole sign-off from a clean checkout

SIGNOFF_JOBS ?= 8
# --release applies the release bars, under which nothing may stay open
SIGNOFF_FLAGS ?=
BAND_FINAL = build/band/results/ihp-sg13g2/band/base
ALIGNER_FINAL = build/aligner/results/ihp-sg13g2/aligner/base
MEASURES = build/measures/signoff

.PHONY: signoff signoff-band signoff-aligner signoff-aligner-eco1 signoff-own

# the top is built on the partition's own views, never on the stand-in, and
# release 1.1 is made by ECO on the rebuilt top of release 1.0
signoff: signoff-band signoff-aligner signoff-aligner-eco1 signoff-own

signoff-band:
	$(MAKE) --no-print-directory band-finish band-views
	signoff run signoff/band.toml $(SIGNOFF_FLAGS) --out build/signoff/band -j $(SIGNOFF_JOBS)

signoff-aligner: signoff-band
	$(MAKE) --no-print-directory aligner-finish BAND_VIEWS=build/band/views
	signoff run signoff/aligner.toml $(SIGNOFF_FLAGS) --out build/signoff/aligner -j $(SIGNOFF_JOBS)

signoff-aligner-eco1: signoff-aligner
	$(MAKE) --no-print-directory eco1-finish BAND_VIEWS=build/band/views
	signoff run signoff/aligner-eco1.toml $(SIGNOFF_FLAGS) --out build/signoff/aligner-eco1 -j $(SIGNOFF_JOBS)

# the project's own measures, on the layouts and parasitics of the sign-off runs
SIGNOFF_BAND_RUN = build/signoff/band
SIGNOFF_ALIGNER_RUN = build/signoff/aligner
SIGNOFF_ECO_RUN = build/signoff/aligner-eco1
signoff-own: signoff-aligner-eco1
	mkdir -p $(MEASURES)
	tools/reset_check.sh
	tools/scan_shift.sh band $(BAND_FINAL)/6_final.v
	tools/scan_shift.sh aligner $(ALIGNER_FINAL)/6_final.v $(BAND_FINAL)/6_final.v
	flow/checks/run_floorplan_check.sh band build/band/band_place.def flow/band/config.mk
	BAND_LEF=build/band/views/band.lef flow/checks/run_floorplan_check.sh aligner \
		build/aligner/aligner_place.def flow/aligner/config.mk
	flow/checks/run_trunk_report.sh aligner $(SIGNOFF_ALIGNER_RUN) $(SIGNOFF_BAND_RUN) \
		| tee $(MEASURES)/trunk_report.txt
	flow/checks/run_gate_enables.sh aligner $(SIGNOFF_ALIGNER_RUN) $(SIGNOFF_BAND_RUN)
	flow/checks/run_sram_hold.sh $(SIGNOFF_ALIGNER_RUN)
	flow/checks/run_flat_timing.sh $(SIGNOFF_ALIGNER_RUN) $(SIGNOFF_BAND_RUN)
# the same on the release 1.1 layout, and the released bench on its RTL
	$(MAKE) --no-print-directory eco1-bench-1.0
	RESET_CHECK_OUT=build/reset_check/$(ECO) tools/reset_check.sh $(ECO_SRC)/rtl/top/aligner_regs.sv
	SCAN_SHIFT_OUT=build/scan_shift/aligner-$(ECO) tools/scan_shift.sh aligner $(ECO_RESULTS)/6_final.v $(BAND_FINAL)/6_final.v
	MEASURES_DIR=build/measures/$(ECO) BAND_LEF=build/band/views/band.lef flow/checks/run_floorplan_check.sh aligner \
		build/aligner/aligner_$(ECO)_final.def flow/aligner/config.mk
	mkdir -p $(MEASURES)/$(ECO)
	MEASURES_DIR=build/measures/$(ECO) flow/checks/run_trunk_report.sh aligner $(SIGNOFF_ECO_RUN) $(SIGNOFF_BAND_RUN) \
		| tee $(MEASURES)/$(ECO)/trunk_report.txt
	MEASURES_DIR=build/measures/$(ECO) flow/checks/run_gate_enables.sh aligner $(SIGNOFF_ECO_RUN) $(SIGNOFF_BAND_RUN)
	MEASURES_DIR=build/measures/$(ECO) flow/checks/run_sram_hold.sh $(SIGNOFF_ECO_RUN)
	MEASURES_DIR=build/measures/$(ECO) flow/checks/run_flat_timing.sh $(SIGNOFF_ECO_RUN) $(SIGNOFF_BAND_RUN)
# antenna ratios of the merged layouts, with a driver protecting only the
# layers from the one that joins it upward (flow/checks/strict_antenna.py);
# the kit's deck, run by sign-off, takes a driver anywhere on the net as a
# diode for the whole net
	$(MAKE) --no-print-directory antenna-strict

ANTENNA_OUT = build/antenna
ANTENNA_THREADS ?= 4
STRICT_ANTENNA = python3 flow/checks/strict_antenna.py --threads $(ANTENNA_THREADS)

.PHONY: antenna-strict antenna-strict-cases
antenna-strict:
	mkdir -p $(ANTENNA_OUT)
	$(STRICT_ANTENNA) --gds $(BAND_FINAL)/6_final.gds --top band --out $(ANTENNA_OUT)/band \
		| tee $(ANTENNA_OUT)/band.txt
	$(STRICT_ANTENNA) --gds $(ALIGNER_FINAL)/6_final.gds --top aligner --out $(ANTENNA_OUT)/aligner \
		| tee $(ANTENNA_OUT)/aligner.txt
	$(STRICT_ANTENNA) --gds $(ECO_RESULTS)/6_final.gds --top aligner --out $(ANTENNA_OUT)/aligner-$(ECO) \
		| tee $(ANTENNA_OUT)/aligner-$(ECO).txt

# the check on a gate with a long wire whose driver joins it through Metal2
# only, which it must report, and on the same gate with a short wire
antenna-strict-cases:
	rm -rf $(ANTENNA_OUT)/cases && mkdir -p $(ANTENNA_OUT)/cases
	$(ALIGNER_PYTHON) tests/cases/antenna/make_cases.py $(ANTENNA_OUT)/cases
	$(STRICT_ANTENNA) --gds $(ANTENNA_OUT)/cases/short_wire.gds --top antenna_case --out $(ANTENNA_OUT)/cases/short
	if $(STRICT_ANTENNA) --gds $(ANTENNA_OUT)/cases/long_wire.gds --top antenna_case \
		--out $(ANTENNA_OUT)/cases/long > $(ANTENNA_OUT)/cases/long.txt 2>&1; then \
		echo "antenna-strict-cases: the check passed the long wire"; exit 1; fi
	grep '^strict antenna: Ant.b_Metal1: 1 markers, worst ratio 370.6$$' $(ANTENNA_OUT)/cases/long.txt
