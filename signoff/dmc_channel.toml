include = ["signoff/dmc_channel.limits.toml", "signoff/dmc_channel.common.toml"]
design = "designs/dmc_channel.json"

# The layout stage judged; -D stage=place runs the checks that need no routing on the placed DEF.
[vars]
stage = "final"

[files]
synth = "build/dmc_channel/synth/dmc_channel.v"
def = "build/dmc_channel/pnr/$stage.def"
gds = "build/dmc_channel/pnr/final.gds"
