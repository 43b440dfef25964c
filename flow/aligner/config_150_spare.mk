# release 2.1: the 150 MHz grade with spare cells
PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
include $(PROJECT_ROOT)/flow/aligner/config_150.mk

export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/synth/aligner-150-spare/aligner.v

# spare clusters after a first placement, ahead of the chains
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/spare/first_place.tcl
export SPARE_PLAN = $(FLOW_DIR)/spare/aligner.json
export SPARE_CLUSTER_WIDTH = 40
export SPARE_SEARCH_RADIUS = 40
export SPARE_MACRO_CLEARANCE = 2

# clock tree
# the recombiner cluster's flops hang on the port registers' local tree
export ALIGNER_RECOMBINER_SPARES = u_rc_out.spare_rc_sdfrbpq_1_*

# global route
# loads that need hold delay are driven apart from setup-critical loads on
# the same net before the repair, after the partition diodes
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/spare/pre_global_route.tcl
