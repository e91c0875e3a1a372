# Top-level limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["ctl_clk"]
modes = ["func"]
period_ns = 7.1429
uncertainty_ns = [0.05, 0.2143]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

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

[[timing.port]]
name = ["axi0_*", "axi1_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["dfi0_*", "dfi1_*", "dfi2_*", "dfi3_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

[[goal]]
figure = "bench_port_read_mbps"
min = 1568

[[goal]]
figure = "bench_port_write_mbps"
min = 1568

# Outline at RTL freeze: four channels and the keep-out, width twice the height
[[goal]]
figure = "die_area_um2"
max = 16010000
