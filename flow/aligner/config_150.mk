# 150 MHz grade of the top, on the floorplan of release 1.0
PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
include $(PROJECT_ROOT)/flow/aligner/config.mk

export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/synth/aligner-150/aligner.v

# floorplan
# the core height of release 1.0, so that the die, the macro places and the
# pins stay as they were, and the pins are taken from its routed layout
export ALIGNER_CORE_HEIGHT = 2188.62
export FOOTPRINT_TCL = $(FLOW_DIR)/common/copy_pins.tcl
export PIN_SOURCE_DEF = $(FLOW_DIR)/footprint/aligner.def

# placement
# the history capture registers stand beside their memory outputs
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/aligner/capture_places.tcl
