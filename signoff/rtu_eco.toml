include = ["signoff/rtu.limits.toml", "signoff/rtu.bumps.toml", "signoff/common.toml", "signoff/rtu_eco_frozen.toml"]
name = "rtu"
design = "designs/rtu_eco.json"

# release 2.1 of the level: the released layout with the variant identification changed by ECO
[vars]
build = "build/rtu"

[files]
synth = "$build/eco/synth/rtu.v"
def = "$build/eco/layout/6_final.def"
gds = "$build/eco/layout/6_final.gds"
