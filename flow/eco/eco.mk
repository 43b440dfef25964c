# release 1.1, the adaptation hold, made by ECO on the routed top of
# release 1.0. The released RTL, bench and model stay as they are, and the
# patches in eco/ are applied to a copy of them.

ECO = eco1
ECO_DIR = build/$(ECO)
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch eco/bench.patch
ECO_STAGES = $(ECO_DIR)/stages
ECO_RESULTS = $(ALIGNER_WORK)/results/ihp-sg13g2/aligner/$(ECO)
ECO_START = $(ALIGNER_RESULTS)/6_final
ECO_PYTHON = build/pyenv/bin/python

.PHONY: eco1-src eco1-synth eco1-edits eco1-patch eco1-route eco1-finish eco1-bench-1.0 eco1-picture eco1-clean

# patched copy
eco1-src: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(ECO_PATCHES) $(shell find rtl tb model -type f -not -path 'tb/activity/*')
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		(cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$$patch) || exit 1; \
	done
	touch $@

# synthesis of the patched RTL, as the released top was synthesized
ECO_RTL = $(addprefix $(ECO_SRC)/,$(ALIGNER_RTL))
eco1-synth: $(ECO_DIR)/synth/aligner.v

$(ECO_DIR)/synth/aligner.v: $(ECO_SRC)/patched $(ALIGNER_SDC) tools/synth.tcl
	rm -rf $(ECO_DIR)/synth && mkdir -p $(ECO_DIR)/synth
	SYNTH_TOP=aligner SYNTH_OUT=$(ECO_DIR)/synth SYNTH_FILES="$(ECO_RTL)" SYNTH_SDC=$(ALIGNER_SDC) \
		SLOW_LIB="$(SLOW_LIB) $(foreach sram,$(ALIGNER_SRAMS),$(ALIGNER_SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) $(BAND_SLOW_LIB)" \
		SYNTH_PLANNED_CELLS=13500 $(SYNTHESIZE) > $(ECO_DIR)/synth/synth.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/synth/synth.log; exit 1; }
	cat $(ECO_DIR)/synth/summary.txt

# the solver that proves each patch point
$(ECO_PYTHON):
	python3 -m venv build/pyenv
	build/pyenv/bin/pip install --quiet python-sat

# netlist edits against the released database
eco1-edits: $(ECO_DIR)/patch/edits.tcl

$(ECO_DIR)/patch/edits.tcl: $(ECO_DIR)/synth/aligner.v $(ECO_START).v $(ECO_START).def flow/eco/netlist_patch.py $(ECO_PYTHON)
	mkdir -p $(ECO_DIR)/patch
	PYTHONHASHSEED=0 $(ECO_PYTHON) flow/eco/netlist_patch.py --old $(ECO_START).v --new $(ECO_DIR)/synth/aligner.v \
		--def $(ECO_START).def --liberty $(ALIGNER_LIBS_slow) \
		--tcl $@.new --report $(ECO_DIR)/patch/report.txt > $(ECO_DIR)/patch/edits.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/patch/edits.log; exit 1; }
	grep -v '^changed register\|^  ' $(ECO_DIR)/patch/report.txt
	mv $@.new $@

# edits, places, tree and chain, and the repair of the new cells
eco1-patch: $(ECO_STAGES)/1_patch.odb

$(ECO_STAGES)/1_patch.odb: $(ECO_DIR)/patch/edits.tcl flow/eco/apply.tcl $(ALIGNER_SDC) flow/common/set_rc.tcl flow/common/fastroute.tcl
	mkdir -p $(ECO_STAGES)
	START_ODB=$(ECO_START).odb EDITS_TCL=$< OUT_ODB=$@.new \
		ECO_REPORT=$(ECO_STAGES)/1_patch.txt ECO_REMOVED=$(ECO_STAGES)/removed.txt \
		ECO_REROUTED=$(ECO_STAGES)/rerouted.txt ECO_ADDED=$(ECO_STAGES)/added.txt \
		ECO_FLOW_DIR=flow ECO_PLATFORM_DIR=$(PLATFORM_DIR) ECO_SDC=$(ALIGNER_SDC) \
		ECO_LIBS_SLOW="$(ALIGNER_LIBS_slow)" ECO_LIBS_FAST="$(ALIGNER_LIBS_fast)" \
		ECO_NAME=$(ECO) ECO_SETUP_MARGIN=0.3 ECO_HOLD_MARGIN=0.05 ECO_CLOCK_LIKE='u_config.u_regs.adapt$$_SDFFE_PP0P_' \
		MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
		$(ROUTER) -threads 8 flow/eco/apply.tcl > $(ECO_STAGES)/1_patch.log 2>&1 \
		|| { tail -20 $(ECO_STAGES)/1_patch.log; exit 1; }
	cat $(ECO_STAGES)/1_patch.txt
	mv $@.new $@

# detailed route and antennas
eco1-route: $(ECO_STAGES)/2_route.odb

$(ECO_STAGES)/2_route.odb: $(ECO_STAGES)/1_patch.odb flow/eco/route.tcl
	START_ODB=$< OUT_ODB=$@.new ECO_DRC_REPORT=$(ECO_STAGES)/2_route_drc.rpt ECO_FLOW_DIR=flow \
		MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
		$(ROUTER) -threads 8 flow/eco/route.tcl > $(ECO_STAGES)/2_route.log 2>&1 \
		|| { tail -20 $(ECO_STAGES)/2_route.log; exit 1; }
	grep 'Number of violations' $(ECO_STAGES)/2_route.log | tail -1 | sed 's/.*=/router violations:/' | tee $(ECO_STAGES)/route.txt
	grep -qx 'router violations: 0\.' $(ECO_STAGES)/route.txt || { echo "eco1-route: the router left violations"; exit 1; }
	mv $@.new $@

# fill, final views and the merged GDS, by the released flow's own steps
ECO_FLOW = $(ALIGNER_BACKEND) FLOW_VARIANT=$(ECO)
eco1-finish: build/aligner/aligner_$(ECO)_final.def

build/aligner/aligner_$(ECO)_final.def: $(ECO_STAGES)/2_route.odb
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS)
	cp $< $(ECO_RESULTS)/5_2_route.odb
	cp $(ALIGNER_RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/
	$(ECO_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	$(ECO_FLOW) do-gds
	$(ALIGNER_PYTHON) flow/aligner/gds_check.py --top aligner \
		--def $(ECO_RESULTS)/6_final.def --tech $(ALIGNER_WORK)/objects/ihp-sg13g2/aligner/$(ECO)/klayout.lyt \
		--merged $(ECO_RESULTS)/6_final.gds $$($(ECO_FLOW) print-GDS_FILES | sed -n 's/^GDS_FILES: //p') \
		> $(ECO_DIR)/gds_check.log 2>&1 || { cat $(ECO_DIR)/gds_check.log; exit 1; }
	DATABASE=$(ECO_RESULTS)/6_final.odb DEF_FILE=$@ $(ROUTER) flow/common/write_def.tcl > $(ECO_DIR)/write_def.log 2>&1
	$(call aligner-stage-report,$(ECO)_final,$(CURDIR)/$@,extracted)

# the released bench on the patched RTL, which must pass with HOLD at 0
eco1-bench-1.0: $(ECO_SRC)/patched
	TB_OUT=$(ECO_DIR)/bench-1.0 TB_RTL=$(ECO_SRC)/rtl tb/run.sh

eco1-clean:
	rm -rf $(ECO_DIR) $(ECO_RESULTS) build/aligner/aligner_$(ECO)_final.def

# the new cells on the routed top, for the README
eco1-picture: doc/figures/aligner_$(ECO)_cells.png

doc/figures/aligner_$(ECO)_cells.png: build/aligner/aligner_$(ECO)_final.def flow/eco/picture.tcl
	mkdir -p doc/figures
	PICTURE_DEF=$(CURDIR)/$< PICTURE_PNG=$(CURDIR)/$(ECO_DIR)/cells.png PICTURE_CELLS=$(ECO_STAGES)/added.txt \
		PICTURE_LEFS="$(ALIGNER_LEFS)" QT_QPA_PLATFORM=offscreen \
		timeout 600 openroad -no_init -exit flow/eco/picture.tcl > $(ECO_DIR)/picture.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/picture.log; exit 1; }
	convert $(ECO_DIR)/cells.png -colors 16 PNG8:$@
	test $$(stat -c %s $@) -lt 300000
