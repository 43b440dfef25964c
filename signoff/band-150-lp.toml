include = "signoff/band-150-lp.limits.toml"
design = "designs/band-150-lp.json"

# release 2.4, the low-power 150 MHz build of the sources in rtl/; layout names the build folder
[vars]
layout = "band-150-lp"

[files]
synth = "build/$layout/results/ihp-sg13g2/band/base/1_2_yosys.v"
def = "build/$layout/results/ihp-sg13g2/band/base/6_final.def"
gds = "build/$layout/results/ihp-sg13g2/band/base/6_final.gds"

# a drop-in for release 2.3: the floorplan copies every pin from the
# footprint of the released partition (flow/footprint/band.def), and make signoff
# compares the routed die area and pins with that footprint
[frozen]
start = "build/$layout/band_floorplan.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.4 replaces release 2.3 in the same chip floorplan, so the pins that the floorplan takes from the released footprint must stay as they are through placement, trees and routing"

[[mode]]
name = "func"
sdc = ["flow/constraints/band_func_150.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/band_shift.sdc"]

# partition budgets, counted from the mean register clock arrival
[[timing.port]]
name = "cv_*"
modes = ["func"]
input_ns = [0.2, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.3, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rd_index*"
modes = ["func"]
input_ns = [0.3, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "band_en"
modes = ["func"]
input_ns = [0.3, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "swap"
modes = ["func"]
input_ns = [0.3, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "load*"
modes = ["func"]
input_ns = [0.3, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "lane_*"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "edge_*"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "wr_ptr_sync*"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cv_run"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.3, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [2.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# the memory wrappers stand in the common RTL, though the partition holds none
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# scan and lockup latches come from the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from the clk_b tree to the clk_smp tree"

# capture fifo crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.running"]
reason = "Gray write pointer and converter-running flag, each through a two-flop synchronizer"

# the read select is the common read index from the top, which the
# partition cannot trace to its synchronizer; the top's phases and reset_cv
# bench runs check that no entry is read while it is written in operation
[[crossing]]
scheme = "other"
from = ["u_fifo.entries"]
to = ["u_fifo.sample_i", "u_fifo.sample_q"]
reason = "FIFO words read two to five cycles after they are written, at the top's common read index, which is loaded from the synchronized write pointer"
