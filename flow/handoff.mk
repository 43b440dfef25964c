# views for chip integration, from the databases of the sign-off runs
# each source has a variable of its own, and HANDOFF is the output folder

# release 1.0 is the released top; release 1.1 takes the top from the ECO
# layout and keeps the partition's views of 1.0, which must be equal to the
# released ones; release 2.0 is the 150 MHz grade, a drop-in for 1.0 whose
# abstracts must equal 1.0's but for antenna areas; release 2.1 is the grade
# laid out again with spare cells, a drop-in for 1.0 in the same way, and
# adds a list of the spare cells of each level; release 2.2 is the metal-only
# ECO 2 on the layouts of 2.1, whose abstracts must equal 2.1's but for
# antenna areas, and its spare lists mark the spares that the fix used;
# release 2.3 is the low-power layout of the grade, a drop-in for 2.2 whose
# abstracts must equal 2.2's but for antenna areas, with the spare lists of
# its new placement
HANDOFF_RELEASE ?= 1.0
ifeq ($(HANDOFF_RELEASE),1.1)
HANDOFF ?= build/handoff-1.1
HANDOFF_ALIGNER_RUN ?= build/signoff/aligner-eco1
HANDOFF_ALIGNER_DEF ?= $(ECO_RESULTS)/6_final.def
HANDOFF_ALIGNER_GDS ?= $(ECO_RESULTS)/6_final.gds
HANDOFF_ALIGNER_NETLIST ?= $(ECO_RESULTS)/6_final.v
HANDOFF_ALIGNER_SPEF_DIR ?= build/aligner/stages/$(ECO)_final_spef
HANDOFF_TRUNK_REPORT ?= $(MEASURES)/$(ECO)/trunk_report.txt
HANDOFF_SAME = --same band/
else ifeq ($(HANDOFF_RELEASE),1.0)
HANDOFF_SAME = --same band/band.v --same aligner/aligner.v
else ifeq ($(HANDOFF_RELEASE),2.0)
HANDOFF ?= build/handoff-2.0
HANDOFF_BUILD_SUFFIX = -150
HANDOFF_SDC_SUFFIX = _150
HANDOFF_BAND_RESULTS ?= $(GRADE_BAND_FINAL)
HANDOFF_ALIGNER_RESULTS ?= $(GRADE_ALIGNER_FINAL)
HANDOFF_TRUNK_REPORT ?= $(GRADE_MEASURES)/trunk_report.txt
HANDOFF_SAME = --same-footprint band/band.lef=$(HANDOFF_DROP_IN)/band/band.lef \
	--same-footprint aligner/aligner.lef=$(HANDOFF_DROP_IN)/aligner/aligner.lef
else ifeq ($(HANDOFF_RELEASE),2.1)
HANDOFF ?= build/handoff-2.1
HANDOFF_BUILD_SUFFIX = -150-spare
HANDOFF_SDC_SUFFIX = _150
HANDOFF_BAND_RESULTS ?= $(SPARE_BAND_FINAL)
HANDOFF_ALIGNER_RESULTS ?= $(SPARE_ALIGNER_FINAL)
HANDOFF_TRUNK_REPORT ?= $(SPARE_MEASURES)/trunk_report.txt
HANDOFF_SAME = --same-footprint band/band.lef=$(HANDOFF_DROP_IN)/band/band.lef \
	--same-footprint aligner/aligner.lef=$(HANDOFF_DROP_IN)/aligner/aligner.lef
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
else ifeq ($(HANDOFF_RELEASE),2.2)
HANDOFF ?= build/handoff-2.2
HANDOFF_SDC_SUFFIX = _150
HANDOFF_BAND_RUN ?= build/signoff/band-150-eco2
HANDOFF_ALIGNER_RUN ?= build/signoff/aligner-150-eco2
HANDOFF_BAND_VIEWS ?= build/eco2/band/views
HANDOFF_BAND_RESULTS ?= $(ECO2_BAND_FINAL)
HANDOFF_ALIGNER_RESULTS ?= $(ECO2_ALIGNER_FINAL)
HANDOFF_BAND_SPEF_DIR ?= build/eco2/band/stages/eco2_spef
HANDOFF_ALIGNER_SPEF_DIR ?= build/eco2/aligner/stages/eco2_spef
HANDOFF_TRUNK_REPORT ?= $(ECO2_MEASURES)/trunk_report.txt
HANDOFF_DROP_IN_2.1 ?= build/handoff-2.1
HANDOFF_EARLIER ?= --earlier runs/release/2.1/MANIFEST --earlier-dateless runs/release/2.1/MANIFEST
HANDOFF_SAME = --same-footprint band/band.lef=$(HANDOFF_DROP_IN_2.1)/band/band.lef \
	--same-footprint aligner/aligner.lef=$(HANDOFF_DROP_IN_2.1)/aligner/aligner.lef
HANDOFF_SPARE_VIEWS = --written band/band_spares.csv=$(HANDOFF_BAND_DEF) \
	--written aligner/aligner_spares.csv=$(HANDOFF_ALIGNER_DEF)
HANDOFF_ECO2_BAND_USED = --edits build/eco2/band/edits.tcl --wiring build/eco2/band/stages/wiring.txt
HANDOFF_SPARE_LISTS = python3 flow/spare/spare_list.py --def $(HANDOFF_BAND_DEF) --plan flow/spare/band.json \
		$(foreach lef,$(HANDOFF_BAND_LEFS),--lef $(lef)) $(HANDOFF_ECO2_BAND_USED) --used-label eco2 \
		--out $(HANDOFF)/band/band_spares.csv \
	&& python3 flow/spare/spare_list.py --def $(HANDOFF_ALIGNER_DEF) --plan flow/spare/aligner.json \
		$(foreach lef,$(HANDOFF_ALIGNER_LEFS),--lef $(lef)) --partition-def $(HANDOFF_BAND_DEF) \
		--partition-plan flow/spare/band.json $(foreach band,0 1 2 3,--instance u_band$(band)) \
		--edits build/eco2/aligner/edits.tcl --wiring build/eco2/aligner/stages/wiring.txt \
		--partition-edits build/eco2/band/edits.tcl --partition-wiring build/eco2/band/stages/wiring.txt \
		--used-label eco2 --out $(HANDOFF)/aligner/aligner_spares.csv
else ifeq ($(HANDOFF_RELEASE),2.3)
HANDOFF ?= build/handoff-2.3
HANDOFF_BUILD_SUFFIX = -150-lp
HANDOFF_SDC_SUFFIX = _150
HANDOFF_BAND_RESULTS ?= $(LP_BAND_FINAL)
HANDOFF_ALIGNER_RESULTS ?= $(LP_ALIGNER_FINAL)
HANDOFF_TRUNK_REPORT ?= $(LP_MEASURES)/trunk_report.txt
HANDOFF_DROP_IN_2.2 ?= build/handoff-2.2
HANDOFF_EARLIER ?= --earlier runs/release/2.2/MANIFEST --earlier-dateless runs/release/2.2/MANIFEST
HANDOFF_SAME = --same-footprint band/band.lef=$(HANDOFF_DROP_IN_2.2)/band/band.lef \
	--same-footprint aligner/aligner.lef=$(HANDOFF_DROP_IN_2.2)/aligner/aligner.lef
HANDOFF_SPARE_VIEWS = --written band/band_spares.csv=$(HANDOFF_BAND_DEF) \
	--written aligner/aligner_spares.csv=$(HANDOFF_ALIGNER_DEF)
HANDOFF_SPARE_LISTS = python3 flow/spare/spare_list.py --def $(HANDOFF_BAND_DEF) --plan flow/spare/band.json \
		$(foreach lef,$(HANDOFF_BAND_LEFS),--lef $(lef)) --out $(HANDOFF)/band/band_spares.csv \
	&& python3 flow/spare/spare_list.py --def $(HANDOFF_ALIGNER_DEF) --plan flow/spare/aligner.json \
		$(foreach lef,$(HANDOFF_ALIGNER_LEFS),--lef $(lef)) --partition-def $(HANDOFF_BAND_DEF) \
		--partition-plan flow/spare/band.json $(foreach band,0 1 2 3,--instance u_band$(band)) \
		--out $(HANDOFF)/aligner/aligner_spares.csv
else
$(error HANDOFF_RELEASE is 1.0, 1.1, 2.0, 2.1, 2.2 or 2.3)
endif
HANDOFF ?= build/handoff
HANDOFF_EARLIER ?= --earlier runs/release/MANIFEST --earlier-dateless runs/release/DATELESS
# release 1.0 views that a drop-in is compared with
HANDOFF_DROP_IN ?= build/handoff
HANDOFF_BAND_RUN ?= build/signoff/band$(HANDOFF_BUILD_SUFFIX)
HANDOFF_ALIGNER_RUN ?= build/signoff/aligner$(HANDOFF_BUILD_SUFFIX)
HANDOFF_BAND_VIEWS ?= build/band$(HANDOFF_BUILD_SUFFIX)/views

HANDOFF_BAND_RESULTS ?= $(BAND_FINAL)
HANDOFF_BAND_DEF ?= $(HANDOFF_BAND_RESULTS)/6_final.def
HANDOFF_BAND_GDS ?= $(HANDOFF_BAND_RESULTS)/6_final.gds
HANDOFF_BAND_NETLIST ?= $(HANDOFF_BAND_RESULTS)/6_final.v
# parasitics as sign-off extracts them, one file a corner
HANDOFF_BAND_SPEF_DIR ?= build/band$(HANDOFF_BUILD_SUFFIX)/stages/final_spef
HANDOFF_BAND_LEF ?= $(HANDOFF_BAND_VIEWS)/band.lef
HANDOFF_BAND_LIB_slow ?= $(HANDOFF_BAND_VIEWS)/band_slow.lib
HANDOFF_BAND_LIB_typ ?= $(HANDOFF_BAND_VIEWS)/band_typ.lib
HANDOFF_BAND_LIB_fast ?= $(HANDOFF_BAND_VIEWS)/band_fast.lib

HANDOFF_ALIGNER_RESULTS ?= $(ALIGNER_FINAL)
HANDOFF_ALIGNER_DEF ?= $(HANDOFF_ALIGNER_RESULTS)/6_final.def
HANDOFF_ALIGNER_GDS ?= $(HANDOFF_ALIGNER_RESULTS)/6_final.gds
HANDOFF_ALIGNER_NETLIST ?= $(HANDOFF_ALIGNER_RESULTS)/6_final.v
HANDOFF_ALIGNER_SPEF_DIR ?= build/aligner$(HANDOFF_BUILD_SUFFIX)/stages/final_spef
HANDOFF_TRUNK_REPORT ?= $(MEASURES)/trunk_report.txt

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

.PHONY: handoff handoff-empty-view handoff-earlier-differs handoff-footprint-differs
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

# the views of an earlier release written again, against its manifest; no
# copy of release 1.0's trunk report was kept, so that view is not compared
HANDOFF_COMPARE_1.0 = --earlier runs/release/MANIFEST --earlier-dateless runs/release/DATELESS \
	--not-compared "aligner/trunk_report.txt=no copy of release 1.0's report was kept"
HANDOFF_COMPARE_1.1 = --earlier runs/release/1.1/MANIFEST --earlier-dateless runs/release/1.1/MANIFEST \
	--recorded aligner/trunk_report.txt=runs/release/1.1/trunk_report-eco1.txt
HANDOFF_COMPARE_2.0 = --earlier runs/release/2.0/MANIFEST --earlier-dateless runs/release/2.0/MANIFEST \
	--recorded aligner/trunk_report.txt=runs/release/2.0/trunk_report-150.txt
HANDOFF_COMPARE_2.1 = --earlier runs/release/2.1/MANIFEST --earlier-dateless runs/release/2.1/MANIFEST \
	--recorded aligner/trunk_report.txt=runs/release/2.1/trunk_report-150-spare.txt
HANDOFF_COMPARE_2.2 = --earlier runs/release/2.2/MANIFEST --earlier-dateless runs/release/2.2/MANIFEST \
	--recorded aligner/trunk_report.txt=runs/release/2.2/trunk_report-150-eco2.txt
HANDOFF_COMPARE_2.3 = --earlier runs/release/2.3/MANIFEST --earlier-dateless runs/release/2.3/MANIFEST \
	--recorded aligner/trunk_report.txt=runs/release/2.3/trunk_report-150-lp.txt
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

# and on a partition view that differs from the earlier release's
handoff-earlier-differs:
	mkdir -p $(HANDOFF_TEST)
	sed 's/^\(band\/band.lef\) [0-9a-f]\{64\}/\1 0000000000000000000000000000000000000000000000000000000000000000/' \
		runs/release/MANIFEST > $(HANDOFF_TEST)/earlier_changed.MANIFEST
	if $(MAKE) --no-print-directory handoff HANDOFF_RELEASE=1.1 HANDOFF=$(HANDOFF_TEST)/views \
			HANDOFF_EARLIER="--earlier $(HANDOFF_TEST)/earlier_changed.MANIFEST --earlier-dateless runs/release/DATELESS" > $(HANDOFF_TEST)/earlier.log 2>&1; then \
		echo "handoff-earlier-differs: the hand-off took a partition view that differs from 1.0's"; exit 1; \
	fi
	grep -x 'FAIL handoff: band/band.lef differs from $(HANDOFF_TEST)/earlier_changed.MANIFEST' $(HANDOFF_TEST)/earlier.log

# and on a drop-in abstract with a pin moved from where release 1.0 has it
HANDOFF_MOVED = $(HANDOFF_TEST)/moved_pin
HANDOFF_MOVED_FAIL = FAIL handoff: band/band.lef differs from $(HANDOFF_DROP_IN)/band/band.lef beyond its antenna lines, \
	first at line 26 '        RECT  9.5 736.38 9.7 737.1 ;' against line 26 '        RECT  9.02 736.38 9.22 737.1 ;'
handoff-footprint-differs:
	rm -rf $(HANDOFF_MOVED) && mkdir -p $(HANDOFF_MOVED)/band
	sed 's/^\(        RECT  \)9\.02 736\.38 9\.22 737\.1 ;$$/\19.5 736.38 9.7 737.1 ;/' \
		$(HANDOFF_DROP_IN)/band/band.lef > $(HANDOFF_MOVED)/band/band.lef
	if python3 flow/handoff.py footprint --out $(HANDOFF_MOVED) $(HANDOFF_EARLIER) \
			--same-footprint band/band.lef=$(HANDOFF_DROP_IN)/band/band.lef > $(HANDOFF_MOVED).log 2>&1; then \
		echo "handoff-footprint-differs: the hand-off took a partition with a pin moved"; exit 1; \
	fi
	grep -Fx "$(HANDOFF_MOVED_FAIL)" $(HANDOFF_MOVED).log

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
RELEASE_CONFIGS ?= band aligner aligner-$(ECO) band-150 aligner-150 band-150-spare aligner-150-spare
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
			RELEASE_CONFIGS="band no-such-run" > $(HANDOFF_TEST)/excerpts.log 2>&1; then \
		echo "release-excerpts-missing: the excerpts took a run without a report"; exit 1; \
	fi
	grep -x 'FAIL handoff: no sign-off report $(RELEASE_SIGNOFF_DIR)/no-such-run/report.json' $(HANDOFF_TEST)/excerpts.log
	test ! -e $(HANDOFF_TEST)/excerpts
