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

COMMON_RTL = $(sort $(wildcard rtl/common/*.sv))
BAND_RTL = $(COMMON_RTL) $(sort $(wildcard rtl/band/*.sv))

.PHONY: all help
all: band-place

help:
	@echo "partition: band-synth band-floorplan band-place band-checks band-timing band-picture band-equivalence"
	@echo "top:       aligner-synth aligner-floorplan aligner-place aligner-timing aligner-picture"
	@echo "ci:        ci-band"

# partition band
BAND_SYNTH = build/synth/band
BAND_WORK = $(CURDIR)/build/band
BAND_RESULTS = $(BAND_WORK)/results/ihp-sg13g2/band/base
BAND_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/band/config.mk WORK_HOME=$(BAND_WORK) \
	-o $(BAND_RESULTS)/1_2_yosys.v -o $(BAND_RESULTS)/1_2_yosys.sdc
BAND_SCRIPTS = $(wildcard flow/common/*.tcl flow/band/*.tcl) flow/band/config.mk

.PHONY: band-synth band-floorplan band-place band-checks band-timing band-picture band-equivalence ci-band band-clean

band-synth: $(BAND_SYNTH)/band.v

$(BAND_SYNTH)/band.v: $(BAND_RTL) flow/constraints/band_func.sdc tools/synth.tcl
	rm -rf $(BAND_SYNTH) && mkdir -p $(BAND_SYNTH)
	SYNTH_TOP=band SYNTH_OUT=$(BAND_SYNTH) SYNTH_FILES="$(BAND_RTL)" SYNTH_SDC=flow/constraints/band_func.sdc \
		SYNTH_PLANNED_CELLS=17500 $(SYNTHESIZE) > $(BAND_SYNTH)/synth.log 2>&1 || { tail -20 $(BAND_SYNTH)/synth.log; exit 1; }
	cat $(BAND_SYNTH)/summary.txt

build/band/outline.mk: $(BAND_SYNTH)/band.v flow/common/outline.tcl flow/common/scan_cells.tcl
	mkdir -p build/band
	NETLIST=$< DESIGN_NAME=band START_UTILIZATION=0.58 OUTLINE_ASPECT=1.6 OUTLINE_MK=$@.new \
		$(ROUTER) flow/common/outline.tcl > build/band/outline.log 2>&1 || { tail -20 build/band/outline.log; exit 1; }
	grep '^outline:' build/band/outline.log
	mv $@.new $@

band-floorplan: build/band/band_floorplan.def

build/band/band_floorplan.def: build/band/outline.mk $(BAND_SCRIPTS) flow/constraints/band_func.sdc
	rm -rf $(BAND_WORK)/results $(BAND_WORK)/logs $(BAND_WORK)/reports $(BAND_WORK)/objects
	$(BAND_FLOW) do-yosys
	$(BAND_FLOW) floorplan
	DATABASE=$(BAND_RESULTS)/2_floorplan.odb DEF_FILE=$@ $(ROUTER) flow/common/write_def.tcl > build/band/write_def.log 2>&1

band-place: build/band/band_place.def

build/band/band_place.def: build/band/band_floorplan.def
	rm -f $(BAND_RESULTS)/3_*
	$(BAND_FLOW) place
	DATABASE=$(BAND_RESULTS)/3_3_place_gp.odb DEF_FILE=build/band/band_global_place.def $(ROUTER) flow/common/write_def.tcl > build/band/write_def.log 2>&1
	DATABASE=$(BAND_RESULTS)/3_place.odb DEF_FILE=$@ NETLIST_FILE=build/band/band_place.v \
		$(ROUTER) flow/common/write_def.tcl > build/band/write_def.log 2>&1

# placed checks and timing at the slow corner
BAND_CHECKS = build/band/checks
BAND_MODES = func shift

band-checks: build/band/band_place.def
	rm -rf $(BAND_CHECKS) && mkdir -p $(BAND_CHECKS)
	DATABASE=$(BAND_RESULTS)/3_place.odb timeout 600 $(ROUTER) flow/common/layout_checks.tcl 2>&1 \
		| tee $(BAND_CHECKS)/layout.log | grep -E '^(layout check|scan chain)'
	for mode in $(BAND_MODES); do \
		DATABASE=$(BAND_RESULTS)/3_place.odb MODE=$$mode SDC_FILES=flow/constraints/band_$$mode.sdc CHECK_DIR=$(BAND_CHECKS) \
			PLATFORM_DIR=$(PLATFORM_DIR) timeout 600 $(ROUTER) flow/common/constraint_checks.tcl > $(BAND_CHECKS)/$$mode.log 2>&1 \
			|| { tail -20 $(BAND_CHECKS)/$$mode.log; exit 1; }; \
	done
	tclsh flow/common/verdict.tcl $(BAND_CHECKS) $(BAND_MODES)

band-timing: band-checks
	for mode in $(BAND_MODES); do echo "placed, slow corner, $$mode"; cat $(BAND_CHECKS)/$$mode.timing; done

band-picture: doc/figures/band_placed.png

doc/figures/band_placed.png: build/band/band_place.def flow/common/picture.tcl
	mkdir -p doc/figures
	QT_QPA_PLATFORM=offscreen DEF_FILE=build/band/band_place.def IMAGE=build/band/band_placed.png \
		timeout 600 openroad -no_init -exit flow/common/picture.tcl > build/band/picture.log 2>&1 \
		|| { tail -20 build/band/picture.log; exit 1; }
	convert build/band/band_placed.png -colors 16 PNG8:$@
	test $$(stat -c %s $@) -lt 300000

band-equivalence: build/band/band_place.def
	$(PROVE_EQUIVALENCE) band build/band/band_place.v $(BAND_SYNTH) build/band/equivalence $(BAND_RTL)

# continuous integration from the rtl
ci-band:
	$(MAKE) band-clean
	$(MAKE) band-place
	$(MAKE) band-timing
	$(MAKE) band-equivalence

band-clean:
	rm -rf $(BAND_SYNTH) build/band

# aligner targets are filled in by the top's own include
-include flow/aligner/aligner.mk
