# BILBY-M2L sign-off configuration

include = "signoff/bilby_m2l.limits.toml"
design = "design.json"

[files]
synth = "build/synth/bilby_m2l.v"
def = "build/final/bilby_m2l.def"
gds = "build/final/bilby_m2l.gds"

# Memories: kit macros with behavioural models of our own, since the kit ships none
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/bilby_m2l_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bilby_m2l_shift.sdc"]

# Power from the sustained workload's steady-state window
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
