# BILBY-M2L sign-off configuration

include = ["signoff/bilby_m2l.limits.toml", "signoff/bilby_m2l.common.toml"]
design = "design.json"

[files]
synth = "build/synth/bilby_m2l.v"
def = "build/final/bilby_m2l.def"
gds = "build/final/bilby_m2l.gds"
