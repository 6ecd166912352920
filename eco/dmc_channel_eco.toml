# The partition of release 1.2: the gate patch of the owner's fit fix, a metal-only ECO from its
# spare groups on the routed partition of release 1.1 (make eco-dmc_channel).
include = ["signoff/dmc_channel.limits.toml", "signoff/dmc_channel.common.toml"]
# the patched RTL: a copy of rtl/ with eco/dmc_channel_fit.patch
design = "build/eco-fit/dmc_channel.json"

[files]
# the resynthesised patched RTL
synth = "build/eco-fit/syn/dmc_channel/synth.v"
def = "build/pnr/dmc_channel_eco/final.def"
gds = "build/pnr/dmc_channel_eco/final.gds"

[frozen]
start = "build/pnr/dmc_channel/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
# The rerouted nets ran, before and after, on M1 to M6 and the vias between them, so those 11 masks
# change, and every layer above them is held.
layers = ["V0", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "metal-only ECO on the release 1.1 partition: ten spare gates of groups 27 to 32 give the floors of the seven slack registers the owner's direct-load test"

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

# 34 nets that the patch rewires, and two neighbours that the router moved
[[goal]]
figure = "nets_rerouted"
max = 36
