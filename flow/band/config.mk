PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_DIR = $(PROJECT_ROOT)/flow

export DESIGN_NAME = band
export DESIGN_NICKNAME = band
export PLATFORM = ihp-sg13g2

# netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/synth/band/band.v
export SDC_FILE = $(FLOW_DIR)/constraints/band_func.sdc
export BSA_SDC_FILE = $(SDC_FILE)
export CORNERS = slow fast

# floorplan
# the outline is sized from the synthesized netlist with its scan flops
include $(PROJECT_ROOT)/build/band/outline.mk
export MAKE_TRACKS = $(FLOW_DIR)/common/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/common/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/band/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/band/pins.tcl
export IO_PLACER_V = Metal2
export IO_PLACER_H = Metal3
# a little above the starting utilization, which leaves room for buffers
export PLACE_DENSITY = 0.66

# clock tree
# the kit's fanout limit of 8 binds the tree's leaves as well
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/common/post_cts.tcl
# the flow repairs both corners in one session, and a small margin covers
# what sign-off sees one corner at a time
export HOLD_SLACK_MARGIN = 0.05

# finishing
# no decap cells, which break the kit's metal1 spacing rule beside the rails
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
