kind = "block"
kit = "asap7"

# twice the planned 48,000 cells, which the specification gives for four lanes and twelve memories
cells = 96000

[limits]
# 3% at 1.25 times the workload's power, scaled to the workload's own power
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 3.0

# clocks

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "bist"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.0333]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "fabric_clk"
modes = ["func", "capture", "bist"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.06]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "bist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.6]

# ray and completion ports, west

[[timing.port]]
name = "ray_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "result_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# node request and response, north

[[timing.port]]
name = "node_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8.0

# leaf ports, east

[[timing.port]]
name = "leaf_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# functional ports in shift, half the shift period

[[timing.port]]
name = "ray_*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "result_*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "node_*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = "leaf_*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# AHB-Lite, TAP and scan, south, half their period

[[timing.port]]
name = "h*"
modes = ["func", "shift", "capture", "bist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "tdi"
modes = ["func", "shift", "capture", "bist"]
input_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "tms"
modes = ["func", "shift", "capture", "bist"]
input_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "tdo"
modes = ["func", "shift", "capture", "bist"]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func", "shift", "capture", "bist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# slowest lane, 95% of one box visit every four cycles

[[goal]]
figure = "bench_lane_visits_per_kcycle"
min = 237.5

# BIST on every macro in parallel, under 20,000 core cycles

[[goal]]
figure = "bench_bist_cycles"
max = 19999

# outline at 56% utilization, width 1.2 times height: 260.820 x 217.350 um, sized from the
# four-lane block's routed cell area and its twelve memories at the first full pass

[[goal]]
figure = "die_area_um2"
max = 56689
