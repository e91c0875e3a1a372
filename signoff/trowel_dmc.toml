include = ["signoff/trowel_dmc.limits.toml", "signoff/trowel_dmc.common.toml"]
design = "designs/trowel_dmc.json"

# The layout stage judged; -D stage=place runs the checks that need no routing on the placed DEF.
[vars]
stage = "final"

[files]
synth = "build/trowel_dmc/synth/trowel_dmc.v"
def = "build/trowel_dmc/pnr/$stage.def"
gds = "build/trowel_dmc/pnr/final.gds"

# The hardened channel, placed four times, is timed by its own views.
[[macro]]
name = "dmc_channel"
lef = "build/dmc_channel/abstract/dmc_channel.lef"
gds = "build/dmc_channel/pnr/final.gds"
lib = { slow = "build/dmc_channel/abstract/dmc_channel_slow.lib", typical = "build/dmc_channel/abstract/dmc_channel_typ.lib", fast = "build/dmc_channel/abstract/dmc_channel_fast.lib" }
