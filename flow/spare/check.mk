# the spare check must pass a clean layout, name the fault in each bad one
# and refuse a layout it cannot read
SPARE_CASES ?= build/spare_check_cases
SPARE_PYTHON ?= python3
SPARE_CASE = $(SPARE_PYTHON) flow/checks/spare_check.py --def $(SPARE_CASES)/$(1).def \
	--lef $(TECH_LEF) --lef $(SC_LEF) --plan $(SPARE_CASES)/plan.json > $(SPARE_CASES)/$(1).log 2>&1
# after a fix: the log's name, the layout, the edit lists and any further options
SPARE_FIX_CASE = $(SPARE_PYTHON) flow/checks/spare_check.py --def $(SPARE_CASES)/$(2).def \
	--lef $(TECH_LEF) --lef $(SC_LEF) --plan $(SPARE_CASES)/plan.json \
	$(foreach list,$(3),--edits $(SPARE_CASES)/$(list).tcl) $(4) > $(SPARE_CASES)/$(1).log 2>&1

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
	$(call SPARE_FIX_CASE,used_good,used_good,used,--wiring $(SPARE_CASES)/wiring.txt) \
		|| { cat $(SPARE_CASES)/used_good.log; exit 1; }
	grep -x 'PASS 8 used spares: 2 spares used by the fix (1 from the wiring file), 4 pins on the nets listed, 0 other inputs on their ties' \
		$(SPARE_CASES)/used_good.log
	grep -x '8 passed, 0 failed' $(SPARE_CASES)/used_good.log
	status=0; $(call SPARE_FIX_CASE,used_miswired,used_miswired,used,--wiring $(SPARE_CASES)/wiring.txt) || status=$$?; \
		[ $$status -eq 1 ] || { cat $(SPARE_CASES)/used_miswired.log; echo "spare-check-cases: used_miswired ended with status $$status"; exit 1; }
	grep -x 'FAIL 8 used spares: 1 problem' $(SPARE_CASES)/used_miswired.log
	grep -Fx '  8: spare_north_nand2_1_0/B on u_core.r1_q, listed on u_core.count[0]_q (used.tcl:3)' $(SPARE_CASES)/used_miswired.log
	status=0; $(call SPARE_FIX_CASE,used_far,used_far,used flop,--wiring $(SPARE_CASES)/wiring.txt) || status=$$?; \
		[ $$status -eq 1 ] || { cat $(SPARE_CASES)/used_far.log; echo "spare-check-cases: used_far ended with status $$status"; exit 1; }
	grep -x 'FAIL 7 distance: 2 problems' $(SPARE_CASES)/used_far.log
	grep -x '  7: u_core.r1 at (45.0, 15.0): flop used up, none free, 40.0 um before the fix' $(SPARE_CASES)/used_far.log
	grep -x 'PASS 8 used spares: .*' $(SPARE_CASES)/used_far.log
	for case in bad_line unknown_spare; do \
		status=0; $(call SPARE_FIX_CASE,$$case,used_good,$$case) || status=$$?; \
		if [ $$status -ne 2 ] || grep -q '^PASS' $(SPARE_CASES)/$$case.log; then \
			cat $(SPARE_CASES)/$$case.log; echo "spare-check-cases: the $$case case ended with status $$status"; exit 1; \
		fi; \
	done
	grep -Fx "FAIL spare check: cannot run: bad_line.tcl:2: cannot read 'u_core.count[0]_q', only [spare_q INST] and \$$VAR are substituted" \
		$(SPARE_CASES)/bad_line.log
	grep -x 'FAIL spare check: cannot run: unknown_spare.tcl:2: no cell spare_north_nand2_1_5 in the layout' \
		$(SPARE_CASES)/unknown_spare.log
	@echo "spare-check-cases: the good cases passed and each bad case failed as expected"

# the spare list marks the spares of a fix on the top and in every
# instance of the partition, and stops on a list of the other level
SPARE_LIST_FIX ?= build/spare_list_fix_cases
SPARE_LIST_CHIP = $(SPARE_PYTHON) flow/spare/spare_list.py --lef $(SC_LEF) --lef $(SPARE_LIST_FIX)/unit.lef \
	--plan $(SPARE_LIST_FIX)/chip.json --def $(SPARE_LIST_FIX)/chip.def --partition-def $(SPARE_LIST_FIX)/unit.def \
	--partition-plan $(SPARE_LIST_FIX)/unit.json --instance u_unit0 --instance u_unit1 --instance u_unit2 --used-label fix

.PHONY: spare-list-fix-cases
spare-list-fix-cases:
	rm -rf $(SPARE_LIST_FIX) && mkdir -p $(SPARE_LIST_FIX)
	$(SPARE_PYTHON) tests/cases/spare_list/make_cases.py $(SPARE_LIST_FIX)
	$(SPARE_LIST_CHIP) --edits tests/cases/spare_list/chip_fix.tcl --partition-edits tests/cases/spare_list/unit_fix.tcl \
		--out $(SPARE_LIST_FIX)/chip_fix_spares.csv
	diff tests/cases/spare_list/chip_fix_spares.csv $(SPARE_LIST_FIX)/chip_fix_spares.csv
	if $(SPARE_LIST_CHIP) --partition-edits tests/cases/spare_list/chip_fix.tcl --out $(SPARE_LIST_FIX)/swapped.csv \
			> $(SPARE_LIST_FIX)/swapped.log; then \
		echo "spare-list-fix-cases: the list took the top's edits as the partition's"; exit 1; \
	fi
	grep -x 'FAIL spare list: chip_fix.tcl:2: no cell spare_glue_nand2_1_0 in the layout' $(SPARE_LIST_FIX)/swapped.log
	test ! -e $(SPARE_LIST_FIX)/swapped.csv

# setup slack of the registers that the spares serve on the built levels,
# against the tenth-percentile slack that each plan's distance bound needs
# (0.32 ns in the partition, 1.28 ns in the top), for builds that size
# cells down
SERVED_DIR = build/measures/served$(GRADE_SUFFIX)
SERVED_SLACK = python3 flow/spare/served_slack.py --liberty $(SLOW_LIB)
.PHONY: served-slack
served-slack:
	mkdir -p $(SERVED_DIR)
	DEF_FILE=$(BAND_RESULTS)/6_final.def LEF_FILES="$(BAND_LEFS)" SPEF_FILE=$(BAND_STAGES)/final_spef/slow.spef \
		LIB_FILES="$(SLOW_LIB)" SDC_FILE=$(BAND_FUNC_SDC) SLACK_FILE=$(SERVED_DIR)/band_slack.txt \
		timeout 1200 $(TIMER) flow/eco/derive_slack.tcl > $(SERVED_DIR)/band_slack.log 2>&1 \
		|| { tail -20 $(SERVED_DIR)/band_slack.log; exit 1; }
	$(SERVED_SLACK) --level band --netlist $(BAND_RESULTS)/6_final.v --slack $(SERVED_DIR)/band_slack.txt \
		--plan flow/spare/band.json --least 0.32 | tee $(SERVED_DIR)/band.txt
	DEF_FILE=$(CURDIR)/$(ALIGNER_DIR)/aligner_final.def LEF_FILES="$(ALIGNER_LEFS)" \
		SPEF_FILE=$(ALIGNER_STAGES)/final_spef/slow.spef LIB_FILES="$(ALIGNER_LIBS_slow)" SDC_FILE=$(ALIGNER_SDC) \
		SLACK_FILE=$(SERVED_DIR)/aligner_slack.txt timeout 1200 $(TIMER) flow/eco/derive_slack.tcl \
		> $(SERVED_DIR)/aligner_slack.log 2>&1 || { tail -20 $(SERVED_DIR)/aligner_slack.log; exit 1; }
	$(SERVED_SLACK) --level aligner --netlist $(ALIGNER_RESULTS)/6_final.v --slack $(SERVED_DIR)/aligner_slack.txt \
		--plan flow/spare/aligner.json --least 1.28 | tee $(SERVED_DIR)/aligner.txt
