# release 2.2: metal-only ECO 2 on both routed levels of release 2.1, by
# edit lists derived from the patched RTL, each level on a copy in a folder
# of its own; the top is finished and timed on the edited partition's views

ECO2_DIR = build/eco2
ECO2_PATCHES = METAL_RTL_PATCHES=eco/eco2/rtl.patch METAL_BENCH_PATCHES=eco/eco2/bench.patch
ECO2_BAND = $(MAKE) --no-print-directory GRADE=150 SPARE=1 METAL_LEVEL=band METAL_ECO=eco2 \
	METAL_DIR=$(ECO2_DIR)/band METAL_EDITS=$(ECO2_DIR)/band/edits.tcl $(ECO2_PATCHES) \
	METAL_BENCH_TESTS=symmetric_lanes METAL_DERIVE_PREFIX=eco2_lane
ECO2_BAND_RESULTS = $(CURDIR)/$(ECO2_DIR)/band/work/results/ihp-sg13g2/band/eco2
ECO2_ALIGNER = $(MAKE) --no-print-directory GRADE=150 SPARE=1 METAL_LEVEL=aligner METAL_ECO=eco2 \
	METAL_DIR=$(ECO2_DIR)/aligner METAL_EDITS=$(ECO2_DIR)/aligner/edits.tcl $(ECO2_PATCHES) \
	METAL_BENCH_TESTS="symmetric_lanes seam_lost" METAL_DERIVE_PREFIX=eco2_seam \
	BAND_VIEWS=$(ECO2_DIR)/band/views BAND_GDS=$(ECO2_BAND_RESULTS)/6_final.gds \
	BAND_CLOCKS=$(ECO2_DIR)/band/stages/eco2.txt
ECO2_ALIGNER_RESULTS = $(ECO2_DIR)/aligner/work/results/ihp-sg13g2/aligner/eco2

.PHONY: eco2-src eco2 eco2-band eco2-aligner eco2-checks eco2-band-checks eco2-aligner-checks metal-derive metal-derive-cases metal-bounds

# the derivation
# the start's cell places and held nets, then the edit list from the
# synthesized patched RTL, which names the start's netlist by its checksum
METAL_DERIVE_PREFIX ?= eco_
METAL_DERIVED = $(METAL_DIR)/edits.tcl

$(METAL_DIR)/netinfo.txt: $(METAL_START).odb flow/eco/derive_netinfo.tcl
	START_ODB=$(METAL_START).odb NETINFO=$@.new $(ROUTER) flow/eco/derive_netinfo.tcl > $(METAL_DIR)/netinfo.log 2>&1 \
		|| { tail -20 $(METAL_DIR)/netinfo.log; exit 1; }
	mv $@.new $@

# worst setup slack at every driver of the start, in func at the slow corner
$(METAL_DIR)/slack.txt: $(METAL_STAGES)/start.txt flow/eco/derive_slack.tcl $(METAL_LIBS_slow)
	DEF_FILE=$(CURDIR)/$(METAL_START).def LEF_FILES="$(METAL_LEFS)" SPEF_FILE=$(METAL_STAGES)/start_spef/slow.spef \
		LIB_FILES="$(METAL_LIBS_slow)" SDC_FILE=flow/constraints/$(METAL_LEVEL)_func$(SDC_SUFFIX).sdc SLACK_FILE=$@.new \
		timeout 1200 $(TIMER) flow/eco/derive_slack.tcl > $(METAL_DIR)/slack.log 2>&1 || { tail -20 $(METAL_DIR)/slack.log; exit 1; }
	mv $@.new $@

$(METAL_DERIVED): $(METAL_DIR)/netinfo.txt $(METAL_DIR)/slack.txt $(METAL_DIR)/synth/$(METAL_LEVEL).v \
		flow/eco/derive_edits.py flow/spare/$(METAL_LEVEL).json
	python3 flow/eco/derive_edits.py --routed $(METAL_START).v --netinfo $(METAL_DIR)/netinfo.txt --slack $(METAL_DIR)/slack.txt \
		--patched $(METAL_DIR)/synth/$(METAL_LEVEL).v --liberty $(SLOW_LIB) --plan flow/spare/$(METAL_LEVEL).json \
		--spare-pattern '$(METAL_SPARE_PATTERN)' --prefix $(METAL_DERIVE_PREFIX) \
		--out $@.new --report $(METAL_DIR)/edits.txt > $(METAL_DIR)/derive.log 2>&1 \
		|| { tail -20 $(METAL_DIR)/derive.log; exit 1; }
	mv $@.new $@

metal-derive: $(METAL_DERIVED)

# the derivation's own check must pass the list it wrote and fail a copy
# with one spare input moved to another tapped net
METAL_DERIVE_CHECK = python3 flow/eco/derive_edits.py --routed $(METAL_START).v --netinfo $(METAL_DIR)/netinfo.txt \
	--slack $(METAL_DIR)/slack.txt --patched $(METAL_DIR)/synth/$(METAL_LEVEL).v --liberty $(SLOW_LIB) \
	--plan flow/spare/$(METAL_LEVEL).json --spare-pattern '$(METAL_SPARE_PATTERN)' --check

metal-derive-cases: $(METAL_DERIVED)
	rm -rf $(METAL_DIR)/derive_cases && mkdir -p $(METAL_DIR)/derive_cases
	$(METAL_DERIVE_CHECK) $< > $(METAL_DIR)/derive_cases/derived.log 2>&1 || { tail -5 $(METAL_DIR)/derive_cases/derived.log; exit 1; }
	python3 -c 'import sys, re; \
		lines = open(sys.argv[1]).read().split("\n"); \
		inputs = [index for index, line in enumerate(lines) if line.startswith("spare_input ")]; \
		nets = [lines[index].split()[3] for index in inputs]; \
		other = next(net for net in nets if net != nets[0]); \
		words = lines[inputs[0]].split(); words[3] = other; lines[inputs[0]] = " ".join(words); \
		open(sys.argv[2], "w").write("\n".join(lines))' $< $(METAL_DIR)/derive_cases/miswired.tcl
	diff $< $(METAL_DIR)/derive_cases/miswired.tcl || true
	if $(METAL_DERIVE_CHECK) $(METAL_DIR)/derive_cases/miswired.tcl > $(METAL_DIR)/derive_cases/miswired.log 2>&1; then \
		echo "metal-derive-cases: a miswired list passed"; exit 1; \
	fi
	grep 'differs from the patched one' $(METAL_DIR)/derive_cases/miswired.log

# wire delay against length and setup lost against wire added on the
# fix's own nets, with the start's wires of the nets that it had already
metal-bounds: $(METAL_DIR)/bounds.txt

$(METAL_DIR)/wires_start.txt: $(METAL_DIR)/wires.txt $(METAL_STAGES)/start.txt
	grep -v '^$(METAL_DERIVE_PREFIX)' $(METAL_STAGES)/rerouted.txt > $(METAL_DIR)/rerouted_start.txt
	DEF_FILE=$(CURDIR)/$(METAL_START).def LEF_FILES="$(METAL_LEFS)" SPEF_FILE=$(METAL_STAGES)/start_spef/slow.spef \
		LIB_FILES="$(METAL_LIBS_slow)" SDC_FILE=flow/constraints/$(METAL_LEVEL)_func$(SDC_SUFFIX).sdc \
		METAL_REROUTED=$(METAL_DIR)/rerouted_start.txt OUT_FILE=$@.new \
		timeout 1200 $(TIMER) flow/eco/metal_wires.tcl > $(METAL_DIR)/wires_start.log 2>&1 \
		|| { tail -20 $(METAL_DIR)/wires_start.log; exit 1; }
	mv $@.new $@

$(METAL_DIR)/bounds.txt: $(METAL_DIR)/wires_start.txt $(METAL_DIR)/paths.txt flow/eco/metal_bounds.py
	python3 flow/eco/metal_bounds.py --level $(METAL_LEVEL) --start-wires $(METAL_DIR)/wires_start.txt \
		--final-wires $(METAL_DIR)/wires.txt --paths $(METAL_DIR)/paths --routed $(METAL_START).v \
		--netinfo $(METAL_DIR)/netinfo.txt --slack $(METAL_DIR)/slack.txt --edits $(METAL_DERIVED) \
		--plan flow/spare/$(METAL_LEVEL).json --liberty $(SLOW_LIB) > $@.new
	mv $@.new $@
	cat $@

# the patched sources of both levels, which the sign-off configurations read
eco2-src:
	$(ECO2_BAND) metal-src
	$(ECO2_ALIGNER) metal-src

# both levels, the partition first since the top is finished on its views
eco2: eco2-aligner

eco2-band:
	$(ECO2_BAND) metal-src
	$(ECO2_BAND) metal-synth
	$(ECO2_BAND) metal-derive
	$(ECO2_BAND) metal-edits
	$(ECO2_BAND) metal-equivalence-edits
	$(ECO2_BAND) metal-route metal-finish metal-timing metal-views

eco2-aligner: eco2-band
	$(ECO2_ALIGNER) metal-src
	$(ECO2_ALIGNER) metal-synth
	$(ECO2_ALIGNER) metal-derive
	$(ECO2_ALIGNER) metal-edits
	$(ECO2_ALIGNER) metal-equivalence-edits
	$(ECO2_ALIGNER) metal-route metal-finish metal-timing

# the stage's own checks on both levels
eco2-checks: eco2-band-checks eco2-aligner-checks

eco2-band-checks: eco2-band
	$(ECO2_BAND) metal-derive-cases metal-equivalence metal-layers metal-paths metal-wires metal-bounds metal-cases metal-bench

eco2-aligner-checks: eco2-aligner
	$(ECO2_ALIGNER) metal-derive-cases metal-equivalence metal-layers metal-paths metal-wires metal-bounds metal-cases metal-bench

# the spares that the fix used and the nets it rerouted, highlighted on
# each routed level
.PHONY: eco2-pictures
eco2-pictures: runs/figures/band-150-eco2_spares.png runs/figures/aligner-150-eco2_spares.png

ECO2_PICTURE = mkdir -p runs/figures && PICTURE_DEF=$(abspath $(1)) PICTURE_PNG=$(CURDIR)/$(2).full.png \
	PICTURE_CELLS=$(3) PICTURE_NETS=$(dir $(3))nets.txt PICTURE_LEFS="$(4)" QT_QPA_PLATFORM=offscreen \
	timeout 600 openroad -no_init -exit flow/eco/picture.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }; \
	convert $(2).full.png -colors 16 PNG8:$(5) && test $$(stat -c %s $(5)) -lt 300000

runs/figures/band-150-eco2_spares.png: $(ECO2_BAND_RESULTS)/6_final.def flow/eco/picture.tcl
	$(call ECO2_PICTURE,$<,$(ECO2_DIR)/band/picture,$(ECO2_DIR)/band/stages/used.txt,$(TECH_LEF) $(SC_LEF),$@)

runs/figures/aligner-150-eco2_spares.png: $(ECO2_ALIGNER_RESULTS)/6_final.def flow/eco/picture.tcl
	$(call ECO2_PICTURE,$<,$(ECO2_DIR)/aligner/picture,$(ECO2_DIR)/aligner/stages/used.txt,$(TECH_LEF) $(SC_LEF) \
		$(foreach sram,$(ALIGNER_SRAMS),$(ALIGNER_SRAM_DIR)/lef/$(sram).lef) $(CURDIR)/$(ECO2_DIR)/band/views/band.lef,$@)
