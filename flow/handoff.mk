# views for chip integration, from the databases of the sign-off runs
# each source has a variable of its own, and HANDOFF is the output folder

# release 2.4 is the only release that the tree builds; the hand-offs of
# releases 1.0 to 2.3 are made at commit 164b13a, and their manifests stay in
# runs/release/
HANDOFF_RELEASE ?= 2.4
ifneq ($(HANDOFF_RELEASE),2.4)
$(error the tree builds release 2.4 alone; releases 1.0 to 2.3 are built and handed off at commit 164b13a)
endif
HANDOFF ?= build/handoff-2.4
HANDOFF_BUILD_SUFFIX = -150-lp
HANDOFF_SDC_SUFFIX = _150
HANDOFF_BAND_RESULTS ?= $(LP_BAND_FINAL)
HANDOFF_ALIGNER_RESULTS ?= $(LP_ALIGNER_FINAL)
HANDOFF_TRUNK_REPORT ?= $(LP_MEASURES)/trunk_report.txt
HANDOFF_EARLIER ?=
# spare cells of each level, the top's list with the partitions' spares in
# the top's coordinates
HANDOFF_SPARE_VIEWS = --written band/band_spares.csv=$(HANDOFF_BAND_DEF) \
	--written aligner/aligner_spares.csv=$(HANDOFF_ALIGNER_DEF)
HANDOFF_SPARE_LISTS = python3 flow/spare/spare_list.py --def $(HANDOFF_BAND_DEF) --plan flow/spare/band.json \
		$(foreach lef,$(HANDOFF_BAND_LEFS),--lef $(lef)) --out $(HANDOFF)/band/band_spares.csv \
	&& python3 flow/spare/spare_list.py --def $(HANDOFF_ALIGNER_DEF) --plan flow/spare/aligner.json \
		$(foreach lef,$(HANDOFF_ALIGNER_LEFS),--lef $(lef)) --partition-def $(HANDOFF_BAND_DEF) \
		--partition-plan flow/spare/band.json $(foreach band,0 1 2 3,--instance u_band$(band)) \
		--out $(HANDOFF)/aligner/aligner_spares.csv
HANDOFF_BAND_RUN ?= build/signoff/band$(HANDOFF_BUILD_SUFFIX)
HANDOFF_ALIGNER_RUN ?= build/signoff/aligner$(HANDOFF_BUILD_SUFFIX)
HANDOFF_BAND_VIEWS ?= build/band$(HANDOFF_BUILD_SUFFIX)/views

HANDOFF_BAND_DEF ?= $(HANDOFF_BAND_RESULTS)/6_final.def
HANDOFF_BAND_GDS ?= $(HANDOFF_BAND_RESULTS)/6_final.gds
HANDOFF_BAND_NETLIST ?= $(HANDOFF_BAND_RESULTS)/6_final.v
# parasitics as sign-off extracts them, one file a corner
HANDOFF_BAND_SPEF_DIR ?= build/band$(HANDOFF_BUILD_SUFFIX)/stages/final_spef
HANDOFF_BAND_LEF ?= $(HANDOFF_BAND_VIEWS)/band.lef
HANDOFF_BAND_LIB_slow ?= $(HANDOFF_BAND_VIEWS)/band_slow.lib
HANDOFF_BAND_LIB_typ ?= $(HANDOFF_BAND_VIEWS)/band_typ.lib
HANDOFF_BAND_LIB_fast ?= $(HANDOFF_BAND_VIEWS)/band_fast.lib

HANDOFF_ALIGNER_DEF ?= $(HANDOFF_ALIGNER_RESULTS)/6_final.def
HANDOFF_ALIGNER_GDS ?= $(HANDOFF_ALIGNER_RESULTS)/6_final.gds
HANDOFF_ALIGNER_NETLIST ?= $(HANDOFF_ALIGNER_RESULTS)/6_final.v
HANDOFF_ALIGNER_SPEF_DIR ?= build/aligner$(HANDOFF_BUILD_SUFFIX)/stages/final_spef

HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
HANDOFF_CELLS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
HANDOFF_CELLS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
HANDOFF_CELLS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
HANDOFF_SRAM_slow = slow_1p08V_125C
HANDOFF_SRAM_typ = typ_1p20V_25C
HANDOFF_SRAM_fast = fast_1p32V_m55C

HANDOFF_BAND_LEFS = $(TECH_LEF) $(SC_LEF)
HANDOFF_ALIGNER_LEFS = $(TECH_LEF) $(SC_LEF) $(foreach sram,$(ALIGNER_SRAMS),$(ALIGNER_SRAM_DIR)/lef/$(sram).lef) \
	$(HANDOFF_BAND_LEF)
HANDOFF_ALIGNER_LIBS = $(HANDOFF_CELLS_$(1)) \
	$(foreach sram,$(ALIGNER_SRAMS),$(ALIGNER_SRAM_DIR)/lib/$(sram)_$(HANDOFF_SRAM_$(1)).lib) $(HANDOFF_BAND_LIB_$(1))

# views and where each comes from
HANDOFF_VIEWS = --run band=$(HANDOFF_BAND_RUN) --run aligner=$(HANDOFF_ALIGNER_RUN) \
	--copy band/band.lef=$(HANDOFF_BAND_LEF) \
	$(foreach corner,$(HANDOFF_CORNERS),--copy band/band_$(corner).lib=$(HANDOFF_BAND_LIB_$(corner))) \
	--copy band/band.gds=$(HANDOFF_BAND_GDS) --copy band/band.v=$(HANDOFF_BAND_NETLIST) \
	$(foreach corner,$(HANDOFF_CORNERS),--copy band/band_$(corner).spef=$(HANDOFF_BAND_SPEF_DIR)/$(corner).spef) \
	--copy aligner/aligner.gds=$(HANDOFF_ALIGNER_GDS) --copy aligner/aligner.v=$(HANDOFF_ALIGNER_NETLIST) \
	$(foreach corner,$(HANDOFF_CORNERS),--copy aligner/aligner_$(corner).spef=$(HANDOFF_ALIGNER_SPEF_DIR)/$(corner).spef) \
	--copy aligner/trunk_report.txt=$(HANDOFF_TRUNK_REPORT) \
	$(foreach mode,$(HANDOFF_MODES),--written band/band_$(mode).sdc=$(HANDOFF_BAND_DEF) \
		--written aligner/aligner_$(mode).sdc=$(HANDOFF_ALIGNER_DEF)) \
	--written aligner/aligner.lef=$(HANDOFF_ALIGNER_DEF) \
	$(foreach corner,$(HANDOFF_CORNERS),--written aligner/aligner_$(corner).lib=$(HANDOFF_ALIGNER_DEF)) \
	$(HANDOFF_SPARE_VIEWS)

.PHONY: handoff handoff-empty-view
.PHONY: release-excerpts release-excerpts-missing

handoff:
	$(if $(HANDOFF),,$(error HANDOFF names no folder))
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/band $(HANDOFF)/aligner $(HANDOFF)/logs
	python3 flow/handoff.py copy --out $(HANDOFF) $(HANDOFF_VIEWS)
	$(HANDOFF_SPARE_LISTS)
# constraints of both levels, each mode in a session of its own
	$(foreach mode,$(HANDOFF_MODES),\
		VIEW_STEP=constraints LEF_FILES="$(HANDOFF_BAND_LEFS)" LIB_FILES="$(HANDOFF_CELLS_slow)" \
			DEF_FILE=$(HANDOFF_BAND_DEF) SDC_FILE=flow/constraints/band_$(mode)$(HANDOFF_SDC_SUFFIX).sdc VIEW_SDC=$(HANDOFF)/band/band_$(mode).sdc \
			timeout 1200 $(ROUTER) flow/handoff_views.tcl > $(HANDOFF)/logs/band_$(mode).log 2>&1 \
			|| { tail -20 $(HANDOFF)/logs/band_$(mode).log; exit 1; };\
		VIEW_STEP=constraints LEF_FILES="$(HANDOFF_ALIGNER_LEFS)" LIB_FILES="$(call HANDOFF_ALIGNER_LIBS,slow)" \
			DEF_FILE=$(HANDOFF_ALIGNER_DEF) SDC_FILE=flow/constraints/aligner_$(mode)$(HANDOFF_SDC_SUFFIX).sdc \
			VIEW_SDC=$(HANDOFF)/aligner/aligner_$(mode).sdc \
			timeout 1200 $(ROUTER) flow/handoff_views.tcl > $(HANDOFF)/logs/aligner_$(mode).log 2>&1 \
			|| { tail -20 $(HANDOFF)/logs/aligner_$(mode).log; exit 1; };)
# timing model of the top at each corner in a session of its own, since
# with several corners loaded the fast model takes slow clock-to-output
	grep -v '^set_driving_cell' $(HANDOFF)/aligner/aligner_func.sdc > $(HANDOFF)/logs/aligner_views.sdc
	$(foreach corner,$(HANDOFF_CORNERS),\
		VIEW_STEP=model LEF_FILES="$(HANDOFF_ALIGNER_LEFS)" LIB_FILES="$(call HANDOFF_ALIGNER_LIBS,$(corner))" \
			DEF_FILE=$(HANDOFF_ALIGNER_DEF) SPEF_FILE=$(HANDOFF_ALIGNER_SPEF_DIR)/$(corner).spef SDC_FILE=$(HANDOFF)/logs/aligner_views.sdc \
			VIEW_LIB=$(HANDOFF)/aligner/aligner_$(corner).lib \
			VIEW_LEF=$(if $(filter slow,$(corner)),$(HANDOFF)/aligner/aligner.lef) \
			timeout 1800 $(ROUTER) flow/handoff_views.tcl > $(HANDOFF)/logs/aligner_$(corner).log 2>&1 \
			|| { tail -20 $(HANDOFF)/logs/aligner_$(corner).log; exit 1; };)
	python3 flow/handoff.py manifest --out $(HANDOFF) $(HANDOFF_VIEWS) --release $(HANDOFF_RELEASE) \
		$(HANDOFF_EARLIER) $(HANDOFF_SAME)
	cat $(HANDOFF)/MANIFEST

# the views written again, against the release's manifest
HANDOFF_COMPARE_2.4 = --earlier runs/release/2.4/MANIFEST --earlier-dateless runs/release/2.4/MANIFEST \
	--recorded aligner/trunk_report.txt=runs/release/2.4/trunk_report-150-lp.txt
.PHONY: handoff-compare
handoff-compare:
	$(if $(HANDOFF_COMPARE_$(HANDOFF_RELEASE)),,$(error release $(HANDOFF_RELEASE) has no manifest to compare with))
	python3 flow/handoff.py compare --out $(HANDOFF) $(HANDOFF_COMPARE_$(HANDOFF_RELEASE))

# the hand-off must stop on an empty view
HANDOFF_TEST ?= build/handoff-test
handoff-empty-view:
	if $(MAKE) --no-print-directory handoff HANDOFF=$(HANDOFF_TEST) HANDOFF_BAND_LEF=tests/cases/handoff/empty.lef \
			> $(HANDOFF_TEST).log 2>&1; then \
		echo "handoff-empty-view: the hand-off took an empty view"; exit 1; \
	fi
	grep -x 'FAIL handoff: tests/cases/handoff/empty.lef is empty' $(HANDOFF_TEST).log

# spare lists of a small partition and of a top with it placed three times,
# turned N, FN and W, against their expected rows; the list must stop on a
# missing cluster and on a missing partition instance
SPARE_LIST_CASES = $(HANDOFF_TEST)/spare_list
SPARE_LIST = python3 flow/spare/spare_list.py --lef $(SC_LEF) --plan $(SPARE_LIST_CASES)/$(1).json
SPARE_LIST_TOP = $(call SPARE_LIST,chip) --lef $(SPARE_LIST_CASES)/unit.lef --partition-def $(SPARE_LIST_CASES)/unit.def \
	--partition-plan $(SPARE_LIST_CASES)/unit.json --instance u_unit0 --instance u_unit1 --instance u_unit2
.PHONY: spare-list-cases
spare-list-cases:
	rm -rf $(SPARE_LIST_CASES) && mkdir -p $(SPARE_LIST_CASES)
	python3 tests/cases/spare_list/make_cases.py $(SPARE_LIST_CASES)
	$(call SPARE_LIST,unit) --def $(SPARE_LIST_CASES)/unit.def --out $(SPARE_LIST_CASES)/unit_spares.csv
	diff tests/cases/spare_list/unit_spares.csv $(SPARE_LIST_CASES)/unit_spares.csv
	$(SPARE_LIST_TOP) --def $(SPARE_LIST_CASES)/chip.def --out $(SPARE_LIST_CASES)/chip_spares.csv
	diff tests/cases/spare_list/chip_spares.csv $(SPARE_LIST_CASES)/chip_spares.csv
	if $(call SPARE_LIST,unit) --def $(SPARE_LIST_CASES)/unit_edge_removed.def --out $(SPARE_LIST_CASES)/edge.csv \
			> $(SPARE_LIST_CASES)/edge.log; then \
		echo "spare-list-cases: the list took a partition without its edge cluster"; exit 1; \
	fi
	grep -x 'FAIL spare list: $(SPARE_LIST_CASES)/unit_edge_removed.def: cluster edge is missing, no cell u_edge.spare_edge_sdfrbpq_1_0' \
		$(SPARE_LIST_CASES)/edge.log
	if $(SPARE_LIST_TOP) --def $(SPARE_LIST_CASES)/chip_unit2_removed.def --out $(SPARE_LIST_CASES)/unit2.csv \
			> $(SPARE_LIST_CASES)/unit2.log; then \
		echo "spare-list-cases: the list took a top without u_unit2"; exit 1; \
	fi
	grep -x 'FAIL spare list: $(SPARE_LIST_CASES)/chip_unit2_removed.def: no partition instance u_unit2' $(SPARE_LIST_CASES)/unit2.log
	test ! -e $(SPARE_LIST_CASES)/edge.csv && test ! -e $(SPARE_LIST_CASES)/unit2.csv

# verdict lines of the sign-off runs for a release record, written from each
# run's report.json with paths from the repository root. Runs made in another
# clone, or whose build/ has moved since, name that clone and its real build/.
RELEASE_CONFIGS ?= band-150-lp aligner-150-lp
RELEASE_SIGNOFF_DIR ?= build/signoff
RELEASE_CLONE ?=
RELEASE_CLONE_BUILD ?=
release-excerpts:
	$(if $(RELEASE_RECORD_DIR),,$(error RELEASE_RECORD_DIR names no folder))
	python3 flow/handoff.py excerpts --out $(RELEASE_RECORD_DIR) \
		$(foreach name,$(RELEASE_CONFIGS),--run $(name)=$(RELEASE_SIGNOFF_DIR)/$(name)) \
		$(if $(RELEASE_CLONE),--root $(RELEASE_CLONE)) $(if $(RELEASE_CLONE_BUILD),--build $(RELEASE_CLONE_BUILD))

# the excerpts must stop, and write nothing, when a run has no report
release-excerpts-missing:
	rm -rf $(HANDOFF_TEST)/excerpts && mkdir -p $(HANDOFF_TEST)
	if $(MAKE) --no-print-directory release-excerpts RELEASE_RECORD_DIR=$(HANDOFF_TEST)/excerpts \
			RELEASE_CONFIGS="band-150-lp no-such-run" > $(HANDOFF_TEST)/excerpts.log 2>&1; then \
		echo "release-excerpts-missing: the excerpts took a run without a report"; exit 1; \
	fi
	grep -x 'FAIL handoff: no sign-off report $(RELEASE_SIGNOFF_DIR)/no-such-run/report.json' $(HANDOFF_TEST)/excerpts.log
	test ! -e $(HANDOFF_TEST)/excerpts
