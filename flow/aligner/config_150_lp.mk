# release 2.3: the low-power build of the grade, with the spares of 2.1
PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
include $(PROJECT_ROOT)/flow/aligner/config_150_spare.mk

export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/synth/aligner-150-lp/aligner.v

# clock tree
# the mux drives the partition's clk_b pin a few rows away without a buffer,
# because the capture gates inside the partition take that level's delay
# within the 1.0 ns from the clk_bN port
export ALIGNER_CLK_B_DIRECT = 1

# the inferred gates hang on taps of their own, so that the registers
# behind them meet their neighbours (flow/aligner/clock_trunk.tcl)
export ALIGNER_GATE_TAPS = 1

# the balance step estimates clock wires with the resistance and capacitance
# per um of the layers that the routed clock nets of the first 2.3 top took
# (Metal2 14 mm, Metal3 19 mm, Metal4 27 mm, Metal5 36 mm, weighted by
# length), in place of the platform's Metal2 values, which put the routed
# means of the groups 0.1 to 0.3 ns apart
export ALIGNER_BALANCE_CLOCK_RC = 1.104E-03 1.396E-04

# spares
# the check bounds each served register's distance to the nearest spare, so
# the clusters that 2.1 placed at the median of their registers stand at the
# centre of the smallest Manhattan ball around them instead (at the medians
# 8 registers of the 2.3 placement lay 650.2 to 676.3 um from a spare). The
# recombiner's cluster stays at its median, on the port registers' local
# tree at the top edge (flow/spare/spares.tcl)
export SPARE_MINIMAX_CLUSTERS = corr_a corr_b lms fetch config clocking
