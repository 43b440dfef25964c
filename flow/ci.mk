# continuous integration, run by .ci/run on every landing

CI_OUT = build/signoff/ci
CI_STEPS = ci-tools ci-function ci-band ci-early ci-early-150 ci-floorplan ci-reset ci-scan ci-gds ci-spare ci-gates ci-power ci-mutants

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

# lock, design description and the bench on both levels, on release 1.1's
# patched copy of the top, on the 150 MHz grade and on release 2.2's
# patched sources, which the low-power build of release 2.3 reads too, three
# runs side by side
CI_FUNCTION = aligner aligner-eco1 aligner-150 band band-150 band-150-eco2 aligner-150-eco2 band-150-lp aligner-150-lp
ci-function:
	$(MAKE) --no-print-directory eco1-src
	$(MAKE) --no-print-directory GRADE=150 build/src-150/patched
	$(MAKE) --no-print-directory eco2-src
	$(MAKE) --no-print-directory GRADE=150 LP=1 build/src-150-lp/patched
	$(MAKE) --no-print-directory -j 3 --output-sync=target $(addprefix ci-function-,$(CI_FUNCTION))

ci-function-%:
	signoff run signoff/$*.toml --only lock,design,bench --out $(CI_OUT)/$*-function -j 4

# constraints of each level before routing
ci-early: build/band/band_place.def aligner-synth
	signoff run signoff/band.toml --early build/band/band_place.def --out $(CI_OUT)/band-early -j 4
	signoff run signoff/aligner.toml --early $(ALIGNER_SYNTH)/aligner.v -D band_views=$(BAND_VIEWS) \
		--out $(CI_OUT)/aligner-early -j 4
# and of the grade's, on its synthesized netlists, since its placement takes
# its pins from the routed layouts of release 1.0
ci-early-150:
	$(MAKE) --no-print-directory GRADE=150 band-synth aligner-synth
	signoff run signoff/band-150.toml --early build/synth/band-150/band.v --out $(CI_OUT)/band-150-early -j 4
	signoff run signoff/aligner-150.toml --early build/synth/aligner-150/aligner.v \
		-D band_views=$$($(MAKE) --no-print-directory -s GRADE=150 print-band-views) --out $(CI_OUT)/aligner-150-early -j 4

# outlines, pins, macros, channels, layers and chains of both placed levels
ci-floorplan: build/band/band_place.def build/aligner/aligner_place.def
	flow/checks/run_floorplan_check.sh band build/band/band_place.def flow/band/config.mk
	BAND_LEF=$(BAND_LEF) flow/checks/run_floorplan_check.sh aligner build/aligner/aligner_place.def flow/aligner/config.mk

ci-reset:
	tools/reset_check.sh

ci-scan: build/band/band_place.def
	tools/scan_shift.sh band build/band/band_place.v
	! SCAN_SHIFT_PLUSARGS=+drop_scan_en=40 SCAN_SHIFT_OUT=build/scan_shift/band_bad \
		tools/scan_shift.sh band build/band/band_place.v > build/scan_shift/band_bad.txt 2>&1
	grep -q 'scan_en low at a clk_scan edge' build/scan_shift/band_bad/shift.log
	@echo "scan_en assertion: seen to fail on a shift with scan_en dropped"

# the GDS merge check on a clean merge, a clash and a replaced cell
ci-gds: aligner-gds-check-cases

# the spare check and the spare list on their good and bad cases
ci-spare: spare-check-cases spare-list-cases spare-list-fix-cases

# the generated gate tables of release 2.3 against the synthesized netlists
# of both levels (the top's on the partition's stand-in) and on their bad
# cases
ci-gates:
	$(MAKE) --no-print-directory GRADE=150 LP=1 band-synth aligner-synth
	$(MAKE) --no-print-directory gate-table-check gate-table-cases

# the power breakdown on its bad inputs
ci-power: power-cases

ci-mutants:
	signoff run signoff/aligner.toml --only coverage,mutants --out $(CI_OUT)/aligner-mutants -j 8
	signoff run signoff/band.toml --only coverage,mutants --out $(CI_OUT)/band-mutants -j 8
