# continuous integration, run by .ci/run on every landing
# every step works on the low-power 150 MHz build that the tree releases

CI_OUT = build/signoff/ci
CI_STEPS = ci-tools ci-function ci-bench ci-band ci-early ci-floorplan ci-reset ci-scan ci-gds ci-spare \
	ci-footprint ci-gates ci-power ci-mutants
CI_BUILD = GRADE=150 LP=1
CI_BAND_DIR = build/band-150-lp
CI_ALIGNER_DIR = build/aligner-150-lp
CI_BAND_VIEWS = build/aligner-150-lp/band_placeholder

.PHONY: ci $(CI_STEPS)

# every step runs, and the last line counts them
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "ci: $$step"; \
		if $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); echo "ci: $$step passed"; \
		else \
			failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-tools:
	tools/check_tools.sh

# lock, design description and the sign-off bench on both levels
ci-function:
	$(MAKE) --no-print-directory -j 2 --output-sync=target ci-function-band-150-lp ci-function-aligner-150-lp

ci-function-%:
	signoff run signoff/$*.toml --only lock,design,bench --out $(CI_OUT)/$*-function -j 4

# every test of the project's own benches, the seam cases among them
ci-bench:
	TB_OUT=build/tb tb/run.sh
	TB_OUT=build/tb-band tb/run_band.sh

# the partition through global placement with its equivalence proof
ci-band:
	$(MAKE) --no-print-directory $(CI_BUILD) ci-band

# constraints of each level before routing, the top's on the partition's
# stand-in
ci-early: ci-band
	$(MAKE) --no-print-directory $(CI_BUILD) aligner-synth BAND_VIEWS=$(CI_BAND_VIEWS)
	signoff run signoff/band-150-lp.toml --early $(CI_BAND_DIR)/band_place.def --out $(CI_OUT)/band-early -j 4
	signoff run signoff/aligner-150-lp.toml --early build/synth/aligner-150-lp/aligner.v -D band_views=$(CI_BAND_VIEWS) \
		--out $(CI_OUT)/aligner-early -j 4

# outlines, pins, macros, channels, layers and chains of both placed levels
ci-floorplan: ci-band
	$(MAKE) --no-print-directory $(CI_BUILD) aligner-place BAND_VIEWS=$(CI_BAND_VIEWS)
	MEASURES_DIR=build/measures/ci flow/checks/run_floorplan_check.sh band $(CI_BAND_DIR)/band_place.def \
		flow/band/config_150_lp.mk
	MEASURES_DIR=build/measures/ci BAND_LEF=$(CI_BAND_VIEWS)/band.lef flow/checks/run_floorplan_check.sh aligner \
		$(CI_ALIGNER_DIR)/aligner_place.def flow/aligner/config_150_lp.mk

ci-reset:
	tools/reset_check.sh

ci-scan: ci-band
	SCAN_SHIFT_OUT=build/scan_shift/band tools/scan_shift.sh band $(CI_BAND_DIR)/band_place.v
	! SCAN_SHIFT_PLUSARGS=+drop_scan_en=40 SCAN_SHIFT_OUT=build/scan_shift/band_bad \
		tools/scan_shift.sh band $(CI_BAND_DIR)/band_place.v > build/scan_shift/band_bad.txt 2>&1
	grep -q 'scan_en low at a clk_scan edge' build/scan_shift/band_bad/shift.log
	@echo "scan_en assertion: seen to fail on a shift with scan_en dropped"

# the GDS merge check on a clean merge, a clash and a replaced cell
ci-gds: aligner-gds-check-cases

# the spare check and the spare list on their good and bad cases
ci-spare: spare-check-cases spare-list-cases spare-list-fix-cases

# the footprint comparison on its good and bad cases
ci-footprint: footprint-cases

# the generated gate tables against the synthesized netlists of both levels
# (the top's on the partition's stand-in) and on their bad cases
ci-gates:
	$(MAKE) --no-print-directory $(CI_BUILD) band-synth aligner-synth BAND_VIEWS=$(CI_BAND_VIEWS)
	$(MAKE) --no-print-directory gate-table-check gate-table-cases

# the power breakdown on its bad inputs
ci-power: power-cases

ci-mutants:
	signoff run signoff/aligner-150-lp.toml --only coverage,mutants --out $(CI_OUT)/aligner-mutants -j 8
	signoff run signoff/band-150-lp.toml --only coverage,mutants --out $(CI_OUT)/band-mutants -j 8
