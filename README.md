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

![routed top of release 1.6, partitions drawn as their abstracts](doc/layout.png)

The picture is the routed top of run 33 (`runs/33_las_top_mended.rst`,
layout of commit `86a37ff`), which the release run 34 rebuilt byte for
byte from commit `a0a4215`.

**Status: release 1.6, commit `a0a4215`, signed off by the release run 34
(`runs/34_release.rst`).** `make signoff SIGNOFF_WHOLE_FLAGS=--release`
from a clean checkout passed at both levels under the three loads, with
every own check, and rebuilt run 33's layouts byte for byte; `make
handoff` passed on the same checkout. The
RTL holds what release 1.5 shipped as revision 2 of the top (`ERRORS`
cleared by field, `ID` `0x4C415302`, `IDCODE` `0x24C41001`) and mends
three faults of the top: a read now takes its page from the owner table,
so handles whose page-table ranges overlap each read their own data;
Test-Logic-Reset reached through TMS clears `MBIST_CONTROL` as the TAP
reset does; and a memory-test run starts on select and run seen together,
with the schedule taken after the guard, so a skew between the separately
synchronized bits neither loses the run nor picks the wrong schedule. The
top is laid out anew from the RTL on release 1.4's floorplan, with its
spare sites generated again; the partition is release 1.4's, byte for
byte. `ID` and `IDCODE` equal release 1.5's revision 2, so a chip tells
the two apart by its own identification (integration notes, *Revision
2*). Release 1.5 is `26334e4` (run 32), 1.4 `07c2c75` (run 29), 1.3
`6f5e5c1` (run 24), 1.2 `35124d7` (run 19), 1.1 `e703965` (run 17) and
1.0 `f4a72b7` (run 16). Revision 2's metal-only change, its patches and
scripts stay in `eco/las_top_rev2/`, outside the build and CI; they run
at release 1.5 (`26334e4`). See "Closed and open".

| figure | release 1.5, revision 2 (run 31) | release 1.6 (run 33) |
|---|---|---|
| `ID`, `IDCODE`, `ERRORS` write | `0x4C415302`, `0x24C41001`, by field | the same |
| read under overlapping page-table ranges | returns the other handle's page | returns its own page |
| TMS reset with memory test selected | memory test stays selected, ports not ready | `MBIST_CONTROL` cleared, core reset, ports ready |
| run start with run or all-at-once one core edge off | run lost, or default schedule | run starts with the schedule written |
| layout | metal-only change of release 1.4's top | new layout of the top, same floorplan, outline and pins |
| spares | 312 left of 323 in 17 clusters | 380 in 20 clusters |
| cells, cell area | 41,852, 5,045.2 um2 | 41,698, 5,067.5 um2 |
| top setup at SS (func and memory test, shift and capture) | +35.2 ps, +438.5 ps | +29.6 ps, +403.6 ps |
| top hold at FF | +13.0 ps | +14.4 ps |
| flat timing, setup at SS, hold at FF | +35.1 ps, +10.4 ps | +30.0 ps, +14.4 ps |
| power, functional, shift, memory-test load (estimates) | 267.11, 121.92, 238.49 mW | 266.13, 121.82, 238.56 mW |
| drop VDD, same loads (estimates) | 1.87%, 0.795%, 1.80% | 1.89%, 0.802%, 1.82% |
| drop VSS, same loads (estimates) | 1.23%, 0.388%, 0.81% | 1.25%, 0.388%, 0.81% |

## Targets and results

Figures name the run (a record in `runs/`) and the commit. Figures that
involve the banks or the spine macros rest on their typical-only SRAM
models and are estimates. The partition is that of run 27 (commit
`ea377cc`), signed off in the working build by run 28 (commit `07c2c75`)
and rebuilt byte for byte by every release run since. The top is that of
run 33 (commit `86a37ff`), signed off in the working build by the same
run and rebuilt from a clean checkout by the release run 34 (commit
`a0a4215`).

| target | specification | measured | run | status |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 28 ps uncertainty | 943 ps, slack >= 0 | partition +36.5 ps; top +29.6 ps | 28, 33 | met |
| hold at FF, 8 ps uncertainty, every mode | slack >= 0 | partition +15.0 ps; top +14.4 ps | 28, 33 | met |
| shift and capture on the four phases, 300 ps uncertainty | slack >= 0 | top +403.6 ps setup | 33 | met |
| port budgets: write 425 ps, read 613 ps, register 2.0 ns, JTAG and scan 4 ns | as stated, from the mean clock arrival at the level's own registers | held by the sign-off `sdc` and `clocks` checks at both levels | 28, 33 | met |
| read latency, wave write, wave read, pair | 8, 64, 64, 128 cycles | 8, 64, 64, 81 | bench `workload`, 28, 33 | met |
| flat timing across both levels, every mode at SS and FF | slack >= 0 | setup +30.0 ps (func, SS), hold +14.4 ps (FF) | own check `flat-timing`, 33 | met |
| function of the top | the interface manual, with reads under overlapping page-table ranges, Test-Logic-Reset through TMS and skewed memory-test control | locked bench (12 runs, with the overlapping-range and TMS-reset cases) on RTL, synthesized and final netlists; final netlist proved equal to the RTL; unit bench `sched_skew`; each new case failed on release 1.5's RTL | sign-off `bench`, `gatesim`, `equiv`, `rtl`, 33; `make unit-benches` | met |
| partition timing views against flat timing | | at most 8.2 ps more slack and 16.5 ps less, at 2,232 pins | own check `views-vs-flat`, 33 | met |
| spare cells for metal-only fixes | a few gates and one or two flops within reach of every control register | partition 90 in 6 clusters, top 380 in 20; every control register within 24 um (farthest 20.38 and 19.68 um) | floorplan check, own check `metrics`, 27, 28, 33 | met |
| SLVT share | at most 25% of cells | partition 0.8%, top 12.9%, 5.3% in all | own check `metrics`, 33 | met |
| partition utilization after routing, spares counted | 54% | 54.4% | own check `metrics`, 28, 33 | met |
| top die area | at most 68,850 um2 (locked limit); at most 64,000 um2 (the top's own goal, release 1.3) | 63,641 um2 (330.12 x 192.78 um) | sign-off `goals`, 28, 33 | met |
| top channel between partitions | at most 12 um | 10.008 um | own check `metrics`, 33 | met |
| hold buffers, spares not counted | under 8% of cell area | partition 1.07%, top 4.10%, 2.10% in all | own check `metrics`, 33 | met |
| static drop, functional load (estimate, pessimistic in the bank load) | 0.4% partition, 2.0% top | partition 0.305%; top 1.89% VDD, 1.25% VSS (266.1 mW) | 28, 33 | met |
| static drop, shift load (estimate) | 0.4% partition, 2.0% top | partition 0.122%; top 0.802% (121.8 mW) | 28, 33 | met |
| static drop, memory-test load, all 34 macros at once (estimate) | 0.4% partition, 2.0% top | partition 0.327% (55.4 mW); top 1.82% VDD, 0.81% VSS (238.6 mW) | 28, 33 | met |
| scan chains | at most 250 flops, balanced | partition 12 of 194 to 195; top 20 of 228 to 229; spare flops on no chain | floorplan check; own check `scan-shift`, 28, 33 | met |
| scan shift of all 68 chains on four phases, final netlist | every bit, no macro enabled, every clock gate's test enable high, outputs 0 with scan_mode low | 68 of 68 chains, 485 shift cycles, 80 of 80 clock gates; 18 spare flops a partition and 60 at the top outside the chains by design | own check `scan-shift`, 33 | met |
| scan shift of the partition alone, from its own build | as above | 12 of 12 chains, 451 shift cycles, 8 of 8 clock gates | own check `scan-shift-part`, 28, 33 | met |
| memory test on the final netlist | every macro passes, planted faults found | passes, planted fault in macro 21 found | own check `mbist-netlist`, 33 | met |
| four-state reset, jtag_tck stopped | no unknown control output | passes on RTL and final netlist, three seeds | own check `reset-xprop`, 33 | met |
| faults of this design | each caught | partition 4 of 4 (bank enabled in shift, ungated scan output, scan clock blocked at the clock mux, open test enable); top 4 of 4 (bank enabled in shift, ungated scan output, wrong phase, open test enable) | sign-off `faults`, 28, 33 | met |
| pins on the routing tracks | every signal pin on a track of its layer | 2,347 of 2,347 top pins, 597 of 597 partition pins; only R0 keeps them on the chip's tracks | own check `pin-tracks`, 28, 33 | met in R0 |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 at both levels | 28, 33 | met |
| coverage | 90% of lines and branches | 100% | 28, 33 | met |
| cells | about 113,000 placed | partition 17,668 (15,266 synthesized), top 41,698 (17,104 synthesized); 112,370 in all | 27, 33 | near plan; the specification now plans the measured size |


## Closed and open

Closed:

* Release 1.6 mends three faults of release 1.5's top (interface manual,
  *Read port*, *Test access port*, *Clocks, modes and resets*). A read's
  page comes from the R1 owner check and travels with the request, so the
  page-table word that another handle's `OPEN` may overwrite no longer
  decides it; the reference model does the same. The edge that enters
  Test-Logic-Reset through TMS clears `MBIST_CONTROL`, the instruction and
  the TAP's shift registers, as `jtag_trst_n` does. The memory-test
  scheduler takes run's edge from select and run together and the
  schedule at the end of its guard.
* Each mend has a test that failed before it: the locked bench's
  `alloc_retire` (overlapping ranges) and `reset_tap` (TMS reset with
  memory test selected), the unit bench's `sched_skew` (run one edge
  before select, all at once one edge after run) and the reference
  model's test of overlapping ranges (run 33). The bench passes on the
  RTL and on the synthesized and final netlists, and the final netlist is
  proved equal to the RTL (sign-off `equiv`).
* Revision 2's function (`ERRORS` cleared by field, `ID` `0x4C415302`,
  `IDCODE` `0x24C41001`) is the RTL's own; the bench, which equals the
  locked one, checks it.
* The top is laid out anew on release 1.4's floorplan, outline and pins,
  and signed off under the three loads with every own check (run 33).
  The spare sites were generated again from its global placement, at
  19 um, since the old sites left 29 control registers beyond reach.
* The documents state the design as it now is. The interface manual says
  what the ports, registers and TAP do in the cases that a verifier would
  otherwise have to guess (dropped beats and `wr_ready`, `PAGES` and
  `SCOREBOARD` contents, refused commands and the read bubble, readies in
  scan mode, the combinational path to `reg_ready` in memory test, reads
  of incomplete waves and of words still being written, how soon select
  acts, runs, core reset during a run); the integration notes give the
  chip its share of the path to `reg_ready` and say how to tell this
  layout from release 1.5.
* The unit benches follow the current design and run in CI (`make
  test`). The control bench's scoreboard test had left the launch buffer
  out since it was added, and 26 of its checks failed unseen; it now
  places the buffer as the top does.
* Release 1.5's revision 2, a metal-only change of release 1.4, and its
  patches, ECO map, routing session, splice, change-list check and
  sign-off configuration are kept in `eco/las_top_rev2/` with the paths at
  which they ran, at release 1.5 (`26334e4`). They are not part of the
  build or CI.
* Since release 1.4, both levels carry spare cells in their base layers, 90 in
  each partition and 380 at the top, in clusters placed by the flow after
  global placement, with tied inputs, open outputs and no chain or tree
  (specification, *Floorplan*, *Spare cells*). The mix follows the cells
  of the control logic, and the clusters' reach of 24 um follows from one
  extra gate level in a tenth of the cycle.
* The project's own checks know the spares. The floorplan check holds
  their count, spread, names, tied inputs, open outputs and reach, and
  was seen to fail on a removed cluster and on an untied input. `metrics`
  states their share and keeps them out of the hold buffers, and the scan
  shift check lists the spare flops as outside the chains. Sign-off needed
  no entry for them.
* Both levels pass every whole sign-off run under the functional, shift
  and memory-test loads on the layouts with spares (runs 28 and 33), with
  every own check, at the outlines and die-area goals of release 1.3.
* The top's global placement is kept out of the spine between the write
  port and the page-table macro. Without that, the partition's new views
  tipped it into placing the allocator's registers west of the macro, and
  the macro's column overflowed by 3,369 (runs 25 to 27).
* Hand-off: `make handoff` adds each level's spare list and the top's
  timing views of the shift and capture modes, each mode and corner in a
  session of its own, checked to time every scan port against its own
  chain's phase. Memory test keeps the functional views, since its
  constraints are the functional ones. The integration notes give the ECO
  provision (inventory, reach, and the layers a metal-only fix may change
  at each level).
* A clean checkout of release 1.3 (`6f5e5c1`) on this machine rebuilt
  both of its layouts byte for byte (DEFs `064ea9be` and `193d2285`,
  picture `ae9416b7`, run 29's record).

Open:

* The top's setup margin is +29.6 ps, 4.8 ps below release 1.4's on the
  same floorplan; the loss was not traced path by path (run 33).
* The read pipeline still reads the descriptor and page-table macros at
  R2 and R3, although no read uses their words any longer, so the
  page-table macro is written by `OPEN` and read only by memory test, and
  the command engine keeps its bubble on `rd_ready`. Taking the reads and
  the macro out is a change of the plan and was not made in this release.
* The other crossings whose bits are used together (the register port's
  acknowledge and busy, its core-up and select, the TAP's running and
  done) were judged safe under a one-edge skew by reasoning only; no test
  skews them (run 33).
* Test-Logic-Reset through TMS needs `jtag_tck` running, as the standard
  has it; only `jtag_trst_n` clears the TAP with the clock stopped.
* Weaknesses of the new tests. `sched_skew` drives the scheduler alone,
  not through the TAP, skews by one edge only and only on rising bits,
  and ties the fail bits to 0. The control bench copies the top's launch
  buffer wiring, and several of its launch checks wait an exact number
  of cycles where the manual gives a lower bound. No run tests the error
  counters' saturation at 0xFFFF (it needs about 65,000 events) or
  events lost between a read of `ERRORS` and its clear.
* The integration notes' figures for the partition are from runs 27 and
  28, and those of the top from run 33.
* The partition's setup margin fell from +76.5 to +36.5 ps. The worst
  path runs from `wr_slot[2]` into the staging buffer's pending bits,
  whose leaf of the tree now arrives 31 ps before the mean arrival from
  which the port budget counts (run 25). The tree changed with the
  placement around the spares, but no partition was built without spares
  to isolate the cause, and the margin was not worked further.
* The partition's utilization is 54.4% with the spares, about 5 um2 short
  of 54.5%, so any added cell area there needs the height derived again.
* The top's global routing ends with one edge over capacity and routes
  clean (runs 27 and 33); its first routes overflow in the page-table
  macro's column, because repair adds about 2,000 more buffers after the
  tree than in release 1.3.
* The sites of the spare clusters come from the level's own global
  placement. A change ahead of it (new partition views at the top, for
  example) moves the control registers, and the sites must then be
  generated again (`scripts/spare_sites.py`). The floorplan check fails
  until they are.
* A review of this release found limits of the spares, none of them
  changed in release 1.4. The mix has no three-input gate, so the AO32,
  five-input and OA332 forms of the control logic take two or three spare
  levels. One spare `NAND2x1` at 20 um costs a path about 89 ps at SS and
  an `AO22x1` about 103 ps, so an AO22 fix reaches only 17 um in a tenth
  of the cycle (specification, *Spare cells*). The clusters follow the
  area, not the register count: one partition cluster serves 241 of the
  292 control registers, and the four bank-channel clusters serve the 8
  bank clock gates. Each tie-low cell drives its whole cluster (31 and 38
  pins), which the router warns of (`tools/README.rst`). The clusters are
  packed solid, and some of the top's centre clusters sit where M4 and M6
  are 60 to 76% used.
* In the flow, a cluster that finds no room widens without an error (the
  spread check allows twice the width), the tie cells carry no dont_touch
  of their own, and the soft blockage binds the main global placement but
  not the first one, which orders the scan chains.
* Weaknesses of the new checks. dont_touch is not in the DEF, so no check
  sees it. The spare tie check does not notice other cells on a spare tie
  net, and a cluster moved by less than its width passes the spread
  check. The test-mode view check repeats the chain layout of the shift
  constraints, and the two must change together. The test-mode views were
  not compared with flat timing.
* Only R0 keeps every pin on the chip's tracks. The west and east pins
  lie on M4 and M6 and the south pins on M5 and M7, and no
  mirror axis maps both pitches' tracks onto themselves, so MX, MY and
  R180 leave one layer's pins at least 8 nm off track (own check
  `pin-tracks`, integration notes, *Outline and placement*).
* The memory-test drop covers all macros at once only, not the default
  schedule (integration notes, *Known limitations*).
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
| `make test` | the checks run on every landing (`.ci/run` calls it): model tests, unit benches, lock, bench, coverage and mutants of both levels, the partition's placement checks and both levels' early sign-off |
| `make bench` | the testbench's twelve runs on the RTL |
| `make place-las_part`, `make place-las_top` | synthesis, floorplan, scan and placement of a level |
| `make final-las_part`, `make final-las_top` | a level to routed DEF and GDS, with its ECO stage |
| `make signoff` | both levels to GDS, every sign-off run (functional, shift and memory-test loads) and the project's own checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_WHOLE_FLAGS=--release` runs the release bars |
| `make handoff` | GDS, netlists, the abstracts and timing models of both levels (the top's in the functional, shift and capture modes), SPEF, constraints, pin order, pin tracks by orientation, scan chain lists, spare-cell lists and drop maps in `build/handoff` |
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
| `tests/` | unit benches, test inputs (`tests/cases/`), planted faults (`tests/faults/`) |
| `eco/` | release 1.5's metal-only revision 2 of the top: patches, ECO map and scripts, as they ran at `26334e4`, outside the build |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs (`runs/table.rst`) and a record of each run that decided something |
