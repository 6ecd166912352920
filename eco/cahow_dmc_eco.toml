include = ["signoff/cahow_dmc.limits.toml", "signoff/cahow_dmc.common.toml"]
# the RTL with the partition's fit fix: a copy of rtl/ with eco/dmc_channel_fit.patch
design = "build/eco-fit/cahow_dmc.json"

[files]
synth = "build/syn/cahow_dmc/synth.v"
def = "build/pnr/cahow_dmc_eco/final.def"
gds = "build/pnr/cahow_dmc_eco/final.gds"

# the partition's ECO layout, its views and its own sign-off run (signoff/dmc_channel_eco.toml)
[[macro]]
name = "dmc_channel"
lef = "build/pnr/dmc_channel_eco/dmc_channel.lef"
gds = "build/pnr/dmc_channel_eco/final.gds"
lib = { slow = "build/pnr/dmc_channel_eco/dmc_channel_slow.lib", fast = "build/pnr/dmc_channel_eco/dmc_channel_fast.lib", typical = "build/pnr/dmc_channel_eco/dmc_channel_typical.lib" }
report = "build/signoff/dmc_channel_eco/report.json"

[frozen]
start = "build/pnr/cahow_dmc/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
# The frozen layers: the dead branches that the ECO removes ran on M1 to M7 and the vias between
# them, so those 13 masks change, and every layer above them is held.
layers = ["V0", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "metal-only ECO on the release 1.1 layout: the dead scan-input buffer chains are cut from their live nets and tied low"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 42
