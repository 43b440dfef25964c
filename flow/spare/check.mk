# the spare check must pass a clean layout, name the fault in each bad one
# and refuse a layout it cannot read
SPARE_CASES ?= build/spare_check_cases
SPARE_PYTHON ?= python3
SPARE_CASE = $(SPARE_PYTHON) flow/checks/spare_check.py --def $(SPARE_CASES)/$(1).def \
	--lef $(TECH_LEF) --lef $(SC_LEF) --plan $(SPARE_CASES)/plan.json > $(SPARE_CASES)/$(1).log 2>&1

.PHONY: spare-check-cases
spare-check-cases:
	rm -rf $(SPARE_CASES) && mkdir -p $(SPARE_CASES)
	$(SPARE_PYTHON) tests/cases/spares/make_cases.py $(SPARE_CASES)
	$(call SPARE_CASE,good) || { cat $(SPARE_CASES)/good.log; exit 1; }
	grep -x '7 passed, 0 failed' $(SPARE_CASES)/good.log
	for case in cluster_removed input_on_rail wrong_clock tie_over_fanout; do \
		status=0; $(call SPARE_CASE,$$case) || status=$$?; \
		if [ $$status -ne 1 ]; then \
			cat $(SPARE_CASES)/$$case.log; echo "spare-check-cases: the $$case case ended with status $$status"; exit 1; \
		fi; \
	done
	grep -x 'FAIL 1 clusters: 1 problem' $(SPARE_CASES)/cluster_removed.log
	grep -x '  1: cluster south missing, no cell named u_edge.spare_south_\*' $(SPARE_CASES)/cluster_removed.log
	grep -x 'FAIL 3 tied inputs: 1 problem' $(SPARE_CASES)/input_on_rail.log
	grep -x '  3: u_edge.spare_south_nand2_1_1/B on rail VDD' $(SPARE_CASES)/input_on_rail.log
	grep -x 'FAIL 5 clocks: 1 problem' $(SPARE_CASES)/wrong_clock.log
	grep -x '  5: spare_north_sdfrbpq_1_0 clock from u_gate.u_icg/GCLK, planned port clk' $(SPARE_CASES)/wrong_clock.log
	grep -x 'FAIL 2 tie fanout: 1 problem' $(SPARE_CASES)/tie_over_fanout.log
	grep -x '  2: spare_north_tielo_0 drives 5 pins, limit 4' $(SPARE_CASES)/tie_over_fanout.log
	for case in unparsed unknown_cell; do \
		status=0; $(call SPARE_CASE,$$case) || status=$$?; \
		if [ $$status -ne 2 ] || grep -q '^PASS' $(SPARE_CASES)/$$case.log; then \
			cat $(SPARE_CASES)/$$case.log; echo "spare-check-cases: the $$case case ended with status $$status"; exit 1; \
		fi; \
	done
	grep -x 'FAIL spare check: cannot run: .*/unparsed.def:[0-9]*: cannot read the placement of u_core.r0' $(SPARE_CASES)/unparsed.log
	grep -x 'FAIL spare check: cannot run: no LEF has the cell of sg13g2_sdfrbpq_7 (u_core.r1)' $(SPARE_CASES)/unknown_cell.log
	@echo "spare-check-cases: the good case passed and each bad case failed as expected"
