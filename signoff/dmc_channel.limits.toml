# Channel partition limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["ctl_clk"]
modes = ["func"]
period_ns = 7.1429
uncertainty_ns = [0.05, 0.2143]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[goal]]
figure = "bench_channel_mbps"
min = 1086

[[goal]]
figure = "bench_crit_read_cycles"
max = 6

# Outline at RTL freeze: 53% starting utilization, height 1.5 times the width
[[goal]]
figure = "die_area_um2"
max = 1747000
