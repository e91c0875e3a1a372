include = ["signoff/trowel_dmc.limits.toml", "signoff/trowel_dmc.common.toml"]
design = "designs/trowel_dmc_eco1.json"

# ECO 1: the released top with the patched channel
[files]
synth = "build/trowel_dmc/synth/trowel_dmc.v"
def = "build/eco1/trowel_dmc/pnr/final.def"
gds = "build/eco1/trowel_dmc/pnr/final.gds"

# The hardened channel after its ECO, placed four times, is timed by its own views.
[[macro]]
name = "dmc_channel"
lef = "build/eco1/dmc_channel/abstract/dmc_channel.lef"
gds = "build/eco1/dmc_channel/pnr/final.gds"
lib = { slow = "build/eco1/dmc_channel/abstract/dmc_channel_slow.lib", typical = "build/eco1/dmc_channel/abstract/dmc_channel_typ.lib", fast = "build/eco1/dmc_channel/abstract/dmc_channel_fast.lib" }

# The channel's outline and pins are frozen, so the top's layout is the released one: make copies
# its database and DEF unchanged. Sign-off refuses a start equal to the layout judged, so the
# netlist and ports are held to the released final netlist.
[frozen]
start = "build/trowel_dmc/pnr/final.v"
keep = ["netlist", "ports"]
reason = "the top keeps its released netlist and layout; only the merged channel GDS and views change"

# The top's own layout is unchanged since the whole run of release 1.1, which ran all of the
# kit's rules on it with no marker, and the patched channel runs them at its own level. Here the
# merged GDS gets the main rules, as at a release.
[decks]
extra_rules = false
