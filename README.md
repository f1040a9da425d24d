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

The picture is the routed top of run 11 (`runs/11_las_top_drop_views_and_hold.rst`).

**Status: not signed off.** Both levels give SIGNOFF PASS in whole runs on
the final layouts (run 12, `runs/12_final_whole_runs.rst`), and the
project's own checks pass except flat timing, which misses two items: the
unused scan inputs' one-period bound in the functional mode (by up to
88 ps inside the partitions) and one hold check in shift mode at FF (by
3.1 ps). See "Closed and open".

## Targets and results

Figures name the run (a record in `runs/`) and the commit. Figures that
involve the banks or the spine macros rest on their typical-only SRAM
models and are estimates.

| target | specification | measured | run, commit | status |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 28 ps uncertainty | 943 ps, slack >= 0 | partition +45.4 ps; top +11.4 ps | 10, 11 (`7431aa6`); 12 | met |
| hold at FF, 8 ps uncertainty, every mode | slack >= 0 | partition +6.6 ps; top +7.6 ps | 10; 11; 12 | met |
| shift and capture on the four phases, 300 ps uncertainty | slack >= 0 | partition +5.29 ns, top +366 ps setup | 10; 11 | met |
| port budgets: write 425 ps, read 613 ps, register 2.0 ns, JTAG and scan 4 ns | as stated | held by the sign-off `sdc` and `clocks` checks at both levels | 10; 11 | met |
| read latency, wave write, wave read, pair | 8, 64, 64, 128 cycles | 8, 64, 64, 81 | bench `workload`, 10 | met |
| flat timing across both levels, every mode at SS and FF | slack >= 0 | clocked setup +6.1 ps, hold +12.1 ps in func; scan inputs' bound -88 ps; shift hold at FF -3.1 ps at one input | own check `flat-timing`, layouts of 10 and 11 | two items missed |
| SLVT share | at most 25% of cells | partition 0.4%, top 15.8% (flow reports) | 10; 11 | met |
| partition utilization after routing | 54% | 53.7% | own check `metrics`, 10 | met |
| top channel between partitions | at most 12 um | 10.008 um | own check `metrics`, 11 | met |
| hold buffers | under 8% of cell area | partition 0.68%, top 4.82%, 2.06% in all | own check `metrics`, 10 and 11 | met |
| static drop, functional load (estimate) | 0.4% partition, 2.0% top | partition 0.295%; top 1.91% VDD, 1.21% VSS | 10; 11 | met |
| static drop, shift load (estimate) | 0.4% partition, 2.0% top | partition 0.123%; top 0.820% | 10; 12 | met |
| scan chains | at most 250 flops, balanced | partition 12 of 194 to 195; top 20, longest chain 228 | floorplan check; own check `scan-shift` | met |
| scan shift of all 68 chains on four phases, final netlist | every bit | 68 of 68 chains, 484 shift cycles | own check `scan-shift`, layouts of 10 and 11 | met |
| memory test on the final netlist | every macro passes, planted faults found | passes, faults in macros 21 and 33 found | own check `mbist-netlist`, layouts of 10 and 11 | met |
| four-state reset, jtag_tck stopped | no unknown control output | passes on RTL and final netlist, three seeds | own check `reset-xprop`, layouts of 10 and 11 | met |
| mutants | 26 of 30, 14 of 20 | partition 30 of 30, 20 of 20; top 30 of 30, 20 of 20 | 12 | met |
| coverage | 90% of lines and branches | 100% | 12 | met |
| cells | about 113,000 | partition 17,513 placed (15,266 synthesized), top 41,020 placed; 111,072 in all | 10; 11 | near plan |


## Closed and open

Closed:

* Both levels pass their whole sign-off runs on the final layouts: SIGNOFF
  PASS for `las_part` and `las_top` (run 12, partition layout of run 10,
  top layout of run 11), and the shift load's drop at both levels.
* Hand-off: `make handoff` writes the GDS, netlists, both levels' abstracts
  and timing views, SPEF, constraints, pin order and drop maps of both
  loads.
* The top's static drop, which missed by three times in run 06, passes at
  1.91% against its 2.0% share: the partition's supply pins are cut into
  10 um pieces, the spine's straps are denser, and the descriptor macro has
  a grid of its own (`runs/11_las_top_drop_views_and_hold.rst`).
* The partition's timing views now include its wires; before, they were
  up to 170 ps fast, which only flat timing showed.
* Partition utilization and the top's hold buffers meet their targets.
* The scan shift simulation through all 68 chains on four phases, memory
  test and the four-state reset simulation pass on the final netlists.
* The protocol models (`make model`) pass; their findings M1 to M4 are in
  the specification, the RTL and the bench.

Open (in `signoff/pending` with its figure):

* Flat timing, functional mode at SS: the unused scan inputs carry a
  one-period bound, which the top's own timing ends at the partitions'
  pins and flat timing at the chains' first flops inside them, missed by
  up to 88 ps at seven endpoints. The scan ports' 4 ns bound passed flat
  timing, but that file is also synthesis's constraint and the change
  altered the top's netlist and layout, so it was taken back
  (`runs/12_final_whole_runs.rst`).
* Flat timing, shift mode at FF: hold at `u_read_port.request_conflict`
  from `rd_vertex_a[4]` misses by 3.1 ps. Flat timing takes the port
  budget from the mean clock arrival over the registers of both levels,
  which lies 49 ps before this register; the top's own sign-off passes the
  same check. The path has 13.5 ps of functional setup slack at SS, so the
  hold padding that would close it costs setup.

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
| `make handoff` | GDS, netlists, the abstracts and timing models of both levels, SPEF, constraints, pin order and drop maps in `build/handoff` |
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
