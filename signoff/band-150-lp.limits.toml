kind = "block"
kit = "ihp-sg13g2"
cells = 35000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal4"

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

# outline of release 1.0, so that the grade is a drop-in
[[goal]]
figure = "die_area_um2"
max = 342000

# low-power build: 10% below release 2.2's 14.69 mW on the partition bench's workload
[[goal]]
figure = "power_mw"
max = 13.2
