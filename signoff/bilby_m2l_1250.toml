# BILBY-M2L sign-off configuration, 1.25 GHz grade (core_clk at 800 ps)
# The same RTL, bench, netlist and layout as level bilby_m2l. Its design file runs every bench
# run at 0.800 ns, so that power, idle share, drop and gate-level activity are taken at this clock.

include = ["signoff/bilby_m2l_1250.limits.toml", "signoff/bilby_m2l.common.toml"]
design = "design_1250.json"

[files]
synth = "build/synth/bilby_m2l.v"
def = "build/final/bilby_m2l.def"
gds = "build/final/bilby_m2l.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/bilby_m2l_1250_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bilby_m2l_1250_shift.sdc"]

# Bench run for the power check at 800 ps, which -D workload=idle turns to the idle run
[vars]
workload = "workload"
power_corner = "TT"

# Power from the steady-state window of that run, at TT unless -D power_corner names SS or FF
[power]
corner = "$power_corner"
workload = "test=$workload,period_ns=0.800"
from_ns = "${workload}_start_ns"
to_ns = "${workload}_end_ns"

# Release 3.2 keeps 18 ps of setup at 800 ps, the room of its ECO stage and threshold-voltage swap
[[goal]]
figure = "setup_slack_ns"
min = 0.018
