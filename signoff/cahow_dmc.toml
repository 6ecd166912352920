include = ["signoff/cahow_dmc.limits.toml", "signoff/cahow_dmc.common.toml"]
design = "designs/cahow_dmc.json"

[files]
synth = "build/syn/cahow_dmc/synth.v"
def = "build/pnr/cahow_dmc/final.def"
gds = "build/pnr/cahow_dmc/final.gds"

[[macro]]
name = "dmc_channel"
lef = "build/pnr/dmc_channel/dmc_channel.lef"
gds = "build/pnr/dmc_channel/final.gds"
lib = { slow = "build/pnr/dmc_channel/dmc_channel_slow.lib", fast = "build/pnr/dmc_channel/dmc_channel_fast.lib", typical = "build/pnr/dmc_channel/dmc_channel_typical.lib" }
