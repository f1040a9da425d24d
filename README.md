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

The picture is the routed top of run 24 (`runs/24_release.rst`, commit
`6f5e5c1`), byte for byte the picture of runs 21 and 23.

**Status: release 1.3, commit `6f5e5c1`, signed off.** The release run
(run 24, `runs/24_release.rst`) built the block from a clean checkout with
an empty build folder and passed the release bars at both levels, with
nothing open and four faults planted at each level: `make signoff
SIGNOFF_WHOLE_FLAGS=--release`, every sign-off run under the functional,
shift and memory-test loads and every check of the project's own, flat
timing across the hierarchy included, in 78 minutes. `make handoff` passed
on the same checkout. Release 1.3 shortens the top's spine from 76.14 to
61.56 um and moves the page-table macro into the spine's west half, so
the die is 7.0% smaller (runs 20 to 23, specification, *Floorplan*). The
partition is unchanged, byte for byte. Release 1.2 (commit `35124d7`, run
19) is the earlier outline. Its own clean checkout still rebuilds both of
its layouts byte for byte (run 24's record), though its sign-off was not
repeated. Release 1.1 (`e703965`, run 17) had no memory-test load, and
release 1.0 (`f4a72b7`, run 16) no fault in the partition's
configuration. See "Closed and open".

| figure | release 1.2 (run 19) | release 1.3 (run 24) |
|---|---|---|
| top die area | 330.12 x 207.36 um, 68,454 um2 | 330.12 x 192.78 um, 63,641 um2 (goal at most 64,000) |
| spine height | 76.14 um (282 rows) | 61.56 um (228 rows) |
| top cells, cell area | 39,502, 4,851 um2 | 41,099, 4,945 um2 |
| top setup at SS, hold at FF (sign-off, every mode) | +28.3 ps, +11.6 ps | +35.6 ps, +12.6 ps |
| flat timing, setup at SS, hold at FF | +28.7 ps, +11.9 ps | +30.8 ps, +12.6 ps |
| top drop, functional load (estimate) | 1.90% VDD, 1.18% VSS | 1.90% VDD, 1.25% VSS |
| top drop, shift load (estimate) | 0.816% VDD, 0.450% VSS | 0.802% VDD, 0.388% VSS |
| top drop, memory-test load (estimate) | 1.85% VDD, 0.97% VSS | 1.82% VDD, 0.81% VSS |
| top hold buffers, share of cell area | 4.09% | 4.95% (3,407 cells) |
| top shift and capture setup at SS | +413.7 ps | +224.7 ps |

## Targets and results

Figures name the run (a record in `runs/`) and the commit. Figures that
involve the banks or the spine macros rest on their typical-only SRAM
models and are estimates. The partition's layouts are those of commit
`1a0b922` (run 15), unchanged byte for byte through run 24; the top's are
those of commit `d5757a5` (runs 21 and 23), rebuilt byte for byte by the
release run 24 from a clean checkout of `6f5e5c1`.

| target | specification | measured | run | status |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 28 ps uncertainty | 943 ps, slack >= 0 | partition +76.5 ps (run 15); top +35.6 ps (run 24) | 15, 24 | met |
| hold at FF, 8 ps uncertainty, every mode | slack >= 0 | partition +14.5 ps (run 15); top +12.6 ps (run 24) | 15, 24 | met |
| shift and capture on the four phases, 300 ps uncertainty | slack >= 0 | top +224.7 ps setup | 24 | met |
| port budgets: write 425 ps, read 613 ps, register 2.0 ns, JTAG and scan 4 ns | as stated, from the mean clock arrival at the level's own registers | held by the sign-off `sdc` and `clocks` checks at both levels | 15, 24 | met |
| read latency, wave write, wave read, pair | 8, 64, 64, 128 cycles | 8, 64, 64, 81 | bench `workload`, 24 | met |
| flat timing across both levels, every mode at SS and FF | slack >= 0 | setup +30.8 ps (func, SS), hold +12.6 ps (shift and capture, FF) | own check `flat-timing`, 24 | met |
| partition timing views against flat timing | | at most 7.4 ps more slack and 15.1 ps less, at 2,232 pins | own check `views-vs-flat`, 24 | met |
| SLVT share | at most 25% of cells | partition 1.5%, top 14.2%, 6.2% in all | own check `metrics`, 24 | met |
| partition utilization after routing | 54% | 54.0% | own check `metrics`, 24 | met |
| top die area | at most 68,850 um2 (locked limit); at most 64,000 um2 (the top's own goal, release 1.3) | 63,641 um2 (330.12 x 192.78 um) | sign-off `goals`, 24 | met |
| top channel between partitions | at most 12 um | 10.008 um | own check `metrics`, 24 | met |
| hold buffers | under 8% of cell area | partition 1.00%, top 4.95%, 2.32% in all | own check `metrics`, 24 | met |
| static drop, functional load (estimate, pessimistic in the bank load) | 0.4% partition, 2.0% top | partition 0.323%; top 1.90% VDD, 1.25% VSS (265.3 mW) | 15, 24 | met |
| static drop, shift load (estimate) | 0.4% partition, 2.0% top | partition 0.122%; top 0.802% (121.8 mW) | 15, 24 | met |
| static drop, memory-test load, all 34 macros at once (estimate) | 0.4% partition, 2.0% top | partition 0.348% (55.4 mW); top 1.82% VDD, 0.81% VSS (238.1 mW) | 18, 24 | met |
| scan chains | at most 250 flops, balanced | partition 12 of 194 to 195; top 20 of 227 to 228 | floorplan check; own check `scan-shift`, 24 | met |
| scan shift of all 68 chains on four phases, final netlist | every bit, no macro enabled, every clock gate's test enable high, outputs 0 with scan_mode low | 68 of 68 chains, 484 shift cycles, 80 of 80 clock gates | own check `scan-shift`, 24 | met |
| scan shift of the partition alone, from its own build | as above | 12 of 12 chains, 451 shift cycles, 8 of 8 clock gates | own check `scan-shift-part`, 24 | met |
| memory test on the final netlist | every macro passes, planted faults found | passes, planted fault in macro 21 found | own check `mbist-netlist`, 24 | met |
| four-state reset, jtag_tck stopped | no unknown control output | passes on RTL and final netlist, three seeds | own check `reset-xprop`, 24 | met |
| faults of this design | each caught | partition 4 of 4 (bank enabled in shift, ungated scan output, scan clock blocked at the clock mux, open test enable); top 4 of 4 (bank enabled in shift, ungated scan output, wrong phase, open test enable) | sign-off `faults`, 24 | met |
| pins on the routing tracks | every signal pin on a track of its layer | 2,347 of 2,347 top pins, 597 of 597 partition pins; only R0 keeps them on the chip's tracks | own check `pin-tracks`, 24 | met in R0 |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 at both levels | 24 | met |
| coverage | 90% of lines and branches | 100% | 24 | met |
| cells | about 113,000 placed | partition 17,520 (15,266 synthesized), top 41,099; 111,179 in all | 15, 24 | near plan; the specification now plans the measured size |


## Closed and open

Closed:

* Release 1.3 (run 24): both levels pass their whole sign-off runs under
  the functional, shift and memory-test loads, the partition on the
  layouts of commit `1a0b922` and the top on those of `d5757a5`, and the
  project's own checks all pass.
* Area: the top's die is 63,641 um2, under the goal of 64,000 um2 in its
  configuration and 7.0% below release 1.2. The specification derives the
  spine's height from the port pins (224 rows at two tracks apart) and the
  wires beside the page-table macro (228 rows); with both macros at the
  centre a spine of that height failed global routing (run 20), and at 224
  rows the macro's column congested (run 22). The revised floorplan was
  reviewed (design review rows FR1 to FR7).
* Release 1.2 (run 19): the memory-test load, every macro under March C-
  at once, is analysed at both levels and meets the drop limits
  (partition 0.348%, top 1.85%, estimates; `runs/18_memory_test_load.rst`).
* Release 1.1 (run 17): both levels' configurations plant faults of this
  design, four each, and every one is caught. The partition's are caught
  by a scan shift check of the partition alone, which needs no other
  level, and the shift checks of both levels now watch every clock gate's
  test enable, so an open test enable fails whatever its gate's enable
  does (four of four gates tried, against one of four before).
* Flat timing across the hierarchy passes every mode and corner. The scan
  ports outside shift mode carry the specification's 4 ns bound at both
  levels, and the top's port budgets count from the top's own registers in
  every timing run (`runs/13_closure.rst`).
* The top's setup margin is set at its cause: the scan-phase mux inputs no
  longer sit behind nine and fourteen tree buffers, both levels' trees use
  SLVT buffers, the clock muxes stand at the spine's centre, and the ECO
  takes out delay cells that extraction shows are not needed. Top setup
  went from +11.4 to +28.3 ps (+35.6 ps on the outline of release 1.3).
* The partition's outline is re-derived at 238 rows for 54% utilization
  after the smaller tree (`runs/14_clean_checkout.rst`).
* The specification plans the measured size, with cells by unit and the
  top's growth by class, and states how pessimistic the drop figures are
  in the bank load (design review rows CR1 to CR5).
* Hand-off: `make handoff` writes the GDS, netlists, both levels' abstracts
  and timing views, SPEF, constraints, pin order, pin tracks by
  orientation, scan chain lists and
  drop maps with their worst points for the functional, shift and
  memory-test loads.

Open:

* Only R0 keeps every pin on the chip's tracks. The west and east pins
  lie on M4 and M6 and the south pins on M5 and M7, and no
  mirror axis maps both pitches' tracks onto themselves, so MX, MY and
  R180 leave one layer's pins at least 8 nm off track (own check
  `pin-tracks`, integration notes, *Outline and placement*).
* The memory-test drop covers all macros at once only, not the default
  schedule, and the top's timing views cover the functional mode only
  (integration notes, *Known limitations*).
* Release 1.3 has more hold buffers at the top than 1.2 (4.95% of the
  top's cell area against 4.09%, under the 8% limit), mostly on the write
  port's inputs, and its shift and capture setup margin fell from +414 to
  +225 ps, on a recovery path from `jtag_trst_n` through nine repair
  buffers; both are inside their limits and were not worked further.
* The channel between the partitions stays 10.008 um; at about 7.3 um its
  227 south pins would still fit, for about 500 um2 more, with no spare
  track (specification, *Floorplan*). Not tried.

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
| `make signoff` | both levels to GDS, every sign-off run (functional, shift and memory-test loads) and the project's own checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_WHOLE_FLAGS=--release` runs the release bars |
| `make handoff` | GDS, netlists, the abstracts and timing models of both levels, SPEF, constraints, pin order, pin tracks by orientation, scan chain lists and drop maps in `build/handoff` |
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
