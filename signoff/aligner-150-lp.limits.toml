kind = "block"
kit = "ihp-sg13g2"
cells = 27000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 6.6

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "clk_b*"
modes = ["func"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

[[timing.port]]
name = "cv*"
modes = ["func"]
input_ns = [1.2, 3.4]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rc_*"
modes = ["func"]
input_ns = [1.5, 4.334]
output_ns = [0.0, 4.334]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [2.0, 16.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_samples_per_clock"
min = 1.0

[[goal]]
figure = "bench_update_cycles"
max = 8192

[[goal]]
figure = "bench_latency_cycles"
max = 12

# outline of release 1.0, so that the grade is a drop-in
[[goal]]
figure = "die_area_um2"
max = 5220000

# low-power build: 10% below release 2.2's 91.18 mW on the top bench's workload,
# each band counted at its own run's power
[[goal]]
figure = "power_mw"
max = 82.0
