# Local attribute store

The local attribute store (LAS) keeps the outputs of one shader stage of a
GPU shader core in SRAM until the next stage on the same core reads them:
a 16-lane, 1,024-bit write port, a 1,024-bit vertex-pair read port, a
handle allocator and a launch scoreboard over four partitions of eight
256x64 banks (64 KB). It is built in ASAP7 for 1.06 GHz as two levels, the
partition `las_part` (placed four times) and the top `las_top`, with full
scan shifted on four staggered phases and March C- memory test of all 34
macros from an IEEE 1149.1 port. The specification is `doc/plan.rst`, the
port and register manual `doc/interface.rst`, the review table
`doc/design_review.rst` and the notes for chip integration
`doc/integration.rst`.

![routed top, partitions drawn as their abstracts](doc/layout.png)

The picture is the routed top of run 05 (`runs/05_las_top_route_and_signoff.rst`).

**Status: not signed off.** The partition passed its whole sign-off (run
07); the last RTL change (`f4130f5`, in a top unit that the partition's
bench includes) needs that run repeated. The top misses its static drop
limit by a factor of three and has smaller open items. See "Closed and
open".

## Targets and results

Figures name the run (a record in `runs/`) and the commit. Figures that
involve the banks or the spine macros rest on their typical-only SRAM
models and are estimates.

| target | specification | measured | run, commit | status |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 28 ps uncertainty | 943 ps, slack >= 0 | partition +70.0 ps; top +33.1 ps | 07 `81b1ec8`; top third whole run, recorded at `8fb3f69` | met |
| hold at FF, 8 ps uncertainty, every mode | slack >= 0 | partition +10.3 ps; top +8.0 ps | 07; `8fb3f69` | met |
| shift and capture on the four phases, 300 ps uncertainty | slack >= 0 | partition +5.29 ns setup; top met in all 96 slack items | 07; 05 | met |
| port budgets: write 425 ps, read 613 ps, register 2.0 ns, JTAG and scan 4 ns | as stated | held by the sign-off `sdc` check at both levels | 07; 05 | met |
| read latency, wave write, wave read, pair | 8, 64, 64, 128 cycles | 8, 64, 64, 81 | bench `workload`, 07 | met |
| SLVT share | at most 25% of cells | partition 0.5%, top 10.9% (flow reports) | 07; flow report of the top at `0883e04` | met |
| partition utilization after routing | 54% | 50.2% | 03 `81b1ec8` | missed |
| top channel between partitions | at most 12 um | 10.008 um | 05 | met |
| hold buffers | under 8% of cell area | partition 1.0%, top 8.25% | flow reports of the final layouts | partition met, top missed |
| static drop, functional load (estimate) | 0.4% partition, 2.0% top | partition 0.340%; top 6.62% VDD, 5.04% VSS | 07; `8fb3f69` | partition met, top missed |
| static drop, shift load (estimate) | 0.4% partition, 2.0% top | partition 0.132%; top 1.97%, read too low since the partitions counted only their Liberty power | 07; `af7474c` | top open |
| scan chains | at most 250 flops, balanced | partition 12 of 194 to 195; top 20 of about 223 | floorplan check | met |
| scan shift of all 68 chains on four phases, final netlist | every bit | 68 of 68 chains pass | own check `scan-shift`, layout of `0883e04` | met |
| memory test on the final netlist | every macro passes, planted faults found | passes, faults in macros 21 and 33 found | own check `mbist-netlist` | met |
| four-state reset, jtag_tck stopped | no unknown control output | passes on RTL and final netlist, three seeds | own check `reset-xprop` | met |
| mutants | 26 of 30, 14 of 20 | partition 30 of 30, 19 of 20; top 28 of 30, 20 of 20 | 07; CI | met |
| coverage | 90% of lines and branches | 100% | 07; CI | met |
| cells | about 113,000 | partition 17,535 placed (15,266 synthesized), top 40,886 placed; 111,026 in all | 07; flow report of the top at `0883e04` | near plan |


## Closed and open

Closed:

* `las_part` passed its whole sign-off run, every check (run 07,
  `runs/07_las_part_signed_off.rst`, RTL `0883e04`), with IR under both
  loads. Its layout did not change since; the run is to be repeated on the
  RTL of `f4130f5`, which changed a top unit that its bench includes.
* The top meets setup and hold in every mode (func, shift, capture, bist)
  at SS, TT and FF and passes DRC, LVS and routing (run 05); equivalence,
  the RTL check, structure, the bench, coverage and mutants passed on the
  later layouts too (run 08, stopped when the layout was rebuilt under it).
* The scan shift simulation through all 68 chains on four phases, memory
  test and the four-state reset simulation pass on the final netlists.
* The protocol models (`make model`) pass; their findings M1 to M4 are in
  the specification, the RTL and the bench.

Open (each row in `signoff/pending` with its figure):

* Top static drop: 6.62% (VDD) and 5.04% (VSS) at the workload against the
  top's 2.0% share. Each partition draws 56.7 mW, 47.1 mW of it in its
  banks, where the plan assumed 24 mW; the bump pitch and the share of the
  limit do not cover that density (`runs/06_las_top_supply_drop.rst`). The
  shift load has not been run at the top.
* Top gate-level simulation, RTL check, electrical and crossings: mended;
  the top's third whole run (figures recorded at `8fb3f69`) passes them,
  and a crossings-only run passes with the synchronizers' clears listed.
* Top `levels`: the partition's passing run predates `f4130f5`, which its
  bench includes, so the partition's run is to be repeated.
* Hold buffers at the top: 8.25% of cell area against 8%, nearly all
  before the west write-port register.
* Partition utilization 50.2% against 54%: the outline was derived from the
  first synthesis with a margin that routing did not use.
* Flat timing across the hierarchy has run only on a trial layout (setup
  -8.9 ps at an input, shift hold -242 ps in the register port, both
  mended since in the layout); it has not run on the final layouts.
* Hand-off: the top's own abstract and timing model are not written; the
  partition's are.


RTL freeze: declared at `f4130f5`. Later RTL changes need a reason from a report, a review or a failing test.

## Use

Tools needed: the `signoff` command (the project's sign-off), the OpenROAD
flow scripts with the ASAP7 platform (`FLOW_HOME`), Verilator, Python 3
with pytest, and the tools named in `tools/README.rst`, which also says
which tool runs each step (synthesis, placement and routing, simulation,
equivalence). `rumur` is needed for `make model` only.

| command | what it does |
|---|---|
| `make test` | the checks run on every landing (`.ci/run` calls it) |
| `make bench` | the testbench's twelve runs on the RTL |
| `make place-las_part`, `make place-las_top` | synthesis, floorplan, scan and placement of a level |
| `make final-las_part`, `make final-las_top` | a level to routed DEF and GDS, with its ECO stage |
| `make signoff` | both levels to GDS, every sign-off run (both loads) and the project's own checks |
| `make handoff` | GDS, netlists, the partition's abstract and timing models, SPEF, constraints, pin order and drop maps in `build/handoff` |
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
| `signoff/` | sign-off configurations, locked limits, open items (`signoff/pending`) |
| `scripts/` | the project's own checks and hand-off scripts |
| `tests/` | unit benches, test inputs (`tests/cases/`) |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs (`runs/table.rst`) and a record of each run that decided something |
