include = "signoff/aligner-150-lp.limits.toml"
design = "designs/aligner-150-lp.json"
patience = 4

# release 2.4, the low-power 150 MHz build of the sources in rtl/; layout,
# band and band_views name the build folders
[vars]
layout = "aligner-150-lp"
band = "band-150-lp"
band_views = "build/band-150-lp/views"

[files]
synth = "build/$layout/results/ihp-sg13g2/aligner/base/1_2_yosys.v"
def = "build/$layout/results/ihp-sg13g2/aligner/base/6_final.def"
gds = "build/$layout/results/ihp-sg13g2/aligner/base/6_final.gds"

# a drop-in for release 2.3: the floorplan copies every pin from the
# footprint of the released top (flow/footprint/aligner.def), and make signoff
# compares the routed die area and pins with that footprint
[frozen]
start = "build/$layout/aligner_floorplan.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.4 replaces release 2.3 in the same chip floorplan, so the pins that the floorplan takes from the released footprint must stay as they are through placement, trees and routing"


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
lef = "$band_views/band.lef"
gds = "build/$band/results/ihp-sg13g2/band/base/6_final.gds"
lib = { slow = "$band_views/band_slow.lib", typical = "$band_views/band_typ.lib", fast = "$band_views/band_fast.lib" }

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
