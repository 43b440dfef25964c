SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
# runs repeat exactly only at a fixed thread count
NUM_CORES := 4
export NUM_CORES

TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SLOW_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export TECH_LEF SC_LEF SLOW_LIB

# sign-off's timer, for routed layouts
TIMER = openroad -exit -no_init

# the 150 MHz grade of release 2.0 builds with GRADE=150 into folders of
# its own, from its own configurations and constraints
GRADE ?=
SDC_SUFFIX = $(if $(GRADE),_$(GRADE))
# release 2.1 is the grade with spare cells (SPARE=1), in folders and
# configurations of its own, on the grade's sources and constraints
SPARE ?=
# release 2.3 is the grade's low-power build (LP=1): the sources of release
# 2.2 with clock gates from synthesis, placed with the spares of 2.1, in
# folders and configurations of its own
LP ?=
ifneq ($(LP),)
override SPARE = 1
endif
GRADE_SUFFIX = $(if $(GRADE),-$(GRADE))$(if $(LP),-lp,$(if $(SPARE),-spare))
CONFIG_SUFFIX = $(SDC_SUFFIX)$(if $(LP),_lp,$(if $(SPARE),_spare))
SPARE_SCRIPTS = $(if $(SPARE),$(addprefix flow/spare/,first_place.tcl spares.tcl plan_dict.py joint_targets.tcl joint_targets.py))

COMMON_RTL = $(sort $(wildcard rtl/common/*.sv))
BAND_RTL = $(COMMON_RTL) $(sort $(wildcard rtl/band/*.sv))

.PHONY: all help
all: band-place

help:
	@echo "partition: band-synth band-floorplan band-place band-checks band-timing band-picture band-equivalence"
	@echo "           band-cts band-route band-finish band-views"
	@echo "top:       aligner-synth aligner-floorplan aligner-place aligner-timing aligner-picture"
	@echo "           aligner-cts aligner-grt aligner-route aligner-finish aligner-channels"
	@echo "ci:        ci-band"

# clock gates of the low-power build
# synthesis infers them from the registers' load enables with the kit's
# gate cell; the finishing step puts scan_en on their test enables and
# joins gates of one enable until each serves 8 flops or more
LP_CLOCK_GATE = $(if $(LP),SYNTH_CLOCK_GATE=sg13g2_slgcp_1)
define finish-clock-gates
	python3 flow/common/clock_gates.py --netlist $(1)/$(2).v --out $(1)/$(2)_gated.v \
		--report $(1)/clock_gates.tsv | tee $(1)/clock_gates.txt
	mv $(1)/$(2)_gated.v $(1)/$(2).v
endef

# partition band
BAND_SYNTH = build/synth/band$(GRADE_SUFFIX)
BAND_DIR = build/band$(GRADE_SUFFIX)
BAND_WORK = $(CURDIR)/$(BAND_DIR)
BAND_CONFIG = flow/band/config$(CONFIG_SUFFIX).mk
BAND_FUNC_SDC = flow/constraints/band_func$(SDC_SUFFIX).sdc
BAND_SHIFT_SDC = flow/constraints/band_shift$(SDC_SUFFIX).sdc
# the grade keeps the outline of release 1.0
BAND_OUTLINE = $(if $(GRADE),flow/band/outline$(SDC_SUFFIX).mk,$(BAND_DIR)/outline.mk)
BAND_RESULTS = $(BAND_WORK)/results/ihp-sg13g2/band/base
BAND_LOGS = $(BAND_WORK)/logs/ihp-sg13g2/band/base
BAND_FLOW = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(BAND_CONFIG) WORK_HOME=$(BAND_WORK) \
	-o $(BAND_RESULTS)/1_2_yosys.v -o $(BAND_RESULTS)/1_2_yosys.sdc
# scripts of the floorplan and placement; the later stages name their own
BAND_SCRIPTS = $(BAND_CONFIG) flow/band/pdn.tcl flow/band/pins.tcl $(SPARE_SCRIPTS) $(if $(SPARE),flow/spare/band.json) \
	$(addprefix flow/common/,tracks.tcl fastroute.tcl scan_cells.tcl scan_swap.tcl scan_stitch.tcl write_def.tcl)

.PHONY: band-synth band-floorplan band-place band-checks band-timing band-picture band-equivalence ci-band band-clean
.PHONY: band-cts band-route band-finish band-views

band-synth: $(BAND_SYNTH)/band.v

$(BAND_SYNTH)/band.v: $(BAND_RTL) $(BAND_FUNC_SDC) tools/synth.tcl $(if $(LP),flow/common/clock_gates.py)
	rm -rf $(BAND_SYNTH) && mkdir -p $(BAND_SYNTH)
	SYNTH_TOP=band SYNTH_OUT=$(BAND_SYNTH) SYNTH_FILES="$(BAND_RTL)" SYNTH_SDC=$(BAND_FUNC_SDC) $(LP_CLOCK_GATE) \
		SYNTH_PLANNED_CELLS=17500 $(SYNTHESIZE) > $(BAND_SYNTH)/synth.log 2>&1 || { tail -20 $(BAND_SYNTH)/synth.log; exit 1; }
	$(if $(LP),$(call finish-clock-gates,$(BAND_SYNTH),band))
	cat $(BAND_SYNTH)/summary.txt

$(BAND_DIR)/outline.mk: $(BAND_SYNTH)/band.v flow/common/outline.tcl flow/common/scan_cells.tcl
	mkdir -p $(BAND_DIR)
	NETLIST=$< DESIGN_NAME=band START_UTILIZATION=0.58 OUTLINE_ASPECT=1.6 OUTLINE_MK=$@.new \
		$(ROUTER) flow/common/outline.tcl > $(BAND_DIR)/outline.log 2>&1 || { tail -20 $(BAND_DIR)/outline.log; exit 1; }
	grep '^outline:' $(BAND_DIR)/outline.log
	mv $@.new $@

band-floorplan: $(BAND_DIR)/band_floorplan.def

# the grade takes its pins from the routed partition of release 1.0
$(BAND_DIR)/band_floorplan.def: $(if $(GRADE),flow/footprint/band.def flow/common/copy_pins.tcl)
$(BAND_DIR)/band_floorplan.def: $(BAND_SYNTH)/band.v $(BAND_OUTLINE) $(BAND_SCRIPTS) $(BAND_FUNC_SDC)
	rm -rf $(BAND_WORK)/results $(BAND_WORK)/logs $(BAND_WORK)/reports $(BAND_WORK)/objects
	$(BAND_FLOW) do-yosys
	$(BAND_FLOW) floorplan
	DATABASE=$(BAND_RESULTS)/2_floorplan.odb DEF_FILE=$@ $(ROUTER) flow/common/write_def.tcl > $(BAND_DIR)/write_def.log 2>&1

band-place: $(BAND_DIR)/band_place.def

$(BAND_DIR)/band_place.def: $(BAND_DIR)/band_floorplan.def
	rm -f $(BAND_RESULTS)/3_*
	$(BAND_FLOW) place
	DATABASE=$(BAND_RESULTS)/3_3_place_gp.odb DEF_FILE=$(BAND_DIR)/band_global_place.def $(ROUTER) flow/common/write_def.tcl > $(BAND_DIR)/write_def.log 2>&1
	DATABASE=$(BAND_RESULTS)/3_place.odb DEF_FILE=$@ NETLIST_FILE=$(BAND_DIR)/band_place.v \
		$(ROUTER) flow/common/write_def.tcl > $(BAND_DIR)/write_def.log 2>&1

# placed checks and timing at the slow corner
BAND_CHECKS = $(BAND_DIR)/checks
BAND_MODES = func shift

band-checks: $(BAND_DIR)/band_place.def
	rm -rf $(BAND_CHECKS) && mkdir -p $(BAND_CHECKS)
	DATABASE=$(BAND_RESULTS)/3_place.odb timeout 600 $(ROUTER) flow/common/layout_checks.tcl 2>&1 \
		| tee $(BAND_CHECKS)/layout.log | grep -E '^(layout check|scan chain)'
	for mode in $(BAND_MODES); do \
		DATABASE=$(BAND_RESULTS)/3_place.odb MODE=$$mode SDC_FILES=flow/constraints/band_$${mode}$(SDC_SUFFIX).sdc CHECK_DIR=$(BAND_CHECKS) \
			PLATFORM_DIR=$(PLATFORM_DIR) timeout 600 $(ROUTER) flow/common/constraint_checks.tcl > $(BAND_CHECKS)/$$mode.log 2>&1 \
			|| { tail -20 $(BAND_CHECKS)/$$mode.log; exit 1; }; \
	done
	tclsh flow/common/verdict.tcl $(BAND_CHECKS) $(BAND_MODES)

band-timing: band-checks
	for mode in $(BAND_MODES); do echo "placed, slow corner, $$mode"; cat $(BAND_CHECKS)/$$mode.timing; done

band-picture: doc/figures/band_placed.png

doc/figures/band_placed.png: $(BAND_DIR)/band_place.def flow/common/picture.tcl
	mkdir -p doc/figures
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(BAND_DIR)/band_place.def IMAGE=$(BAND_DIR)/band_placed.png \
		timeout 600 openroad -no_init -exit flow/common/picture.tcl > $(BAND_DIR)/picture.log 2>&1 \
		|| { tail -20 $(BAND_DIR)/picture.log; exit 1; }
	convert $(BAND_DIR)/band_placed.png -colors 16 PNG8:$@
	test $$(stat -c %s $@) -lt 300000

band-equivalence: $(BAND_DIR)/band_place.def
	$(if $(SPARE),$(PROVE_EQUIVALENCE_SPARE),$(PROVE_EQUIVALENCE)) band $(BAND_DIR)/band_place.v $(BAND_SYNTH) $(BAND_DIR)/equivalence $(BAND_RTL)

# clock tree, routing, finishing and views
# each stage starts from the database that the stage before it saved, with
# a thread count of its own, so that its results repeat
BAND_BACKEND = $(BAND_FLOW) NUM_CORES=8
BAND_STAGES = $(BAND_DIR)/stages
BAND_VIEW_DIR = $(BAND_DIR)/views
BAND_CORNERS = slow fast
BAND_LIB_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
BAND_LIB_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# slack, clock arrivals and area of a stage in each mode and corner
# arguments: stage, database (a DEF once routed), parasitics (placement or extracted)
# a routed stage is timed in the open tool from its DEF, as sign-off times it,
# since the router's own extraction reads about 2% more capacitance
BAND_LEFS = $(TECH_LEF) $(SC_LEF)
define band-stage-report
	rm -rf $(BAND_STAGES)/$(1)_* && mkdir -p $(BAND_STAGES)
	$(if $(filter extracted,$(3)),LEF_FILES="$(BAND_LEFS)" DEF_FILE=$(2) SPEF_DIR=$(BAND_STAGES)/$(1)_spef \
		PLATFORM_DIR=$(PLATFORM_DIR) timeout 1200 $(TIMER) flow/common/extract.tcl > $(BAND_STAGES)/$(1)_extract.log 2>&1 \
		|| { tail -20 $(BAND_STAGES)/$(1)_extract.log; exit 1; })
	$(foreach mode,$(BAND_MODES),$(foreach corner,$(BAND_CORNERS),\
		STAGE=$(1) DATABASE=$(2) MODE=$(mode) CORNER=$(corner) LEF_FILES="$(BAND_LEFS)" \
			PARASITICS=$(if $(filter extracted,$(3)),$(BAND_STAGES)/$(1)_spef,$(3)) \
			SDC_FILE=flow/constraints/band_$(mode)$(SDC_SUFFIX).sdc LIB_FILES=$(BAND_LIB_$(corner)) \
			REPORT_DIR=$(BAND_STAGES) PLATFORM_DIR=$(PLATFORM_DIR) \
			timeout 1200 $(if $(filter extracted,$(3)),$(TIMER),$(ROUTER)) flow/common/stage_report.tcl \
			> $(BAND_STAGES)/$(1)_$(mode)_$(corner).log 2>&1 \
			|| { tail -20 $(BAND_STAGES)/$(1)_$(mode)_$(corner).log; exit 1; };))
	grep -h '^report:' $(BAND_STAGES)/$(1)_*.log | sed 's/^report: //' | tee $(BAND_STAGES)/$(1).txt
endef

band-cts: $(BAND_DIR)/band_cts.def

$(BAND_DIR)/band_cts.def: $(BAND_DIR)/band_place.def flow/band/clock.mk flow/band/pre_cts.tcl \
		flow/common/post_cts.tcl flow/common/repair_modes.tcl \
		flow/common/stage_report.tcl $(BAND_FUNC_SDC) $(BAND_SHIFT_SDC) \
		$(if $(LP),$(BAND_CONFIG) flow/common/post_cts_lp.tcl)
	rm -f $(BAND_RESULTS)/4_* $(BAND_LOGS)/4_*
	$(BAND_BACKEND) do-cts
	DATABASE=$(BAND_RESULTS)/4_cts.odb DEF_FILE=$@ $(ROUTER) flow/common/write_def.tcl > $(BAND_DIR)/write_def.log 2>&1
	$(call band-stage-report,cts,$(BAND_RESULTS)/4_cts.odb,placement)

band-route: $(BAND_DIR)/band_route.def

$(BAND_DIR)/band_route.def: $(BAND_DIR)/band_cts.def flow/band/route.mk flow/band/route_inputs.tcl flow/common/repair_modes.tcl
	rm -f $(BAND_RESULTS)/5_* $(BAND_LOGS)/5_*
	$(BAND_BACKEND) do-5_1_grt
	$(BAND_BACKEND) do-5_2_route
	DATABASE=$(BAND_RESULTS)/5_2_route.odb DEF_FILE=$@ $(ROUTER) flow/common/write_def.tcl > $(BAND_DIR)/write_def.log 2>&1
	$(call band-stage-report,route,$(BAND_DIR)/band_route.def,extracted)
	{ grep -A8 'GRT-0096' $(BAND_LOGS)/5_1_grt.log | grep '^Total' | tail -1 | sed 's/^/global route overflow H V total: /'; \
		grep 'Number of violations' $(BAND_LOGS)/5_2_route.log | tail -1 | sed 's/.*=/router violations:/'; \
		grep 'ANT-000[12]' $(BAND_LOGS)/5_2_route.log | tail -2 | sed 's/.*Found/antennas:/'; } | tee -a $(BAND_STAGES)/route.txt
	grep -qx 'router violations: 0\.' $(BAND_STAGES)/route.txt || { echo "band-route: the router left violations"; exit 1; }

band-finish: $(BAND_DIR)/band_final.def

$(BAND_DIR)/band_final.def: $(BAND_DIR)/band_route.def flow/band/finish.mk
	rm -f $(BAND_RESULTS)/5_3_* $(BAND_RESULTS)/5_route.* $(BAND_RESULTS)/6_*
	$(BAND_BACKEND) do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	$(BAND_BACKEND) do-gds
	DATABASE=$(BAND_RESULTS)/6_final.odb DEF_FILE=$@ $(ROUTER) flow/common/write_def.tcl > $(BAND_DIR)/write_def.log 2>&1
	$(call band-stage-report,final,$(BAND_DIR)/band_final.def,extracted)

# timing views, each corner in a session of its own, on that corner's
# parasitics
# the views are written from constraints without the driving cells, which
# name the slow library and would count into every arc of the fast view
band-views: $(BAND_VIEW_DIR)/band.lef

$(BAND_VIEW_DIR)/band.lef: $(BAND_DIR)/band_final.def
	rm -rf $(BAND_VIEW_DIR) && mkdir -p $(BAND_VIEW_DIR)
	grep -v '^set_driving_cell' $(BAND_RESULTS)/6_final.sdc > $(BAND_RESULTS)/6_views.sdc
	cp $(BAND_RESULTS)/6_final.odb $(BAND_RESULTS)/6_views.odb
	for corner in fast typ slow; do \
		cp $(BAND_STAGES)/final_spef/$$corner.spef $(BAND_RESULTS)/6_views.spef; \
		$(BAND_BACKEND) ABSTRACT_SOURCE=6_views CORNERS=$$corner do-generate_abstract > $(BAND_VIEW_DIR)/$$corner.log 2>&1 \
			|| { tail -20 $(BAND_VIEW_DIR)/$$corner.log; exit 1; }; \
		mv $(BAND_RESULTS)/band_$$corner.lib $(BAND_VIEW_DIR)/; \
	done
	cp $(BAND_RESULTS)/band.lef $@

# continuous integration from the rtl
ci-band:
	$(MAKE) band-clean
	$(MAKE) band-place
	$(MAKE) band-timing
	$(MAKE) band-equivalence

band-clean:
	rm -rf $(BAND_SYNTH) $(BAND_DIR)

# aligner targets are filled in by the top's own include
-include flow/aligner/aligner.mk
include flow/grade.mk
include flow/spare/check.mk
include flow/common/gate_table.mk
include flow/power/activity.mk
include flow/power/power.mk

# continuous integration
include flow/ci.mk
include flow/signoff.mk
include flow/handoff.mk
