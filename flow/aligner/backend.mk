# clock tree
# the trunk, its taps and the h-tree are placed by script ahead of the tree
# step, which then builds only below the taps and the gates. The kit's
# fanout limit of 8 binds the leaves as well, and each tree's skew is held
# to 0.2 ns, so that the balance step can line the groups up.
export PRE_CTS_TCL = $(FLOW_DIR)/aligner/clock_trunk.tcl
export ALIGNER_CTS_ARGS = -sink_clustering_size 8 $(CTS_SKEW_ARGS)
export ALIGNER_TRUNK_BUFFER = sg13g2_buf_8
export ALIGNER_TRUNK_STEP = 260
# the taps are delayed until the top's registers and the partition pins
# reach these mean arrivals at the slow corner
export ALIGNER_TOP_ARRIVAL = 2.2
export ALIGNER_PARTITION_PIN_ARRIVAL = 2.2
export ALIGNER_DELAY_BUFFER = sg13g2_buf_2

# repair against the built tree, in both modes
# the margin covers hold into the SRAM data inputs, which lost 0.1 ns at the
# fast corner between the global route's estimate and extraction
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/aligner/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.15
# the placement estimate of the routed top read the correlator's pass
# counter into b_now 0.47 ns more optimistic than sign-off's extraction did,
# so setup is repaired to a margin above that
export SETUP_SLACK_MARGIN = 0.5
export BSA_SHIFT_SDC_FILE = $(FLOW_DIR)/constraints/aligner_shift.sdc

# global route
# diodes go in beside the partitions first, and the repair takes both
# modes again
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/aligner/route_diodes.tcl

# finishing
# no decap cells, which break the kit's metal1 spacing rule beside the rails
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds) $(BAND_GDS)
