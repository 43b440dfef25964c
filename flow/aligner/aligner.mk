# top level aligner, included by the project Makefile

ALIGNER_SYNTH = build/synth/aligner$(GRADE_SUFFIX)
ALIGNER_DIR = build/aligner$(GRADE_SUFFIX)
ALIGNER_WORK = $(CURDIR)/$(ALIGNER_DIR)
ALIGNER_RESULTS = $(ALIGNER_WORK)/results/ihp-sg13g2/aligner/base
ALIGNER_CONFIG = flow/aligner/config$(CONFIG_SUFFIX).mk
ALIGNER_RTL = $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv))
ALIGNER_SDC ?= $(CURDIR)/flow/constraints/aligner_func$(SDC_SUFFIX).sdc
# scripts of the floorplan and placement; the later stages name their own
ALIGNER_SCRIPTS = $(ALIGNER_CONFIG) $(addprefix flow/aligner/,die_area.tcl geometry.tcl pins.tcl \
	macro_placement.tcl rows.tcl pdn.tcl scan_swap.tcl scan_chains.tcl) $(SPARE_SCRIPTS) $(if $(SPARE),flow/spare/aligner.json) \
	$(addprefix flow/common/,tracks.tcl fastroute.tcl scan_cells.tcl scan_swap.tcl scan_stitch.tcl write_def.tcl)
ALIGNER_SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
ALIGNER_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# partition abstract
# the partition flow's own views replace the stand-in once they exist, given
# as BAND_VIEWS=FOLDER (band.lef, band_slow.lib, band_fast.lib) or one by one
BAND_PLACEHOLDER = $(ALIGNER_WORK)/band_placeholder
# the views are exported to the stock flow, so they are set here, never
# taken from the environment, where a parent make of another grade put its own
BAND_VIEWS ?= $(if $(wildcard $(BAND_DIR)/views/band.lef),$(BAND_DIR)/views,$(BAND_PLACEHOLDER))
BAND_LEF = $(abspath $(BAND_VIEWS))/band.lef
BAND_SLOW_LIB = $(abspath $(BAND_VIEWS))/band_slow.lib
BAND_FAST_LIB = $(abspath $(BAND_VIEWS))/band_fast.lib
export BAND_LEF BAND_SLOW_LIB BAND_FAST_LIB

ALIGNER_FLOW = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(ALIGNER_CONFIG) WORK_HOME=$(ALIGNER_WORK) \
	PROJECT_ROOT=$(CURDIR) ALIGNER_SDC=$(ALIGNER_SDC) \
	-o $(ALIGNER_RESULTS)/1_2_yosys.v -o $(ALIGNER_RESULTS)/1_2_yosys.sdc
ALIGNER_DEF = DATABASE=$(ALIGNER_RESULTS)/$(1).odb DEF_FILE=$(ALIGNER_DIR)/aligner_$(2).def \
	$(ROUTER) flow/common/write_def.tcl > $(ALIGNER_DIR)/write_def.log 2>&1

.PHONY: aligner-abstract aligner-synth aligner-floorplan aligner-place aligner-timing \
	aligner-cts aligner-grt aligner-route aligner-finish aligner-channels aligner-picture aligner-clean

aligner-abstract: $(BAND_LEF)

# the stand-in takes the partition's outline from its synthesis
$(BAND_PLACEHOLDER)/band.lef: flow/aligner/band_placeholder.tcl $(BAND_OUTLINE)
	tclsh flow/aligner/band_placeholder.tcl $(BAND_PLACEHOLDER) \
		$$(awk '/DIE_AREA/ {print $$6, $$7}' $(BAND_OUTLINE))

aligner-synth: $(ALIGNER_SYNTH)/aligner.v

$(ALIGNER_SYNTH)/aligner.v: $(ALIGNER_RTL) $(ALIGNER_SDC) tools/synth.tcl $(BAND_LEF) $(if $(LP),flow/common/clock_gates.py)
	rm -rf $(ALIGNER_SYNTH) && mkdir -p $(ALIGNER_SYNTH)
	SYNTH_TOP=aligner SYNTH_OUT=$(ALIGNER_SYNTH) SYNTH_FILES="$(ALIGNER_RTL)" SYNTH_SDC=$(ALIGNER_SDC) $(LP_CLOCK_GATE) \
		SLOW_LIB="$(SLOW_LIB) $(foreach sram,$(ALIGNER_SRAMS),$(ALIGNER_SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) $(BAND_SLOW_LIB)" \
		SYNTH_PLANNED_CELLS=13500 $(SYNTHESIZE) > $(ALIGNER_SYNTH)/synth.log 2>&1 \
		|| { tail -20 $(ALIGNER_SYNTH)/synth.log; exit 1; }
	$(if $(LP),$(call finish-clock-gates,$(ALIGNER_SYNTH),aligner))
	cat $(ALIGNER_SYNTH)/summary.txt

aligner-floorplan: $(ALIGNER_DIR)/aligner_floorplan.def

$(ALIGNER_DIR)/aligner_floorplan.def: $(ALIGNER_SYNTH)/aligner.v $(ALIGNER_SCRIPTS) $(ALIGNER_SDC) $(BAND_LEF)
	rm -rf $(ALIGNER_WORK)/results $(ALIGNER_WORK)/logs $(ALIGNER_WORK)/reports $(ALIGNER_WORK)/objects
	$(ALIGNER_FLOW) do-yosys
	$(ALIGNER_FLOW) floorplan
	$(call ALIGNER_DEF,2_floorplan,floorplan)
	grep -h -A4 '^die ' $(ALIGNER_WORK)/logs/ihp-sg13g2/aligner/base/2_2_floorplan_macro.log

aligner-place: $(ALIGNER_DIR)/aligner_place.def

$(ALIGNER_DIR)/aligner_place.def: $(ALIGNER_DIR)/aligner_floorplan.def
	rm -f $(ALIGNER_RESULTS)/3_*
	$(ALIGNER_FLOW) place
	$(call ALIGNER_DEF,3_3_place_gp,global_place)
	$(call ALIGNER_DEF,3_place,place)

aligner-timing: $(ALIGNER_DIR)/aligner_placed_timing.rpt

$(ALIGNER_DIR)/aligner_placed_timing.rpt: $(ALIGNER_DIR)/aligner_place.def flow/aligner/placed_timing.tcl
	$(ALIGNER_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/aligner/placed_timing.tcl \
		RUN_LOG_NAME_STEM=3_placed_timing TIMING_REPORT=$(CURDIR)/$@
	grep -A6 '^slow corner' $@

# clock tree, routing and finishing
# each stage starts from the database that the stage before it saved, with
# a thread count of its own, so that its results repeat
ALIGNER_BACKEND = $(ALIGNER_FLOW) NUM_CORES=8
ALIGNER_LOGS = $(ALIGNER_WORK)/logs/ihp-sg13g2/aligner/base
ALIGNER_STAGES = $(ALIGNER_DIR)/stages
ALIGNER_MODES = func shift
ALIGNER_CORNERS = slow fast
ALIGNER_LIBS_slow = $(SLOW_LIB) $(foreach sram,$(ALIGNER_SRAMS),$(ALIGNER_SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) $(BAND_SLOW_LIB)
ALIGNER_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach sram,$(ALIGNER_SRAMS),$(ALIGNER_SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) $(BAND_FAST_LIB)
BAND_GDS = $(CURDIR)/$(BAND_DIR)/results/ihp-sg13g2/band/base/6_final.gds
BAND_CLOCKS ?= $(BAND_DIR)/stages/final.txt
export BAND_GDS

# slack, clock arrivals by region and area of a stage in each mode and corner
# arguments: stage, database (a DEF once routed), parasitics (placement or extracted)
ALIGNER_LEFS = $(TECH_LEF) $(SC_LEF) $(foreach sram,$(ALIGNER_SRAMS),$(ALIGNER_SRAM_DIR)/lef/$(sram).lef) $(BAND_LEF)
define aligner-stage-report
	rm -rf $(ALIGNER_STAGES)/$(1)_* && mkdir -p $(ALIGNER_STAGES)
	$(if $(filter extracted,$(3)),LEF_FILES="$(ALIGNER_LEFS)" DEF_FILE=$(2) SPEF_DIR=$(ALIGNER_STAGES)/$(1)_spef \
		PLATFORM_DIR=$(PLATFORM_DIR) timeout 1200 $(TIMER) flow/common/extract.tcl > $(ALIGNER_STAGES)/$(1)_extract.log 2>&1 \
		|| { tail -20 $(ALIGNER_STAGES)/$(1)_extract.log; exit 1; })
	$(foreach mode,$(ALIGNER_MODES),$(foreach corner,$(ALIGNER_CORNERS),\
		STAGE=$(1) DATABASE=$(2) MODE=$(mode) CORNER=$(corner) LEF_FILES="$(ALIGNER_LEFS)" \
			PARASITICS=$(if $(filter extracted,$(3)),$(ALIGNER_STAGES)/$(1)_spef,$(3)) \
			SDC_FILE=flow/constraints/aligner_$(mode)$(SDC_SUFFIX).sdc LIB_FILES="$(ALIGNER_LIBS_$(corner))" \
			REPORT_DIR=$(ALIGNER_STAGES) PLATFORM_DIR=$(PLATFORM_DIR) BAND_CLOCKS=$(BAND_CLOCKS) \
			timeout 1200 $(if $(filter extracted,$(3)),$(TIMER),$(ROUTER)) flow/aligner/stage_report.tcl \
			> $(ALIGNER_STAGES)/$(1)_$(mode)_$(corner).log 2>&1 \
			|| { tail -20 $(ALIGNER_STAGES)/$(1)_$(mode)_$(corner).log; exit 1; };))
	grep -h '^report:' $(ALIGNER_STAGES)/$(1)_*.log | sed 's/^report: //' | tee $(ALIGNER_STAGES)/$(1).txt
endef

aligner-cts: $(ALIGNER_DIR)/aligner_cts.def

# offsets of the routed arrivals from the balance step's estimates, which a
# configuration may name (see aligner-balance-offsets below)
ALIGNER_BALANCE_OFFSETS = flow/aligner/balance_offsets$(CONFIG_SUFFIX).txt

$(ALIGNER_DIR)/aligner_cts.def: $(ALIGNER_DIR)/aligner_place.def flow/aligner/backend.mk \
		flow/aligner/clock_trunk.tcl flow/aligner/clock_balance.tcl flow/aligner/post_cts.tcl \
		flow/aligner/stage_report.tcl flow/aligner/clock_regions.tcl flow/common/repair_modes.tcl \
		flow/common/stage_report.tcl $(ALIGNER_SDC) flow/constraints/aligner_shift$(SDC_SUFFIX).sdc \
		$(wildcard $(ALIGNER_BALANCE_OFFSETS))
	rm -f $(ALIGNER_RESULTS)/4_* $(ALIGNER_LOGS)/4_* $(ALIGNER_RESULTS)/5_* $(ALIGNER_RESULTS)/6_*
	$(ALIGNER_BACKEND) do-cts
	$(call ALIGNER_DEF,4_cts,cts)
	grep -h '^clock \(trunk\|balance\)' $(ALIGNER_LOGS)/4_1_cts.log
	$(call aligner-stage-report,cts,$(ALIGNER_RESULTS)/4_cts.odb,placement)

# offsets of the routed top's clock arrivals from the balance step's
# estimates, by set of registers, written from this build's routed top into
# the file that the configuration names; run by hand, and the next build of
# the same placement reads them (flow/aligner/balance_offsets.tcl)
.PHONY: aligner-balance-offsets
aligner-balance-offsets: $(ALIGNER_DIR)/aligner_final.def
	LEF_FILES="$(ALIGNER_LEFS)" LIB_FILES="$(ALIGNER_LIBS_slow)" DEF_FILE=$(CURDIR)/$< \
		SPEF_FILE=$(ALIGNER_STAGES)/final_spef/slow.spef SDC_FILE=$(ALIGNER_SDC) CTS_LOG=$(ALIGNER_LOGS)/4_1_cts.log \
		SOURCE="from $(ALIGNER_DIR) built at commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- flow rtl || echo ' with uncommitted changes'), slow corner, the flow's own extraction" \
		OFFSETS_FILE=$(ALIGNER_BALANCE_OFFSETS) timeout 1200 $(TIMER) flow/aligner/balance_offsets.tcl \
		> $(ALIGNER_STAGES)/balance_offsets.log 2>&1 || { tail -20 $(ALIGNER_STAGES)/balance_offsets.log; exit 1; }
	grep '^balance offsets:' $(ALIGNER_STAGES)/balance_offsets.log

# global route, whose channels the overflow report reads
aligner-grt: $(ALIGNER_DIR)/aligner_global_route.def

$(ALIGNER_DIR)/aligner_global_route.def: $(ALIGNER_DIR)/aligner_cts.def flow/aligner/route_diodes.tcl flow/common/fastroute.tcl \
		$(if $(SPARE),flow/aligner/config_150_spare.mk $(addprefix flow/spare/,pre_global_route.tcl hold_apart.tcl))
	rm -f $(ALIGNER_RESULTS)/5_* $(ALIGNER_LOGS)/5_* $(ALIGNER_RESULTS)/6_*
	$(ALIGNER_BACKEND) do-5_1_grt
	$(call ALIGNER_DEF,5_1_grt,global_route)
	$(call aligner-stage-report,grt,$(ALIGNER_RESULTS)/5_1_grt.odb,placement)
	{ grep 'partition diodes' $(ALIGNER_LOGS)/5_1_grt.log; \
		grep -A12 'GRT-0096' $(ALIGNER_LOGS)/5_1_grt.log | grep '^Total' | tail -1 | sed 's/^/global route overflow H V total: /'; } \
		| tee -a $(ALIGNER_STAGES)/grt.txt

aligner-route: $(ALIGNER_DIR)/aligner_route.def

$(ALIGNER_DIR)/aligner_route.def: $(ALIGNER_DIR)/aligner_global_route.def
	rm -f $(ALIGNER_RESULTS)/5_2_* $(ALIGNER_LOGS)/5_2_* $(ALIGNER_RESULTS)/6_*
	$(ALIGNER_BACKEND) do-5_2_route
	$(call ALIGNER_DEF,5_2_route,route)
	$(call aligner-stage-report,route,$(CURDIR)/$(ALIGNER_DIR)/aligner_route.def,extracted)
	{ grep -A12 'GRT-0096' $(ALIGNER_LOGS)/5_1_grt.log | grep '^Total' | tail -1 | sed 's/^/global route overflow H V total: /'; \
		grep 'Number of violations' $(ALIGNER_LOGS)/5_2_route.log | tail -1 | sed 's/.*=/router violations:/'; \
		grep 'ANT-000[12]' $(ALIGNER_LOGS)/5_2_route.log | tail -2 | sed 's/.*Found/antennas:/'; } | tee -a $(ALIGNER_STAGES)/route.txt
	grep -qx 'router violations: 0\.' $(ALIGNER_STAGES)/route.txt || { echo "aligner-route: the router left violations"; exit 1; }

aligner-finish: $(ALIGNER_DIR)/aligner_final.def

$(ALIGNER_DIR)/aligner_final.def: $(ALIGNER_DIR)/aligner_route.def
	rm -f $(ALIGNER_RESULTS)/5_3_* $(ALIGNER_RESULTS)/5_route.* $(ALIGNER_RESULTS)/6_*
	$(ALIGNER_BACKEND) do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	$(ALIGNER_BACKEND) do-gds
	$(ALIGNER_GDS_CHECK) > $(ALIGNER_DIR)/gds_check.log 2>&1 || { cat $(ALIGNER_DIR)/gds_check.log; exit 1; }
	$(call ALIGNER_DEF,6_final,final)
	$(call aligner-stage-report,final,$(CURDIR)/$(ALIGNER_DIR)/aligner_final.def,extracted)

# cell names across the GDS merge, whose sources the flow's merge step names
# the merge joins cells by name, so a partition's via named like one of the
# top's would replace it unseen by the router
ALIGNER_PYTHON = $(or $(PYTHON_EXE),python3)
ALIGNER_GDS_CHECK = $(ALIGNER_PYTHON) flow/aligner/gds_check.py --top aligner \
	--def $(ALIGNER_RESULTS)/6_final.def --tech $(ALIGNER_WORK)/objects/ihp-sg13g2/aligner/base/klayout.lyt \
	--merged $(ALIGNER_RESULTS)/6_final.gds $$($(ALIGNER_FLOW) print-GDS_FILES | sed -n 's/^GDS_FILES: //p')

# the check must pass a clean merge and stop on a clash and on a replaced cell
GDS_CHECK_CASES ?= build/gds_check_cases
GDS_CHECK_CASE = $(ALIGNER_PYTHON) flow/aligner/gds_check.py --top demo_top \
	--merged $(GDS_CHECK_CASES)/$(1)/merged.gds $(GDS_CHECK_CASES)/$(1)/top.gds $(GDS_CHECK_CASES)/$(1)/part.gds
.PHONY: aligner-gds-check-cases
aligner-gds-check-cases:
	rm -rf $(GDS_CHECK_CASES) && mkdir -p $(GDS_CHECK_CASES)
	$(ALIGNER_PYTHON) tests/cases/gds_clash/make_cases.py $(GDS_CHECK_CASES)
	$(call GDS_CHECK_CASE,clean)
	for case in clash replaced; do \
		if $(call GDS_CHECK_CASE,$$case) > $(GDS_CHECK_CASES)/$$case.log 2>&1; then \
			echo "aligner-gds-check-cases: the check passed the $$case case"; exit 1; \
		fi; \
	done
	grep '^FAIL gds merge: cell VIA_via3_4_2200_440_1_5_410_410 is defined differently' $(GDS_CHECK_CASES)/clash.log
	! grep -q 'defined differently' $(GDS_CHECK_CASES)/replaced.log
	grep '^FAIL gds merge: VIA_via3_4_2200_440_1_5_410_410 in .* differs from its source' $(GDS_CHECK_CASES)/replaced.log

aligner-channels: $(ALIGNER_DIR)/aligner_channels.rpt

$(ALIGNER_DIR)/aligner_channels.rpt: $(ALIGNER_DIR)/aligner_global_route.def flow/scripts/channel_overflow.tcl
	CHANNEL_ODB=$(ALIGNER_RESULTS)/5_1_grt.odb CHANNEL_REPORT=$@.new \
		$(ROUTER) flow/scripts/channel_overflow.tcl > $(ALIGNER_DIR)/channels.log 2>&1 \
		|| { cat $(ALIGNER_DIR)/channels.log; exit 1; }
	mv $@.new $@
	cat $@

# the router draws no pictures, so the open tool does
aligner-picture: doc/figures/aligner_placed.png

doc/figures/aligner_placed.png: $(ALIGNER_DIR)/aligner_place.def flow/aligner/picture.tcl
	mkdir -p doc/figures
	PICTURE_DEF=$(CURDIR)/$(ALIGNER_DIR)/aligner_place.def PICTURE_PNG=$(CURDIR)/$@ \
		PICTURE_LEFS="$(TECH_LEF) $(SC_LEF) $(foreach sram,$(ALIGNER_SRAMS),$(ALIGNER_SRAM_DIR)/lef/$(sram).lef) $(BAND_LEF)" \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/aligner/picture.tcl > $(ALIGNER_DIR)/picture.log 2>&1 \
		|| { tail -20 $(ALIGNER_DIR)/picture.log; exit 1; }

aligner-clean:
	rm -rf $(ALIGNER_SYNTH) $(ALIGNER_DIR)

# routed layout, for the README
aligner-picture-routed: doc/figures/aligner$(GRADE_SUFFIX)_routed.png

doc/figures/aligner$(GRADE_SUFFIX)_routed.png: $(ALIGNER_DIR)/aligner_final.def flow/aligner/picture.tcl
	mkdir -p doc/figures
	PICTURE_DEF=$(CURDIR)/$(ALIGNER_DIR)/aligner_final.def PICTURE_PNG=$(CURDIR)/$@ \
		PICTURE_LEFS="$(TECH_LEF) $(SC_LEF) $(foreach sram,$(ALIGNER_SRAMS),$(ALIGNER_SRAM_DIR)/lef/$(sram).lef) $(BAND_LEF)" \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/aligner/picture.tcl > $(ALIGNER_DIR)/picture_routed.log 2>&1 \
		|| { tail -20 $(ALIGNER_DIR)/picture_routed.log; exit 1; }
