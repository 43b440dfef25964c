# whole sign-off from a clean checkout

SIGNOFF_JOBS ?= 8
# --release applies the release bars, under which nothing may stay open
SIGNOFF_FLAGS ?=
BAND_FINAL = build/band/results/ihp-sg13g2/band/base
ALIGNER_FINAL = build/aligner/results/ihp-sg13g2/aligner/base
MEASURES = build/measures/signoff

.PHONY: signoff build-band build-aligner signoff-band signoff-aligner signoff-aligner-eco1 signoff-own

# releases 1.0 and 1.1, the 150 MHz grade of release 2.0, its spare layout
# of release 2.1 and the metal-only ECO 2 of release 2.2 on that layout.
# The top is built on the partition's own views, never on the stand-in,
# release 1.1 is made by ECO on the rebuilt top of release 1.0, the grade's
# levels take their pins from the routed levels of 1.0, and release 2.2
# edits copies of the routed levels of 2.1. With make -j 3 the chains run
# three at a time.
signoff: signoff-own signoff-own-150 signoff-own-150-spare signoff-own-150-eco2 signoff-own-150-lp

build-band:
	$(MAKE) --no-print-directory band-finish band-views

signoff-band: build-band
	signoff run signoff/band.toml $(SIGNOFF_FLAGS) --out build/signoff/band -j $(SIGNOFF_JOBS)

build-aligner: build-band
	$(MAKE) --no-print-directory aligner-finish BAND_VIEWS=build/band/views

signoff-aligner: build-aligner signoff-band
	signoff run signoff/aligner.toml $(SIGNOFF_FLAGS) --out build/signoff/aligner -j $(SIGNOFF_JOBS)

signoff-aligner-eco1: signoff-aligner
	$(MAKE) --no-print-directory eco1-finish BAND_VIEWS=build/band/views
	signoff run signoff/aligner-eco1.toml $(SIGNOFF_FLAGS) --out build/signoff/aligner-eco1 -j $(SIGNOFF_JOBS)

# the project's own measures, on the layouts and parasitics of the sign-off runs
SIGNOFF_BAND_RUN = build/signoff/band
SIGNOFF_ALIGNER_RUN = build/signoff/aligner
SIGNOFF_ECO_RUN = build/signoff/aligner-eco1
signoff-own: signoff-aligner-eco1 signoff-band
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

# 150 MHz grade of release 2.0
# the grade keeps the pins of release 1.0, so each level starts once the
# released one is routed
GRADE_BAND_FINAL = build/band-150/results/ihp-sg13g2/band/base
GRADE_ALIGNER_FINAL = build/aligner-150/results/ihp-sg13g2/aligner/base
GRADE_MEASURES = build/measures/150
SIGNOFF_BAND_150_RUN = build/signoff/band-150
SIGNOFF_ALIGNER_150_RUN = build/signoff/aligner-150

.PHONY: signoff-150 build-band-150 build-aligner-150 signoff-band-150 signoff-aligner-150 signoff-own-150
signoff-150: signoff-own-150

build-band-150: build-band
	$(MAKE) --no-print-directory GRADE=150 band-finish band-views

signoff-band-150: build-band-150
	signoff run signoff/band-150.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_BAND_150_RUN) -j $(SIGNOFF_JOBS)

# the grade's sources are copied once, ahead of both tops of the grade,
# which make -j 3 signoff builds side by side
.PHONY: grade-sources
grade-sources:
	$(MAKE) --no-print-directory GRADE=150 build/src-150/patched

build-aligner-150: build-band-150 build-aligner grade-sources
	$(MAKE) --no-print-directory GRADE=150 aligner-finish BAND_VIEWS=build/band-150/views

signoff-aligner-150: build-aligner-150 signoff-band-150
	signoff run signoff/aligner-150.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_ALIGNER_150_RUN) -j $(SIGNOFF_JOBS)

# the project's own measures on the grade's layouts, against its constraints
signoff-own-150: signoff-aligner-150
	mkdir -p $(GRADE_MEASURES)
	RESET_CHECK_OUT=build/reset_check/150 tools/reset_check.sh build/src-150/rtl/top/aligner_regs.sv
	SCAN_SHIFT_OUT=build/scan_shift/band-150 tools/scan_shift.sh band $(GRADE_BAND_FINAL)/6_final.v
	SCAN_SHIFT_OUT=build/scan_shift/aligner-150 tools/scan_shift.sh aligner $(GRADE_ALIGNER_FINAL)/6_final.v $(GRADE_BAND_FINAL)/6_final.v
	MEASURES_DIR=$(GRADE_MEASURES) flow/checks/run_floorplan_check.sh band build/band-150/band_place.def flow/band/config_150.mk
	MEASURES_DIR=$(GRADE_MEASURES) BAND_LEF=build/band-150/views/band.lef flow/checks/run_floorplan_check.sh aligner \
		build/aligner-150/aligner_place.def flow/aligner/config_150.mk
	GRADE=150 MEASURES_DIR=$(GRADE_MEASURES) BAND_VIEWS=build/band-150/views flow/checks/run_trunk_report.sh aligner \
		$(SIGNOFF_ALIGNER_150_RUN) $(SIGNOFF_BAND_150_RUN) | tee $(GRADE_MEASURES)/trunk_report.txt
	GRADE=150 MEASURES_DIR=$(GRADE_MEASURES) BAND_VIEWS=build/band-150/views flow/checks/run_gate_enables.sh aligner \
		$(SIGNOFF_ALIGNER_150_RUN) $(SIGNOFF_BAND_150_RUN)
	GRADE=150 MEASURES_DIR=$(GRADE_MEASURES) BAND_VIEWS=build/band-150/views flow/checks/run_sram_hold.sh $(SIGNOFF_ALIGNER_150_RUN)
	GRADE=150 MEASURES_DIR=$(GRADE_MEASURES) BAND_VIEWS=build/band-150/views flow/checks/run_flat_timing.sh \
		$(SIGNOFF_ALIGNER_150_RUN) $(SIGNOFF_BAND_150_RUN)

# release 2.1, the grade with spare cells
# it keeps the pins of release 1.0 as the grade does, and with make -j 3 it
# is built and signed off beside releases 1.1 and 2.0
SPARE_BAND_FINAL = build/band-150-spare/results/ihp-sg13g2/band/base
SPARE_ALIGNER_FINAL = build/aligner-150-spare/results/ihp-sg13g2/aligner/base
SPARE_MEASURES = build/measures/150-spare
SIGNOFF_BAND_SPARE_RUN = build/signoff/band-150-spare
SIGNOFF_ALIGNER_SPARE_RUN = build/signoff/aligner-150-spare
SPARE_CHECKS = GRADE=150 MEASURES_DIR=$(SPARE_MEASURES) BAND_VIEWS=build/band-150-spare/views

.PHONY: signoff-150-spare build-band-150-spare build-aligner-150-spare signoff-band-150-spare \
	signoff-aligner-150-spare signoff-own-150-spare
signoff-150-spare: signoff-own-150-spare

build-band-150-spare: build-band
	$(MAKE) --no-print-directory GRADE=150 SPARE=1 band-finish band-views

signoff-band-150-spare: build-band-150-spare
	signoff run signoff/band-150-spare.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_BAND_SPARE_RUN) -j $(SIGNOFF_JOBS)

build-aligner-150-spare: build-band-150-spare build-aligner grade-sources
	$(MAKE) --no-print-directory GRADE=150 SPARE=1 aligner-finish BAND_VIEWS=build/band-150-spare/views

signoff-aligner-150-spare: build-aligner-150-spare signoff-band-150-spare
	signoff run signoff/aligner-150-spare.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_ALIGNER_SPARE_RUN) -j $(SIGNOFF_JOBS)

# the project's own measures on the layouts of release 2.1, the spare
# check and the partition's equivalence with its spare flops among them
signoff-own-150-spare: signoff-aligner-150-spare
	mkdir -p $(SPARE_MEASURES)
	SCAN_SHIFT_OUT=build/scan_shift/band-150-spare tools/scan_shift.sh band $(SPARE_BAND_FINAL)/6_final.v
	SCAN_SHIFT_OUT=build/scan_shift/aligner-150-spare tools/scan_shift.sh aligner $(SPARE_ALIGNER_FINAL)/6_final.v \
		$(SPARE_BAND_FINAL)/6_final.v
	MEASURES_DIR=$(SPARE_MEASURES) flow/checks/run_floorplan_check.sh band build/band-150-spare/band_place.def \
		flow/band/config_150_spare.mk
	MEASURES_DIR=$(SPARE_MEASURES) BAND_LEF=build/band-150-spare/views/band.lef flow/checks/run_floorplan_check.sh aligner \
		build/aligner-150-spare/aligner_place.def flow/aligner/config_150_spare.mk
	$(SPARE_CHECKS) flow/checks/run_spare_check.sh band $(SPARE_BAND_FINAL)/6_final.def
	$(SPARE_CHECKS) flow/checks/run_spare_check.sh aligner $(SPARE_ALIGNER_FINAL)/6_final.def
	$(MAKE) --no-print-directory GRADE=150 SPARE=1 band-equivalence
	$(SPARE_CHECKS) flow/checks/run_trunk_report.sh aligner $(SIGNOFF_ALIGNER_SPARE_RUN) $(SIGNOFF_BAND_SPARE_RUN) \
		| tee $(SPARE_MEASURES)/trunk_report.txt
	$(SPARE_CHECKS) flow/checks/run_gate_enables.sh aligner $(SIGNOFF_ALIGNER_SPARE_RUN) $(SIGNOFF_BAND_SPARE_RUN)
	$(SPARE_CHECKS) flow/checks/run_sram_hold.sh $(SIGNOFF_ALIGNER_SPARE_RUN)
	$(SPARE_CHECKS) flow/checks/run_flat_timing.sh $(SIGNOFF_ALIGNER_SPARE_RUN) $(SIGNOFF_BAND_SPARE_RUN)

# release 2.2, metal-only ECO 2 on copies of the routed levels of release 2.1
# the top's sign-off reads the partition's run for its level, and is timed
# and merged on the edited partition's views
ECO2_BAND_FINAL = build/eco2/band/work/results/ihp-sg13g2/band/eco2
ECO2_ALIGNER_FINAL = build/eco2/aligner/work/results/ihp-sg13g2/aligner/eco2
ECO2_MEASURES = build/measures/150-eco2
SIGNOFF_BAND_ECO2_RUN = build/signoff/band-150-eco2
SIGNOFF_ALIGNER_ECO2_RUN = build/signoff/aligner-150-eco2
ECO2_CHECKS = GRADE=150 MEASURES_DIR=$(ECO2_MEASURES) BAND_VIEWS=build/eco2/band/views

.PHONY: signoff-150-eco2 build-band-150-eco2 build-aligner-150-eco2 signoff-band-150-eco2 \
	signoff-aligner-150-eco2 signoff-own-150-eco2
signoff-150-eco2: signoff-own-150-eco2

build-band-150-eco2: build-band-150-spare
	$(MAKE) --no-print-directory eco2-band

signoff-band-150-eco2: build-band-150-eco2
	signoff run signoff/band-150-eco2.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_BAND_ECO2_RUN) -j $(SIGNOFF_JOBS)

build-aligner-150-eco2: build-aligner-150-spare build-band-150-eco2
	$(MAKE) --no-print-directory eco2-aligner

signoff-aligner-150-eco2: build-aligner-150-eco2 signoff-band-150-eco2
	signoff run signoff/aligner-150-eco2.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_ALIGNER_ECO2_RUN) -j $(SIGNOFF_JOBS)

# the project's own measures on the layouts of release 2.2, with the spare
# check reading the edit lists, and the stage's own checks
signoff-own-150-eco2: signoff-aligner-150-eco2
	mkdir -p $(ECO2_MEASURES)
	RESET_CHECK_OUT=build/reset_check/eco2 tools/reset_check.sh $(wildcard build/eco2/aligner/src/rtl/*/*.sv)
	SCAN_SHIFT_OUT=build/scan_shift/band-150-eco2 tools/scan_shift.sh band $(ECO2_BAND_FINAL)/6_final.v
	SCAN_SHIFT_OUT=build/scan_shift/aligner-150-eco2 tools/scan_shift.sh aligner $(ECO2_ALIGNER_FINAL)/6_final.v \
		$(ECO2_BAND_FINAL)/6_final.v
# the floorplan targets are read on the placed layouts of 2.1, whose cells
# and places the frozen check holds unchanged in 2.2
	MEASURES_DIR=$(ECO2_MEASURES) flow/checks/run_floorplan_check.sh band build/band-150-spare/band_place.def \
		flow/band/config_150_spare.mk
	MEASURES_DIR=$(ECO2_MEASURES) BAND_LEF=build/eco2/band/views/band.lef flow/checks/run_floorplan_check.sh aligner \
		build/aligner-150-spare/aligner_place.def flow/aligner/config_150_spare.mk
	$(ECO2_CHECKS) SPARE_EDITS=build/eco2/band/edits.tcl SPARE_WIRING=build/eco2/band/stages/wiring.txt \
		flow/checks/run_spare_check.sh band $(ECO2_BAND_FINAL)/6_final.def
	$(ECO2_CHECKS) SPARE_EDITS=build/eco2/aligner/edits.tcl SPARE_WIRING=build/eco2/aligner/stages/wiring.txt \
		flow/checks/run_spare_check.sh aligner $(ECO2_ALIGNER_FINAL)/6_final.def
	$(ECO2_CHECKS) flow/checks/run_trunk_report.sh aligner $(SIGNOFF_ALIGNER_ECO2_RUN) $(SIGNOFF_BAND_ECO2_RUN) \
		| tee $(ECO2_MEASURES)/trunk_report.txt
	$(ECO2_CHECKS) flow/checks/run_gate_enables.sh aligner $(SIGNOFF_ALIGNER_ECO2_RUN) $(SIGNOFF_BAND_ECO2_RUN)
	$(ECO2_CHECKS) flow/checks/run_sram_hold.sh $(SIGNOFF_ALIGNER_ECO2_RUN)
	$(ECO2_CHECKS) flow/checks/run_flat_timing.sh $(SIGNOFF_ALIGNER_ECO2_RUN) $(SIGNOFF_BAND_ECO2_RUN)
	$(MAKE) --no-print-directory eco2-checks

# release 2.3, the low-power build of the grade on the sources of release
# 2.2, with the spare plans of 2.1; the top is built, timed and merged on the
# low-power partition's views
LP_BAND_FINAL = build/band-150-lp/results/ihp-sg13g2/band/base
LP_ALIGNER_FINAL = build/aligner-150-lp/results/ihp-sg13g2/aligner/base
LP_MEASURES = build/measures/150-lp
SIGNOFF_BAND_LP_RUN = build/signoff/band-150-lp
SIGNOFF_ALIGNER_LP_RUN = build/signoff/aligner-150-lp
LP_CHECKS = GRADE=150 MEASURES_DIR=$(LP_MEASURES) BAND_VIEWS=build/band-150-lp/views

.PHONY: signoff-150-lp build-band-150-lp build-aligner-150-lp signoff-band-150-lp signoff-aligner-150-lp signoff-own-150-lp
signoff-150-lp: signoff-own-150-lp

build-band-150-lp: build-band
	$(MAKE) --no-print-directory GRADE=150 LP=1 band-finish band-views

# the frozen check compares each level with the routed level of release 2.1
signoff-band-150-lp: build-band-150-lp build-band-150-spare
	signoff run signoff/band-150-lp.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_BAND_LP_RUN) -j $(SIGNOFF_JOBS)

build-aligner-150-lp: build-band-150-lp build-aligner
	$(MAKE) --no-print-directory GRADE=150 LP=1 aligner-finish BAND_VIEWS=build/band-150-lp/views

signoff-aligner-150-lp: build-aligner-150-lp signoff-band-150-lp build-aligner-150-spare
	signoff run signoff/aligner-150-lp.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_ALIGNER_LP_RUN) -j $(SIGNOFF_JOBS)

# the project's own measures on the layouts of release 2.3
signoff-own-150-lp: signoff-aligner-150-lp
	mkdir -p $(LP_MEASURES)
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
