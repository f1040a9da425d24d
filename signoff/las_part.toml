include = ["signoff/las_part.limits.toml", "signoff/las_part.power$load.toml"]
name = "las_part$load"
design = "designs/las_part.json"

[files]
synth = "build/las_part/synth/las_part.v"
def = "build/las_part/final/las_part.def"
gds = "build/las_part/final/las_part.gds"

[[mode]]
name = "func"
sdc = ["constraints/las_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/las_part_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/las_part_bist.sdc"]

# scan capture: one pulse of this copy's phase between shifts, with the
# functional paths live (second review, case SR1)
[[mode]]
name = "capture"
sdc = ["constraints/las_part_capture.sdc"]

[[timing.clock]]
name = "scan_clk"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# the top's macros, for the bench, which tests the partition where it stands
[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

# spine budgets, derived from the top's paths in the functional constraints
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched by the flow after the floorplan"

# the functional load by default; -D load=-shift gives the shift load
[vars]
load = ""

