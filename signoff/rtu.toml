include = "signoff/rtu.limits.toml"
name = "rtu"
design = "design.json"

# the build folder, which another run of the flow can be given with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/synth/rtu.v"
def = "$build/layout/6_final.def"
gds = "$build/layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rtu_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rtu_bist.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains and their lockup latches are stitched after global placement; functional use holds scan_en low"

# the clock and reset pins are driven like every other port of the block
[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "fabric_clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "tck"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "trst_n"
driver = "BUFx2_ASAP7_75t_L"
