# Local attribute store

The local attribute store (LAS) keeps the outputs of one shader stage of a
GPU shader core in SRAM until the next stage on the same core reads them:
a 16-lane, 1,024-bit write port, a 1,024-bit vertex-pair read port, a
handle allocator and a launch scoreboard, over four partitions of eight
256x64 banks (64 KB). It is built in ASAP7 for 1.06 GHz as two levels, the
partition `las_part` (placed four times) and the top `las_top`, with full
scan shifted on four staggered phases and March C- memory test of all 34
macros from an IEEE 1149.1 port. The specification is `doc/plan.rst`, the
port and register manual `doc/interface.rst`.

![placed top](doc/layout.png)

**Status: not signed off.** See "Closed and open" below.

## Targets and results

STATUS_TABLE

## Closed and open

CLOSED_OPEN

## Use

Tools needed: the `signoff` command (the project's sign-off), OpenROAD
flow scripts with the ASAP7 platform, Verilator, Python 3 with pytest, and
the tools named in `tools/README.rst`, which also says which tool runs each
step (synthesis, placement and routing, simulation, equivalence).

| command | what it does |
|---|---|
| `make test` | the checks run on every landing (`.ci/run` calls it) |
| `make bench` | the testbench's twelve runs on the RTL |
| `make place-las_part`, `make place-las_top` | synthesis, floorplan, scan and placement of a level |
| `make signoff` | both levels to GDS, the hand-off views, the sign-off runs and the project's own checks |
| `make model` | the protocol models (outside CI) |

`build/` holds every result and is not committed; it may be a link to a
cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, macro models and cell models for simulation |
| `model/` | Python reference model and the Murphi protocol models |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/` | floorplan, power grid, pins, scan, clock tree, routing and ECO scripts |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `scripts/` | the project's own checks |
| `tests/` | unit benches, test inputs (`tests/cases/`) |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
