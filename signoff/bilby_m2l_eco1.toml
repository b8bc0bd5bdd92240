# BILBY-M2L release 1.2 sign-off configuration

include = ["signoff/bilby_m2l.limits.toml", "signoff/bilby_m2l.common.toml"]
name = "bilby_m2l_eco1"
design = "build/eco1/src/design.json"

[files]
synth = "build/eco1/synth/bilby_m2l.v"
def = "build/eco1/final/bilby_m2l.def"
gds = "build/eco1/final/bilby_m2l.gds"

# Metal-only change on the routed layout of release 1.1
[frozen]
start = "build/final/bilby_m2l.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree"]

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
max = 200
