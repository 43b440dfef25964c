include = "signoff/aligner-150.limits.toml"
design = "designs/aligner-150-eco2.json"
patience = 4

# release 2.2, the seam-lost flag of STATUS made in metal and via layers
# through the spare cells of release 2.1, on the partition of release 2.2;
# eco and band name the stage's folders
[vars]
eco = "build/eco2/aligner"
band = "build/eco2/band"

[files]
synth = "$eco/synth/aligner.v"
def = "$eco/work/results/ihp-sg13g2/aligner/eco2/6_final.def"
gds = "$eco/work/results/ihp-sg13g2/aligner/eco2/6_final.gds"

# a metal-only change: every cell, fill included, keeps its place. The start
# is the copy of the routed 2.1 top that the edit list was derived on, with
# its checksums in the same folder.
[frozen]
start = "$eco/start/6_final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "release 2.2 rewires spare cells that release 2.1 placed for such a fix, so that only metal and via masks are made anew; no cell is added, removed, moved or resized, the spare flop used was already on its clock and scan chain, and the block keeps its footprint, pins and clock trees"

# the plan's estimate was about 40 rerouted nets; the bound leaves a quarter
# above it
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 50

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/constraints/aligner_func_150.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/aligner_shift.sdc"]

# the partition, hardened by its own flow
[[macro]]
name = "band"
lef = "$band/views/band.lef"
gds = "$band/work/results/ihp-sg13g2/band/eco2/6_final.gds"
lib = { slow = "$band/views/band_slow.lib", typical = "$band/views/band_typ.lib", fast = "$band/views/band_fast.lib" }

# chain ports in func, quiet while scan_en is low
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 10

# functional ports in shift, quiet during the shift
[[timing.port]]
name = ["cv*", "rc_pkt*"]
modes = ["shift"]
input_ns = [2.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["rc_data*", "rc_valid", "rc_side*"]
modes = ["shift"]
output_ns = [2.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

# clocks, mode pins and the rest
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# the recombiner port registers run on a short tree of their own
[[timing.offset]]
name = ["u_rc_out.*", "u_rc_port.*"]
reason = "the recombiner port is timed at its pins within 4.334 ns of the edge, so its registers are clocked at about 0.7 ns on a local tree at the clk_smp entry, while the rest of the top and the partitions are clocked near 2 ns and 3 ns"

# scan and lockup latches come from the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from one clock tree to another"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the block reset is asynchronous at the pin and passes a two-flop synchronizer"

# partition chains start on the clk_b flops of each partition
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_band*.scan_in"]
modes = ["func"]
reason = "chain inputs carry data only in shift, where clk_scan drives both trees; in func scan_en holds every scan flop on its functional input"
