include = ["signoff/dmc_channel.limits.toml", "signoff/dmc_channel.common.toml"]
design = "designs/dmc_channel.json"

# The layout stage judged; -D stage=place runs the checks that need no routing on the placed DEF.
[vars]
stage = "final"

[files]
synth = "build/dmc_channel/synth/dmc_channel.v"
def = "build/dmc_channel/pnr/$stage.def"
gds = "build/dmc_channel/pnr/final.gds"

# The waits of R1 and R4 that the channel bench prints, held to 2,668 and 603 cycles, well inside
# the specification's bounds (section Wait bounds, age limit 16)
[[goal]]
figure = "bench_r1_read_wait_cycles"
max = 2668

[[goal]]
figure = "bench_r4_write_wait_cycles"
max = 603
