# BILBY-M2L sign-off configuration, 1.125 GHz grade (core_clk at 889 ps)

include = ["signoff/bilby_m2l.limits.toml", "signoff/bilby_m2l.common.toml"]
design = "design.json"

[files]
synth = "build/synth/bilby_m2l.v"
def = "build/final/bilby_m2l.def"
gds = "build/final/bilby_m2l.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/bilby_m2l_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bilby_m2l_shift.sdc"]

# Bench run for the power check, which -D workload=idle turns to the idle run
[vars]
workload = "workload"
power_corner = "TT"

# Power from the steady-state window of that run, at TT unless -D power_corner names SS or FF
[power]
corner = "$power_corner"
workload = "test=$workload"
from_ns = "${workload}_start_ns"
to_ns = "${workload}_end_ns"
