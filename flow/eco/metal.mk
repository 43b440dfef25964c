# metal-only ECO of the grade with spare cells (GRADE=150 SPARE=1) on a
# routed level, the top (METAL_LEVEL=aligner) or the partition
# (METAL_LEVEL=band), by an edit list that rewires spare cells alone. The
# routed level is copied and never written.

METAL_LEVEL ?= aligner
ifeq ($(METAL_LEVEL),band)
METAL_ECO ?= band_lane_i
METAL_EDITS ?= tests/cases/metal_eco/band_lane_i.tcl
METAL_RTL_PATCHES ?= tests/cases/metal_eco/band_lane_i.patch
METAL_BENCH_PATCHES ?=
METAL_BENCH_TESTS ?=
METAL_BASE ?= $(BAND_RESULTS)/6_final
METAL_CONFIG = $(BAND_CONFIG)
METAL_SPARE_PATTERN = ^spare_
METAL_TOP_LAYER = Metal4
METAL_LEFS = $(BAND_LEFS)
METAL_MODES = $(BAND_MODES)
METAL_LIBS_slow = $(BAND_LIB_slow)
METAL_LIBS_fast = $(BAND_LIB_fast)
METAL_RTL = $(addprefix $(METAL_SRC)/,$(BAND_RTL))
else ifeq ($(METAL_LEVEL),aligner)
METAL_ECO ?= trial21
METAL_EDITS ?= eco/trial/edits.tcl
METAL_RTL_PATCHES ?= eco/trial/rtl.patch
METAL_BENCH_PATCHES ?= eco/trial/bench.patch
METAL_BENCH_TESTS ?= overrun_flag
METAL_BASE ?= $(ALIGNER_RESULTS)/6_final
METAL_CONFIG = $(ALIGNER_CONFIG)
METAL_SPARE_PATTERN = ^(u_rc_out\.)?spare_
METAL_TOP_LAYER = Metal5
METAL_LEFS = $(ALIGNER_LEFS)
METAL_MODES = $(ALIGNER_MODES)
METAL_LIBS_slow = $(ALIGNER_LIBS_slow)
METAL_LIBS_fast = $(ALIGNER_LIBS_fast)
METAL_RTL = $(addprefix $(METAL_SRC)/,$(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv)))
else
$(error METAL_LEVEL is aligner or band, not $(METAL_LEVEL))
endif

# the stage report writes stages/$(METAL_ECO).txt beside the edit step's own
# files and the start's report
ifneq ($(filter $(METAL_ECO),start 1_edits route rerouted used wiring nets lifted cells),)
$(error METAL_ECO=$(METAL_ECO) would overwrite a file of the stage)
endif

METAL_DIR ?= build/$(METAL_ECO)
METAL_START = $(METAL_DIR)/start/6_final
METAL_SRC = $(METAL_DIR)/src
METAL_BEFORE_SRC = $(METAL_DIR)/before
METAL_STAGES = $(METAL_DIR)/stages
METAL_WORK = $(CURDIR)/$(METAL_DIR)/work
METAL_RESULTS = $(METAL_WORK)/results/ihp-sg13g2/$(METAL_LEVEL)/$(METAL_ECO)
METAL_FINAL = $(METAL_DIR)/$(METAL_LEVEL)_final.def
METAL_TIMING = $(METAL_STAGES)/$(METAL_ECO).txt
METAL_FLOW = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(METAL_CONFIG) WORK_HOME=$(METAL_WORK) FLOW_VARIANT=$(METAL_ECO) \
	PROJECT_ROOT=$(CURDIR) ALIGNER_SDC=$(ALIGNER_SDC) NUM_CORES=4

.PHONY: metal-src metal-bench metal-synth metal-edits metal-route metal-cases metal-finish metal-layers \
	metal-timing metal-views metal-paths metal-wires metal-equivalence-edits metal-equivalence metal-clean

# sources
# the release 1.1 sources as the grade builds them, with the change on top;
# the copy before the change takes the bench patches alone
metal-src: $(METAL_SRC)/patched

$(METAL_SRC)/patched: $(GRADE_PATCHES) $(METAL_RTL_PATCHES) $(METAL_BENCH_PATCHES) $(shell find rtl tb model -type f -not -path 'tb/activity/*')
	rm -rf $(METAL_SRC) $(METAL_BEFORE_SRC) && mkdir -p $(METAL_SRC) $(METAL_BEFORE_SRC)
	cp -r rtl tb model $(METAL_SRC)/
	cp -r rtl tb model $(METAL_BEFORE_SRC)/
	for patch in $(GRADE_PATCHES) $(METAL_BENCH_PATCHES); do \
		(cd $(METAL_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$$patch) || exit 1; \
		(cd $(METAL_BEFORE_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$$patch) || exit 1; \
	done
	for patch in $(METAL_RTL_PATCHES); do \
		(cd $(METAL_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$$patch) || exit 1; \
	done
	touch $@

# the change's tests must pass on the patched RTL and fail on the RTL before it
# arguments: output folder, source copy
METAL_BENCH_aligner = TB_OUT=$(CURDIR)/$(1) TB_RTL=$(CURDIR)/$(2)/rtl $(METAL_SRC)/tb/run.sh $(METAL_BENCH_TESTS)
METAL_BENCH_band = TB_OUT=$(CURDIR)/$(1) $(2)/tb/run_band.sh $(METAL_BENCH_TESTS)

metal-bench: $(METAL_SRC)/patched
	test -n "$(METAL_BENCH_TESTS)" || { echo "metal-bench: no tests named in METAL_BENCH_TESTS"; exit 1; }
	$(call METAL_BENCH_$(METAL_LEVEL),$(METAL_DIR)/bench,$(METAL_SRC))
	if $(call METAL_BENCH_$(METAL_LEVEL),$(METAL_DIR)/bench-before,$(METAL_BEFORE_SRC)); then \
		echo "metal-bench: the tests pass without the change"; exit 1; \
	fi
	grep -h '^ERROR' $(METAL_DIR)/bench-before/*.log | head -5

# synthesis of the patched RTL, as the level was synthesized, for sign-off's
# equivalence with the layout; nothing is taken from it into the layout
METAL_SYNTH_aligner = SYNTH_TOP=aligner SYNTH_SDC=$(ALIGNER_SDC) SLOW_LIB="$(ALIGNER_LIBS_slow)" SYNTH_PLANNED_CELLS=13500
METAL_SYNTH_band = SYNTH_TOP=band SYNTH_SDC=$(BAND_FUNC_SDC) SYNTH_PLANNED_CELLS=17500

metal-synth: $(METAL_DIR)/synth/$(METAL_LEVEL).v

$(METAL_DIR)/synth/$(METAL_LEVEL).v: $(METAL_SRC)/patched $(ALIGNER_SDC) $(BAND_FUNC_SDC) tools/synth.tcl
	rm -rf $(METAL_DIR)/synth && mkdir -p $(METAL_DIR)/synth
	$(METAL_SYNTH_$(METAL_LEVEL)) SYNTH_OUT=$(METAL_DIR)/synth SYNTH_FILES="$(METAL_RTL)" NUM_CORES=4 \
		$(SYNTHESIZE) > $(METAL_DIR)/synth/synth.log 2>&1 || { tail -20 $(METAL_DIR)/synth/synth.log; exit 1; }
	cat $(METAL_DIR)/synth/summary.txt

# the routed level, copied with its checksums
$(METAL_START).odb: $(METAL_BASE).odb
	rm -rf $(METAL_DIR)/start && mkdir -p $(METAL_DIR)/start
	for view in odb def v sdc; do cp $(METAL_BASE).$$view $(METAL_DIR)/start/; done
	cd $(METAL_DIR)/start && sha256sum 6_final.* > sha256.txt

# net names other than registers' change with every build, so an edit list
# names the netlist it was traced on, and no other is taken
# arguments: edit list
define metal-traced-check
	grep -qx "# netlist 6_final.v sha256 $$(sed -n 's/  6_final.v$$//p' $(METAL_DIR)/start/sha256.txt)" $(1) \
		|| { echo "metal-edits: $(1) was traced on another netlist than $(METAL_START).v"; exit 1; }
endef

# spare edits and incremental global route
# arguments: edit list, folder of the step's files
define metal-edit-step
	mkdir -p $(2) && START_ODB=$(METAL_START).odb METAL_EDITS=$(1) OUT_ODB=$(2)/1_edits.odb.new OUT_NETLIST=$(2)/1_edits.v \
		METAL_REPORT=$(2)/1_edits.txt METAL_CELLS=$(2)/cells.txt \
		METAL_REROUTED=$(2)/rerouted.txt METAL_USED=$(2)/used.txt METAL_WIRING=$(2)/wiring.txt \
		METAL_NETS=$(2)/nets.txt METAL_LIFTED=$(2)/lifted.txt \
		METAL_SPARE_PATTERN='$(METAL_SPARE_PATTERN)' METAL_FLOW_DIR=flow \
		MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=$(METAL_TOP_LAYER) \
		$(ROUTER) -threads 4 flow/eco/metal_edits.tcl > $(2)/1_edits.log 2>&1
endef

# detailed route, antennas by bridges alone
# arguments: folder of the step's files
define metal-route-step
	START_ODB=$(1)/1_edits.odb OUT_ODB=$(1)/2_route.odb.new METAL_CELLS=$(1)/cells.txt \
		METAL_DRC_REPORT=$(1)/2_route_drc.rpt METAL_FLOW_DIR=flow \
		MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=$(METAL_TOP_LAYER) \
		$(ROUTER) -threads 4 flow/eco/metal_route.tcl > $(1)/2_route.log 2>&1
endef

metal-edits: $(METAL_STAGES)/1_edits.odb

$(METAL_STAGES)/1_edits.odb: $(METAL_START).odb $(METAL_EDITS) flow/eco/metal_edits.tcl flow/common/fastroute.tcl
	$(call metal-traced-check,$(METAL_EDITS))
	$(call metal-edit-step,$(METAL_EDITS),$(METAL_STAGES)) || { tail -20 $(METAL_STAGES)/1_edits.log; exit 1; }
	cat $(METAL_STAGES)/1_edits.txt
	mv $@.new $@

metal-route: $(METAL_STAGES)/2_route.odb

$(METAL_STAGES)/2_route.odb: $(METAL_STAGES)/1_edits.odb flow/eco/metal_route.tcl
	$(call metal-route-step,$(METAL_STAGES)) || { tail -20 $(METAL_STAGES)/2_route.log; exit 1; }
	{ grep 'Number of violations' $(METAL_STAGES)/2_route.log | tail -1 | sed 's/.*=/router violations:/'; \
		grep '^metal eco: antenna violations left' $(METAL_STAGES)/2_route.log | sed 's/^metal eco: //'; } \
		| tee $(METAL_STAGES)/route.txt
	grep -qx 'router violations: 0\.' $(METAL_STAGES)/route.txt || { echo "metal-route: the router left violations"; exit 1; }
	grep -qx 'antenna violations left: 0' $(METAL_STAGES)/route.txt || { echo "metal-route: antenna violations are left"; exit 1; }
	mv $@.new $@

# the stage must refuse edits that are not metal-only, each with its own
# message, and must wire a spare diode where a partition output newly
# drives a gate, and lift a held net's hold when asked
METAL_CASES = tests/cases/metal_eco
metal-cases: $(METAL_START).odb
	rm -rf $(METAL_DIR)/cases && mkdir -p $(METAL_DIR)/cases
	grep -v '^#' $(METAL_CASES)/refusals.txt | while read -r case levels message; do \
		[[ ,$$levels, == *,$(METAL_LEVEL),* ]] || continue; \
		if $(call metal-edit-step,$(METAL_CASES)/$$case.tcl,$(METAL_DIR)/cases/$$case); then \
			echo "metal-cases: the edits of $$case passed"; exit 1; \
		fi; \
		grep -m 1 -o "metal eco: .*$$message.*" $(METAL_DIR)/cases/$$case/1_edits.log | sed "s/^/$$case: /" \
			|| { echo "metal-cases: $$case failed without: $$message"; tail -5 $(METAL_DIR)/cases/$$case/1_edits.log; exit 1; }; \
	done
	if ( $(call metal-traced-check,$(METAL_CASES)/other_netlist.tcl) ); then \
		echo "metal-cases: an edit list traced on another netlist passed"; exit 1; \
	fi
	$(call metal-edit-step,$(METAL_CASES)/moved.tcl,$(METAL_DIR)/cases/moved)
	mv $(METAL_DIR)/cases/moved/1_edits.odb.new $(METAL_DIR)/cases/moved/1_edits.odb
	if $(call metal-route-step,$(METAL_DIR)/cases/moved); then echo "metal-cases: a moved cell passed"; exit 1; fi
	grep 'cell .* changed from' $(METAL_DIR)/cases/moved/2_route.log
	$(call metal-edit-step,$(METAL_CASES)/lifted_net.tcl,$(METAL_DIR)/cases/lifted_net)
	grep '^dont_touch lifted on' $(METAL_DIR)/cases/lifted_net/1_edits.txt
	test -s $(METAL_DIR)/cases/lifted_net/lifted.txt
	$(if $(filter aligner,$(METAL_LEVEL)),$(call metal-edit-step,$(METAL_CASES)/partition_driven.tcl,$(METAL_DIR)/cases/partition_driven))
	$(if $(filter aligner,$(METAL_LEVEL)),grep '^diode ' $(METAL_DIR)/cases/partition_driven/1_edits.txt)

# final report and GDS by the stock flow's own steps, on a variant of its own
METAL_GDS_CHECK_aligner = $(ALIGNER_PYTHON) flow/aligner/gds_check.py --top aligner \
	--def $(METAL_RESULTS)/6_final.def --tech $(METAL_WORK)/objects/ihp-sg13g2/aligner/$(METAL_ECO)/klayout.lyt \
	--merged $(METAL_RESULTS)/6_final.gds $$($(METAL_FLOW) print-GDS_FILES | sed -n 's/^GDS_FILES: //p') \
	> $(METAL_DIR)/gds_check.log 2>&1 || { cat $(METAL_DIR)/gds_check.log; exit 1; }

metal-finish: $(METAL_FINAL)

$(METAL_FINAL): $(METAL_STAGES)/2_route.odb
	rm -rf $(METAL_RESULTS) && mkdir -p $(METAL_RESULTS)
	cp $< $(METAL_RESULTS)/6_1_fill.odb
	cp $(METAL_START).sdc $(METAL_RESULTS)/6_1_fill.sdc
	$(METAL_FLOW) do-6_report do-gds
	$(METAL_GDS_CHECK_$(METAL_LEVEL))
	cp $(METAL_RESULTS)/6_final.def $@

# slack, clock arrivals and area in each mode and corner, as the level's own
# stages are reported, of the start and of the edited layout
metal-timing: $(METAL_TIMING)

$(METAL_TIMING) $(METAL_STAGES)/start.txt: ALIGNER_STAGES = $(METAL_STAGES)
$(METAL_TIMING) $(METAL_STAGES)/start.txt: BAND_STAGES = $(METAL_STAGES)

$(METAL_TIMING): $(METAL_FINAL)
	$(call $(METAL_LEVEL)-stage-report,$(METAL_ECO),$(CURDIR)/$<,extracted)

$(METAL_STAGES)/start.txt: $(METAL_START).odb
	$(call $(METAL_LEVEL)-stage-report,start,$(CURDIR)/$(METAL_START).def,extracted)

# the partition's abstract and timing views of the edited layout, as
# band-views writes them: each corner in a session of its own on its own
# parasitics, from constraints without the driving cells
metal-views: $(METAL_DIR)/views/band.lef

$(METAL_DIR)/views/band.lef: $(METAL_TIMING)
	test "$(METAL_LEVEL)" = band || { echo "metal-views: only the partition has views"; exit 1; }
	rm -rf $(METAL_DIR)/views && mkdir -p $(METAL_DIR)/views
	grep -v '^set_driving_cell' $(METAL_START).sdc > $(METAL_RESULTS)/6_views.sdc
	cp $(METAL_RESULTS)/6_final.odb $(METAL_RESULTS)/6_views.odb
	for corner in fast typ slow; do \
		cp $(METAL_STAGES)/$(METAL_ECO)_spef/$$corner.spef $(METAL_RESULTS)/6_views.spef; \
		$(METAL_FLOW) ABSTRACT_SOURCE=6_views CORNERS=$$corner do-generate_abstract > $(METAL_DIR)/views/$$corner.log 2>&1 \
			|| { tail -20 $(METAL_DIR)/views/$$corner.log; exit 1; }; \
		mv $(METAL_RESULTS)/band_$$corner.lib $(METAL_DIR)/views/; \
	done
	cp $(METAL_RESULTS)/band.lef $@

# nets whose wiring differs from the start, and the changed wiring of each
# layer, which must stay within the level's routing layers
metal-layers: $(METAL_FINAL) flow/eco/metal_layers.tcl flow/eco/metal_def.tcl
	tclsh flow/eco/metal_layers.tcl $(METAL_START).def $< $(METAL_TOP_LAYER) | tee $(METAL_DIR)/layers.txt

# worst slack through every net that the edits touched, setup at the slow
# corner and hold at the fast one, in each mode, on the start and the final
# layout, and the setup of every load of a net whose hold was lifted
# arguments: layout (start or final), DEF, parasitics folder
define metal-paths-step
	$(foreach mode,$(METAL_MODES),$(foreach corner,slow fast,\
		LAYOUT=$(1) DEF_FILE=$(2) LEF_FILES="$(METAL_LEFS)" SPEF_FILE=$(3)/$(corner).spef \
			MODE=$(mode) CORNER=$(corner) LIB_FILES="$(METAL_LIBS_$(corner))" \
			SDC_FILE=flow/constraints/$(METAL_LEVEL)_$(mode)$(SDC_SUFFIX).sdc \
			METAL_NETS=$(METAL_STAGES)/nets.txt METAL_LIFTED=$(METAL_STAGES)/lifted.txt \
			OUT_FILE=$(METAL_DIR)/paths/$(1)_$(mode)_$(corner).txt \
			timeout 1200 $(TIMER) flow/eco/metal_paths.tcl > $(METAL_DIR)/paths/$(1)_$(mode)_$(corner).log 2>&1 \
			|| { tail -20 $(METAL_DIR)/paths/$(1)_$(mode)_$(corner).log; exit 1; };))
endef

metal-paths: $(METAL_DIR)/paths.txt

$(METAL_DIR)/paths.txt: $(METAL_STAGES)/start.txt $(METAL_TIMING) flow/eco/metal_paths.tcl flow/eco/metal_paths_table.tcl
	rm -rf $(METAL_DIR)/paths && mkdir -p $(METAL_DIR)/paths
	$(call metal-paths-step,start,$(CURDIR)/$(METAL_START).def,$(METAL_STAGES)/start_spef)
	$(call metal-paths-step,final,$(CURDIR)/$(METAL_FINAL),$(METAL_STAGES)/$(METAL_ECO)_spef)
	tclsh flow/eco/metal_paths_table.tcl "$(METAL_MODES)" $(METAL_DIR)/paths/*.txt > $@.new
	mv $@.new $@
	cat $@

# routed length on each layer and wire delay to each load of every rerouted
# net, at the slow corner on the extracted wires of the final layout
metal-wires: $(METAL_DIR)/wires.txt

$(METAL_DIR)/wires.txt: $(METAL_TIMING) flow/eco/metal_wires.tcl flow/eco/metal_def.tcl
	DEF_FILE=$(CURDIR)/$(METAL_FINAL) LEF_FILES="$(METAL_LEFS)" SPEF_FILE=$(METAL_STAGES)/$(METAL_ECO)_spef/slow.spef \
		LIB_FILES="$(METAL_LIBS_slow)" SDC_FILE=flow/constraints/$(METAL_LEVEL)_func$(SDC_SUFFIX).sdc \
		METAL_REROUTED=$(METAL_STAGES)/rerouted.txt OUT_FILE=$@.new \
		timeout 1200 $(TIMER) flow/eco/metal_wires.tcl > $(METAL_DIR)/wires.log 2>&1 \
		|| { tail -20 $(METAL_DIR)/wires.log; exit 1; }
	mv $@.new $@
	cat $@

# equivalence with the patched RTL, of the edited netlist ahead of the route
# and of the final one; the top's memories and partitions are boxes, and the
# partition's spare flops are named as its own proof names them
METAL_TOP_LIBS = $(foreach sram,$(ALIGNER_SRAMS),$(ALIGNER_SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) $(BAND_SLOW_LIB)
METAL_PROVE_aligner = $(PROVE_TOP_EQUIVALENCE) aligner $(1) $(ALIGNER_SYNTH) $(2) "$(METAL_TOP_LIBS)" $(METAL_RTL)
METAL_PROVE_band = $(PROVE_EQUIVALENCE_SPARE) band $(1) $(BAND_SYNTH) $(2) $(METAL_RTL)

metal-equivalence-edits: $(METAL_STAGES)/1_edits.odb $(METAL_SRC)/patched
	$(call METAL_PROVE_$(METAL_LEVEL),$(METAL_STAGES)/1_edits.v,$(METAL_DIR)/equivalence-edits)

metal-equivalence: $(METAL_FINAL) $(METAL_SRC)/patched
	$(call METAL_PROVE_$(METAL_LEVEL),$(METAL_RESULTS)/6_final.v,$(METAL_DIR)/equivalence)

metal-clean:
	rm -rf $(METAL_DIR)
