# clock tree
# the kit's fanout limit of 8 binds the leaves as well. No buffer distance
# is set, because one of 100 um moved the clk_b registers 0.15 ns earlier
# and the clk_smp registers 0.1 ns later, which widens the spread that shift
# mode sees between the two trees.
export CTS_CLUSTER_SIZE = 8
export PRE_CTS_TCL = $(FLOW_DIR)/band/pre_cts.tcl

# repair against the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/common/post_cts.tcl
# the flow repairs both corners in one session, and a small margin covers
# what sign-off sees one corner at a time
export HOLD_SLACK_MARGIN = 0.05
# shift joins func in every repair from here on
export BSA_SHIFT_SDC_FILE = $(FLOW_DIR)/constraints/band_shift.sdc
