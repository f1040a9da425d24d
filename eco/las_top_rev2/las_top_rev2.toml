include = ["signoff/las_top.limits.toml", "signoff/las_top.power$load.toml", "signoff/las_top.bumps.toml"]
name = "las_top_rev2$load"
design = "designs/las_top_rev2.json"
patience = 4

# one 100 MHz shift clock in four phases 2.5 ns apart, from one source
related_clocks = [["scan_clk_phase0", "scan_clk_phase1", "scan_clk_phase2", "scan_clk_phase3"]]

# revision 2: the patched RTL synthesized, and the metal-only ECO of release 1.4's routed top
[files]
synth = "build/las_top_rev2/synth/las_top.v"
def = "build/las_top_rev2/final/las_top.def"
gds = "build/las_top_rev2/final/las_top.gds"

# Release 1.4's routed top is the start. Only the wires and vias of the nets whose
# pins change may differ, and those are routed on M2 to M4; M5 and V4 change where
# a rerouted net had M5 in release 1.4, so every layer from V5 up is held.
[frozen]
start = "build/las_top/final/las_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "revision 2 is a metal-only change of release 1.4: spare cells rewired, no cell added, moved or resized"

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

[[allow]]
what = "unread_input"
names = ["reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]"]
reason = "bits 27 to 20 of a command word are reserved, and no register has them"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "bist"]
reason = "the core reset has no clock outside and enters through its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_sched.done", "u_mbist_sched.running", "u_regport.acknowledge_level", "u_regport.core_busy", "u_regport.request_level", "u_clock_reset.core_up", "u_mbist_sched.u_control_sync.sync_stage2[0]", "u_tap.control"]
gated_by = ["u_clock_reset.core_reset_done", "u_clock_reset.reg_reset_done", "u_clock_reset.u_core_scan_sync.sync_stage2", "u_clock_reset.u_reg_scan_sync.sync_stage2"]
reason = "memory-test status and control, the register port's request and acknowledge levels and the core's reset state, each into the other clock through a two-flop synchronizer, which the receiving domain's internal reset clears"

[[crossing]]
scheme = "qualified"
from = ["u_regport.hold_write", "u_regport.hold_wdata", "u_regport.hold_addr"]
reason = "request fields held from before the request level rises until the acknowledge returns; the core samples them once it sees the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regport.response_data"]
reason = "response held while the acknowledge level is high; the register side loads it once it sees the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["u_alloc.u_descriptor_test.fail", "u_alloc.u_page_table_test.fail", "u_part*.bist_fail"]
to = ["u_tap.data_shift"]
reason = "sticky fail bits, static once the synchronized done bit is set, which is when MBIST_STATUS is read (Capture-DR)"

[[crossing]]
scheme = "static"
from = ["scan_in"]
reason = "the scan inputs reach only scan-in pins, which scan_en held at 0 deselects outside shift mode"

# the functional load by default; -D load=-shift gives the shift load and
# -D load=-bist the memory-test load
[vars]
load = ""

# hazards of this design, each planted in a copy of the built netlists
[[fault]]
name = "scan_output_not_gated"
build = "python3 tests/faults/edit_netlist.py build/las_top_rev2/final/las_top.v scan_out_gate_3 B 1"
command = "make -f scripts/checks.mk scan-shift REVISION=las_top_rev2"
says = "with scan_mode low"
needs = ["build/las_top_rev2/final/las_top.v", "build/las_part/final/las_part.v", "build/las_top/scan_chains.txt", "build/las_part/scan_chains.txt"]

[[fault]]
name = "partition_on_wrong_phase"
build = "python3 tests/faults/edit_netlist.py build/las_top_rev2/final/las_top.v u_part2 scan_clk u_part1/scan_clk"
command = "make -f scripts/checks.mk scan-shift REVISION=las_top_rev2"
says = "moved off its phase"
needs = ["build/las_top_rev2/final/las_top.v", "build/las_part/final/las_part.v", "build/las_top/scan_chains.txt", "build/las_part/scan_chains.txt"]

[[fault]]
name = "clock_gate_test_enable_open"
build = "python3 tests/faults/edit_netlist.py build/las_top_rev2/final/las_top.v 'u_scoreboard.g_slot[5].u_fields_gate.u_icg' SE 0"
command = "make -f scripts/checks.mk scan-shift REVISION=las_top_rev2"
says = "test enable not high"
needs = ["build/las_top_rev2/final/las_top.v", "build/las_part/final/las_part.v", "build/las_top/scan_chains.txt", "build/las_part/scan_chains.txt"]

# a partition's hazard, planted in the partition's netlist: the scan shift check reads
# both levels, which exist only once the top is built
[[fault]]
name = "bank_enabled_in_shift"
build = "python3 tests/faults/edit_netlist.py build/las_part/final/las_part.v 'g_bank[3].u_bank.u_ram.u_ram' ce_in 1"
command = "make -f scripts/checks.mk scan-shift REVISION=las_top_rev2"
says = "times in shift"
needs = ["build/las_top_rev2/final/las_top.v", "build/las_part/final/las_part.v", "build/las_top/scan_chains.txt", "build/las_part/scan_chains.txt"]

# release 1.4's clearing rule (any write to ERRORS clears both fields) planted in the RTL patch
[[fault]]
patch = "tests/faults/rev2_clear_both.patch"
build = "make rev2-src"
fails = "bench"

# area: the spine shortened to what its port pins need, below the locked outline
[[goal]]
figure = "die_area_um2"
max = 64000

# a metal-only revision: no cell added, removed, moved or resized, and no more
# nets rerouted than the plan's 32 (21 of release 1.4 and 11 new)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 32
