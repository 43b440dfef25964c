# inferred clock gates of release 2.3 in the specification (doc/gates-2.3.rst)

GATE_TABLE_PARTITION ?= build/synth/band-150-lp/clock_gates.tsv
GATE_TABLE_TOP ?= build/synth/aligner-150-lp/clock_gates.tsv
GATE_TABLE_SOURCE ?= .
GATE_TABLE_DOC ?= doc/gates-2.3.rst
GATE_TABLE_OUT ?= build/gate_table
GATE_TABLE = python3 flow/common/gate_table.py --partition $(GATE_TABLE_PARTITION) --top $(GATE_TABLE_TOP) \
	--source $(GATE_TABLE_SOURCE)

.PHONY: gate-table gate-table-check gate-table-cases
gate-table:
	$(GATE_TABLE) --out $(GATE_TABLE_DOC)

gate-table-check:
	mkdir -p $(GATE_TABLE_OUT)
	rm -f $(GATE_TABLE_OUT)/gates-2.3.rst
	$(GATE_TABLE) --out $(GATE_TABLE_OUT)/gates-2.3.rst
	@if diff -u $(GATE_TABLE_DOC) $(GATE_TABLE_OUT)/gates-2.3.rst; then \
		echo "PASS gate table: $(GATE_TABLE_DOC) matches the synthesized netlists"; \
	else \
		echo "FAIL gate table: $(GATE_TABLE_DOC) differs from the synthesized netlists, run make gate-table"; exit 1; \
	fi

# each bad input must stop the check with its own failure line
GATE_TABLE_CASES = $(GATE_TABLE_OUT)/cases
GATE_TABLE_CASE = $(MAKE) --no-print-directory -f flow/common/gate_table.mk gate-table-check \
	GATE_TABLE_OUT=$(GATE_TABLE_CASES)/$(1) $(2) > $(GATE_TABLE_CASES)/$(1).log 2>&1
gate-table-cases:
	rm -rf $(GATE_TABLE_CASES) && mkdir -p $(GATE_TABLE_CASES)
	python3 tests/cases/gate_table/make_cases.py --partition $(GATE_TABLE_PARTITION) --top $(GATE_TABLE_TOP) \
		--source $(GATE_TABLE_SOURCE) --doc $(GATE_TABLE_DOC) --out $(GATE_TABLE_CASES)
	$(call GATE_TABLE_CASE,good)
	grep -x 'PASS gate table: $(GATE_TABLE_DOC) matches the synthesized netlists' $(GATE_TABLE_CASES)/good.log
	@while read -r name expected; do \
		if $(call GATE_TABLE_CASE,$$name,$$(cat $(GATE_TABLE_CASES)/$$name.args)); then \
			echo "gate-table-cases: the check passed on $$name"; exit 1; \
		fi; \
		grep -Fx "$$expected" $(GATE_TABLE_CASES)/$$name.log || \
			{ echo "gate-table-cases: $$name did not fail with '$$expected'"; cat $(GATE_TABLE_CASES)/$$name.log; exit 1; }; \
	done < $(GATE_TABLE_CASES)/expected.txt
	@echo "gate-table-cases: $$(wc -l < $(GATE_TABLE_CASES)/expected.txt) bad inputs failed as expected"

# the gate enable report must fail on an enable that arrives late, and name
# the inferred gates and their bank
GATE_ENABLES_CASE_RUN ?= build/signoff/band-150-lp
GATE_ENABLES_CASE = $(GATE_TABLE_OUT)/late_load
.PHONY: gate-enables-late-load
gate-enables-late-load:
	rm -rf $(GATE_ENABLES_CASE) && mkdir -p $(GATE_ENABLES_CASE)
	if GATE_SDC_EXTRA=tests/cases/gate_table/late_load.sdc GRADE=150 MEASURES_DIR=$(GATE_ENABLES_CASE) \
			flow/checks/run_gate_enables.sh band $(GATE_ENABLES_CASE_RUN) > $(GATE_ENABLES_CASE).log 2>&1; then \
		echo "gate-enables-late-load: the report passed a late enable"; exit 1; \
	fi
	grep -E '^FAIL u_band_gate\.u_icg slow_1p08V_125C enable setup slack -' $(GATE_ENABLES_CASE).log
	grep -E '^FAIL clockgate\$$_[0-9]+ \(u_taps\.shadow_taps\) slow_1p08V_125C enable setup slack -' $(GATE_ENABLES_CASE).log
	grep -E '^  u_taps\.shadow_taps +6 +-[0-9.]+ +[0-9.]+ +fail$$' $(GATE_ENABLES_CASE).log
	grep -E '^  u_fifo\.entries +24 +[0-9.]+ +[0-9.]+ +pass$$' $(GATE_ENABLES_CASE).log
	tail -1 $(GATE_ENABLES_CASE).log
