include = ["signoff/aligner-eco1.limits.toml", "signoff/include/aligner_top.toml"]
design = "designs/aligner-eco1.json"
patience = 4

# release 1.1: the adaptation hold, made by ECO on the routed top of
# release 1.0
[files]
synth = "build/eco1/synth/aligner.v"
def = "build/aligner/results/ihp-sg13g2/aligner/eco1/6_final.def"
gds = "build/aligner/results/ihp-sg13g2/aligner/eco1/6_final.gds"

[frozen]
start = "build/aligner/results/ihp-sg13g2/aligner/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # gates of the response data path that the new read of CTRL replaces
  "_15172_", "_15173_", "_15174_", "_15178_", "_15181_", "_15182_",
  "_15183_", "_15187_", "_15188_", "_15189_", "_15190_", "_15192_",
  "_15196_", "_15384_", "_15386_", "_15388_", "_15467_", "_15469_",
  "_15471_", "_15553_", "_15555_", "_15557_",
  # the HOLD registers and the leaf buffer of clk_top_north that clocks them
  "u_config.u_regs.hold[1]$_SDFFE_PP0P_", "u_config.u_regs.hold[2]$_SDFFE_PP0P_", "u_config.u_regs.hold[3]$_SDFFE_PP0P_",
  "eco1_clock_leaf",
]
reason = "the ECO gates the LMS load of each band with its HOLD bit at three points, returns the bits on a read of CTRL through new gates that replace the listed ones, and clocks the three HOLD registers from a new leaf buffer beside its neighbours, since every nearby leaf is at the fanout limit; every other cell keeps its place and the tree keeps its other cells and sinks"

# targets from the netlist edits before the first run: 622 cells added, 426
# removed and 1,196 nets to reroute, each with about a tenth to spare
[[goal]]
figure = "cells_added"
max = 690

[[goal]]
figure = "cells_removed"
max = 470

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1320
