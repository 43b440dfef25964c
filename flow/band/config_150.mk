PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_DIR = $(PROJECT_ROOT)/flow

export DESIGN_NAME = band
export DESIGN_NICKNAME = band
export PLATFORM = ihp-sg13g2

# netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/synth/band-150/band.v
export SDC_FILE = $(FLOW_DIR)/constraints/band_func_150.sdc
export BSA_SDC_FILE = $(SDC_FILE)
export CORNERS = slow fast

# floorplan
# the outline and pins of release 1.0, whose routed layout gives each pin's
# place, so the stock pin placement is skipped
include $(FLOW_DIR)/band/outline_150.mk
export FOOTPRINT_TCL = $(FLOW_DIR)/common/copy_pins.tcl
export PIN_SOURCE_DEF = $(FLOW_DIR)/footprint/band.def
export MAKE_TRACKS = $(FLOW_DIR)/common/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/common/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/band/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export IO_PLACER_V = Metal2
export IO_PLACER_H = Metal3
# a little above the starting utilization, which leaves room for buffers
export PLACE_DENSITY = 0.66

# clock tree, routing and finishing
include $(FLOW_DIR)/band/clock.mk
# the project's flat and gate checks time with the kit's own cell Liberty
# (revision 0.1.4), which reads the partition's 6 ns paths about 0.3 ns
# slower than the platform's copy (0.1.3) that the flow and sign-off use
export SETUP_SLACK_MARGIN = 0.3
include $(FLOW_DIR)/band/route.mk
include $(FLOW_DIR)/band/finish.mk
