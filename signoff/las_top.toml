include = ["signoff/las_top.limits.toml", "signoff/las_top.power$load.toml", "signoff/las_top.bumps.toml"]
name = "las_top$load"
design = "designs/las_top.json"
patience = 4

[files]
synth = "build/las_top/synth/las_top.v"
def = "build/las_top/final/las_top.def"
gds = "build/las_top/final/las_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/las_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/las_top_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/las_top_bist.sdc"]

# scan capture: one phase pulses between shifts, with the functional paths
# live; the specification's shift clocks and budgets apply (second review, case SR1)
[[mode]]
name = "capture"
sdc = ["constraints/las_top_capture.sdc"]

[[timing.clock]]
name = "scan_clk_phase*"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "jtag_tck"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[macro]]
name = "las_part"
lef = "build/las_part/views/las_part.lef"
gds = "build/las_part/final/las_part.gds"
lib = { slow = "build/las_part/views/las_part_slow.lib", fast = "build/las_part/views/las_part_fast.lib", typical = "build/las_part/views/las_part_typical.lib" }
report = "build/signoff/las_part$load/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched by the flow after the floorplan"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch (DLLx1) that the scan stitch puts where a chain passes from one clock tree to another"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "bist"]
reason = "the core reset has no clock outside and enters through its two-flop synchronizer"

# the functional load by default; -D load=-shift gives the shift load
[vars]
load = ""
