# release 2.3: the low-power build of the grade, with the spares of 2.1
PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
include $(PROJECT_ROOT)/flow/band/config_150_spare.mk

export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/synth/band-150-lp/band.v

# clock tree and sizing
export POST_CTS_TCL = $(FLOW_DIR)/common/post_cts_lp.tcl
export RECOVER_SETUP_MARGIN = 0.45
export LP_LEAF_FROM = sg13g2_buf_4
export LP_LEAF_TO = sg13g2_buf_2

# spares
# the check counts, for each served register, the nearest spare of each kind
# in any cluster and the nearest spare flop on its clock; the clusters are
# therefore placed together, each moved to where the farthest served register
# lies nearest to them (flow/spare/joint_targets.py). At the medians of
# their own registers the 2.4 placement left six tap registers in the
# south-east corner 400.1 to 422.6 um from a spare. A moved cluster
# lengthens its spare flops' clock wires: placed for the least worst
# distance, the clusters moved up to 110 um and the partition's clock tree
# took 0.22 mW more (13.465 mW against the goal of 13.2), so they move only
# as far as a worst estimated distance of 340 um needs, and then as little
# as they can
export SPARE_JOINT_CLUSTERS = fifo fir taps edges
export SPARE_JOINT_GOAL = 340
