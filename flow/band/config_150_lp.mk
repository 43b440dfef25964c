# release 2.3: the low-power build of the grade, with the spares of 2.1
PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
include $(PROJECT_ROOT)/flow/band/config_150_spare.mk

export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/synth/band-150-lp/band.v

# clock tree and sizing
export POST_CTS_TCL = $(FLOW_DIR)/common/post_cts_lp.tcl
export RECOVER_SETUP_MARGIN = 0.45
export LP_LEAF_FROM = sg13g2_buf_4
export LP_LEAF_TO = sg13g2_buf_2
