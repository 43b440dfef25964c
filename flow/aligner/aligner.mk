# top level aligner, included by the project Makefile

ALIGNER_SYNTH = build/synth/aligner
ALIGNER_WORK = $(CURDIR)/build/aligner
ALIGNER_RESULTS = $(ALIGNER_WORK)/results/ihp-sg13g2/aligner/base
ALIGNER_RTL = $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv))
ALIGNER_SDC ?= $(CURDIR)/flow/constraints/aligner_func.sdc
ALIGNER_SCRIPTS = $(wildcard flow/common/*.tcl flow/aligner/*.tcl) flow/aligner/config.mk
ALIGNER_SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
ALIGNER_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# partition abstract
# the partition flow's own views replace the stand-in once they exist, given
# as BAND_VIEWS=FOLDER (band.lef, band_slow.lib, band_fast.lib) or one by one
BAND_PLACEHOLDER = $(ALIGNER_WORK)/band_placeholder
BAND_VIEWS ?= $(BAND_PLACEHOLDER)
BAND_LEF ?= $(abspath $(BAND_VIEWS))/band.lef
BAND_SLOW_LIB ?= $(abspath $(BAND_VIEWS))/band_slow.lib
BAND_FAST_LIB ?= $(abspath $(BAND_VIEWS))/band_fast.lib
export BAND_LEF BAND_SLOW_LIB BAND_FAST_LIB

ALIGNER_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/aligner/config.mk WORK_HOME=$(ALIGNER_WORK) \
	PROJECT_ROOT=$(CURDIR) ALIGNER_SDC=$(ALIGNER_SDC) \
	-o $(ALIGNER_RESULTS)/1_2_yosys.v -o $(ALIGNER_RESULTS)/1_2_yosys.sdc
ALIGNER_DEF = DATABASE=$(ALIGNER_RESULTS)/$(1).odb DEF_FILE=build/aligner/aligner_$(2).def \
	$(ROUTER) flow/common/write_def.tcl > build/aligner/write_def.log 2>&1

.PHONY: aligner-abstract aligner-synth aligner-floorplan aligner-place aligner-timing \
	aligner-route aligner-channels aligner-picture aligner-clean

aligner-abstract: $(BAND_LEF)

# the stand-in takes the partition's outline from its synthesis
$(BAND_PLACEHOLDER)/band.lef: flow/aligner/band_placeholder.tcl build/band/outline.mk
	tclsh flow/aligner/band_placeholder.tcl $(BAND_PLACEHOLDER) \
		$$(awk '/DIE_AREA/ {print $$6, $$7}' build/band/outline.mk)

aligner-synth: $(ALIGNER_SYNTH)/aligner.v

$(ALIGNER_SYNTH)/aligner.v: $(ALIGNER_RTL) $(ALIGNER_SDC) tools/synth.tcl $(BAND_LEF)
	rm -rf $(ALIGNER_SYNTH) && mkdir -p $(ALIGNER_SYNTH)
	SYNTH_TOP=aligner SYNTH_OUT=$(ALIGNER_SYNTH) SYNTH_FILES="$(ALIGNER_RTL)" SYNTH_SDC=$(ALIGNER_SDC) \
		SLOW_LIB="$(SLOW_LIB) $(foreach sram,$(ALIGNER_SRAMS),$(ALIGNER_SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) $(BAND_SLOW_LIB)" \
		SYNTH_PLANNED_CELLS=13500 $(SYNTHESIZE) > $(ALIGNER_SYNTH)/synth.log 2>&1 \
		|| { tail -20 $(ALIGNER_SYNTH)/synth.log; exit 1; }
	cat $(ALIGNER_SYNTH)/summary.txt

aligner-floorplan: build/aligner/aligner_floorplan.def

build/aligner/aligner_floorplan.def: $(ALIGNER_SYNTH)/aligner.v $(ALIGNER_SCRIPTS) $(ALIGNER_SDC) $(BAND_LEF)
	rm -rf $(ALIGNER_WORK)/results $(ALIGNER_WORK)/logs $(ALIGNER_WORK)/reports $(ALIGNER_WORK)/objects
	$(ALIGNER_FLOW) do-yosys
	$(ALIGNER_FLOW) floorplan
	$(call ALIGNER_DEF,2_floorplan,floorplan)
	grep -h -A4 '^die ' $(ALIGNER_WORK)/logs/ihp-sg13g2/aligner/base/2_2_floorplan_macro.log

aligner-place: build/aligner/aligner_place.def

build/aligner/aligner_place.def: build/aligner/aligner_floorplan.def
	rm -f $(ALIGNER_RESULTS)/3_*
	$(ALIGNER_FLOW) place
	$(call ALIGNER_DEF,3_3_place_gp,global_place)
	$(call ALIGNER_DEF,3_place,place)

aligner-timing: build/aligner/aligner_placed_timing.rpt

build/aligner/aligner_placed_timing.rpt: build/aligner/aligner_place.def flow/aligner/placed_timing.tcl
	$(ALIGNER_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/aligner/placed_timing.tcl \
		RUN_LOG_NAME_STEM=3_placed_timing TIMING_REPORT=$(CURDIR)/$@
	grep -A6 '^slow corner' $@

# global route behind a stock tree, which only gives the route its clock nets
aligner-route: build/aligner/aligner_global_route.def

build/aligner/aligner_global_route.def: build/aligner/aligner_place.def
	rm -f $(ALIGNER_RESULTS)/4_* $(ALIGNER_RESULTS)/5_*
	$(ALIGNER_FLOW) cts
	$(call ALIGNER_DEF,4_cts,cts)
	$(ALIGNER_FLOW) grt
	$(call ALIGNER_DEF,5_1_grt,global_route)

aligner-channels: build/aligner/aligner_channels.rpt

build/aligner/aligner_channels.rpt: build/aligner/aligner_global_route.def flow/scripts/channel_overflow.tcl
	CHANNEL_ODB=$(ALIGNER_RESULTS)/5_1_grt.odb CHANNEL_REPORT=$@.new \
		$(ROUTER) flow/scripts/channel_overflow.tcl > build/aligner/channels.log 2>&1 \
		|| { cat build/aligner/channels.log; exit 1; }
	mv $@.new $@
	cat $@

# the router draws no pictures, so the open tool does
aligner-picture: doc/figures/aligner_placed.png

doc/figures/aligner_placed.png: build/aligner/aligner_place.def flow/aligner/picture.tcl
	mkdir -p doc/figures
	PICTURE_DEF=$(CURDIR)/build/aligner/aligner_place.def PICTURE_PNG=$(CURDIR)/$@ \
		PICTURE_LEFS="$(TECH_LEF) $(SC_LEF) $(foreach sram,$(ALIGNER_SRAMS),$(ALIGNER_SRAM_DIR)/lef/$(sram).lef) $(BAND_LEF)" \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/aligner/picture.tcl > build/aligner/picture.log 2>&1 \
		|| { tail -20 build/aligner/picture.log; exit 1; }

aligner-clean:
	rm -rf $(ALIGNER_SYNTH) build/aligner
