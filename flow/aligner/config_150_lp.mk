# release 2.3: the low-power build of the grade, with the spares of 2.1
PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
include $(PROJECT_ROOT)/flow/aligner/config_150_spare.mk

export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/synth/aligner-150-lp/aligner.v

# clock tree
# the mux drives the partition's clk_b pin a few rows away without a buffer,
# because the capture gates inside the partition take that level's delay
# within the 1.0 ns from the clk_bN port
export ALIGNER_CLK_B_DIRECT = 1
