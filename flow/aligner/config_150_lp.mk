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
# an inferred gate with more registers than a leaf takes is copied until no
# copy drives more than eight, since the tree step builds two more levels
# below a larger gate (flow/aligner/clock_trunk.tcl)
export ALIGNER_GATE_SPLIT = 8

# the balance step estimates clock wires with the resistance and capacitance
# per um of the layers that the routed clock nets of the first 2.3 top took
# (Metal2 14 mm, Metal3 19 mm, Metal4 27 mm, Metal5 36 mm, weighted by
# length), in place of the platform's Metal2 values, which put the routed
# means of the groups 0.1 to 0.3 ns apart
export ALIGNER_BALANCE_CLOCK_RC = 1.104E-03 1.396E-04
# the estimates still put the sets' routed arrivals 0.01 to 0.43 ns early,
# by set, so the step lines up the routed midranges that the offsets measured
# on a routed top of this placement give (make aligner-balance-offsets)
export ALIGNER_BALANCE_OFFSETS = $(PROJECT_ROOT)/flow/aligner/balance_offsets_150_lp.txt

# spares
# the check bounds each served register's distance to the nearest spare, so
# the clusters that 2.1 placed at the median of their registers stand at the
# centre of the smallest Manhattan ball around them instead (at the medians
# 8 registers of the 2.3 placement lay 650.2 to 676.3 um from a spare). The
# recombiner's cluster stays at its median, on the port registers' local
# tree at the top edge (flow/spare/spares.tcl)
export SPARE_MINIMAX_CLUSTERS = corr_a corr_b lms fetch config clocking
# the clusters outside the pin channels and the recombiner's are then moved
# together, each to where the farthest served register lies nearest to a
# spare of every kind and to a spare flop on its clock; the recombiner's
# flops count only for the port registers on its local tree, found from
# these ports as the tree step finds them (flow/spare/joint_targets.tcl)
export SPARE_JOINT_CLUSTERS = corr_a corr_b lms fetch config clocking
export SPARE_THROUGH_PORTS = rc_data* rc_valid rc_side* rc_pkt*

# setup repair after the tree
# a spare tapped onto a net at the distance bound takes about 1.28 ns from
# the served registers at the tenth percentile of their setup slack
# (specification, 'Spare cells'), so the repair works to a margin above it
export SETUP_SLACK_MARGIN = 1.4
