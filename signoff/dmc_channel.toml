include = ["signoff/dmc_channel.limits.toml", "signoff/dmc_channel.common.toml"]
design = "designs/dmc_channel.json"

[files]
synth = "build/syn/dmc_channel/synth.v"
def = "build/pnr/dmc_channel/final.def"
gds = "build/pnr/dmc_channel/final.gds"
