include = ["signoff/rtu.limits.toml", "signoff/rtu.bumps.toml", "signoff/common.toml"]
name = "rtu"
design = "design.json"

# the build folder, which another run of the flow can be given with -D build=FOLDER
[vars]
build = "build/rtu"

[files]
synth = "$build/synth/rtu.v"
def = "$build/layout/6_final.def"
gds = "$build/layout/6_final.gds"
