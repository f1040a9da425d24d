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

# the functional load by default; -D load=-shift gives the shift load and
# -D load=-bist the memory-test load
[vars]
load = ""


# hazards of the partition, each planted in a copy of its built netlist and caught
# by the scan shift check of the partition alone, which needs no other level
[[fault]]
name = "bank_enabled_in_shift"
build = "python3 tests/faults/edit_netlist.py build/las_part/final/las_part.v 'g_bank[6].u_bank.u_ram.u_ram' ce_in 1"
command = "make -f scripts/checks.mk scan-shift-part"
says = "times in shift"
needs = ["build/las_part/final/las_part.v", "build/las_part/scan_chains.txt"]

[[fault]]
name = "scan_output_not_gated"
build = "python3 tests/faults/edit_netlist.py build/las_part/final/las_part.v scan_out_gate_3 B 1"
command = "make -f scripts/checks.mk scan-shift-part"
says = "with scan_mode low"
needs = ["build/las_part/final/las_part.v", "build/las_part/scan_chains.txt"]

[[fault]]
name = "clock_mux_scan_clock_blocked"
build = "python3 tests/faults/edit_netlist.py build/las_part/final/las_part.v u_clock_mux.u_mux B2 0"
command = "make -f scripts/checks.mk scan-shift-part"
says = "bits mismatched"
needs = ["build/las_part/final/las_part.v", "build/las_part/scan_chains.txt"]

[[fault]]
name = "clock_gate_test_enable_open"
build = "python3 tests/faults/edit_netlist.py build/las_part/final/las_part.v 'g_bank[2].u_bank.u_clock_gate.u_icg' SE 0"
command = "make -f scripts/checks.mk scan-shift-part"
says = "test enable not high"
needs = ["build/las_part/final/las_part.v", "build/las_part/scan_chains.txt"]
