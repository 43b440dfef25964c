PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_DIR = $(PROJECT_ROOT)/flow

export DESIGN_NAME = aligner
export DESIGN_NICKNAME = aligner
export PLATFORM = ihp-sg13g2

# netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/synth/aligner/aligner.v
ALIGNER_SDC ?= $(FLOW_DIR)/constraints/aligner_func.sdc
export SDC_FILE = $(ALIGNER_SDC)
export BSA_SDC_FILE = $(SDC_FILE)

# memories and the partition's abstract
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(BAND_LEF)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) $(BAND_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) $(BAND_FAST_LIB)
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# the kit's pad views load only with a pad footprint, which this block has not
export LOAD_ADDITIONAL_FILES = 0

# floorplan
# the die is sized from the netlist before it exists, and every pin is placed
# by the footprint script, so the stock pin placement is skipped
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/aligner/die_area.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/aligner/pins.tcl
export MAKE_TRACKS = $(FLOW_DIR)/common/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/common/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/aligner/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/aligner/macro_placement.tcl
export TAPCELL_TCL = $(FLOW_DIR)/aligner/rows.tcl
export PDN_TCL = $(FLOW_DIR)/aligner/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# floorplan sizes in um, and the starting utilization in percent
export ALIGNER_UTILIZATION = 52
export ALIGNER_PARTITION_GAP = 30
export ALIGNER_INNER_CHANNEL = 150
export ALIGNER_OUTER_CHANNEL = 100
export ALIGNER_PIN_CHANNEL = 90
export ALIGNER_SEAM_GAP = 90
export ALIGNER_NORTH_STRIP = 250
export ALIGNER_MACRO_HALO = 10
export ALIGNER_PARTITION_HALO = 5

# the floorplan places its own halo blockages, and the stock macro step would
# add 40 um more around every macro, which closes the pin channels
export MACRO_PLACE_HALO = 0 0

# placement
# the top's chains (scan_in 8 to 15) are stitched after a first placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/aligner/scan_chains.tcl
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# clock tree, routing and finishing
include $(FLOW_DIR)/aligner/backend.mk
