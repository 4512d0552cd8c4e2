include = ["signoff/rtu4.limits.toml", "signoff/rtu4.bumps.toml", "signoff/common.toml", "signoff/rtu4_eco_frozen.toml"]
name = "rtu4"
design = "designs/rtu4_eco.json"
# a third more cells than rtu, whose whole run took 87 minutes, so the tools get twice their time
patience = 2

# release 2.1 of the level: the released layout with the variant identification changed by ECO
[vars]
build = "build/rtu4"

[files]
synth = "$build/eco/synth/rtu.v"
def = "$build/eco/layout/6_final.def"
gds = "$build/eco/layout/6_final.gds"
