include = ["signoff/rtu4.limits.toml", "signoff/rtu4.bumps.toml", "signoff/common.toml"]
name = "rtu4"
design = "designs/rtu4.json"
# a third more cells than rtu, whose whole run took 87 minutes, so the tools get twice their time
patience = 2

# the build folder, which another run of the flow can be given with -D build=FOLDER
[vars]
build = "build/rtu4"

[files]
synth = "$build/synth/rtu.v"
def = "$build/layout/6_final.def"
gds = "$build/layout/6_final.gds"
